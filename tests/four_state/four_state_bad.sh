#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/four_state_bad.XXXXXX")
trap '[ -n "${KEEP_WORK:-}" ] || rm -rf "$work"' EXIT
failures=0

report() {
  printf '%-4s %-26s %s\n' "$1" "$2" "$3"
  [ "$1" = PASS ] || failures=$((failures + 1))
}

# GOOD INPUT
"$here/four_state.sh" "$root" "$work/good" > "$work/good.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q '^FOUR STATE PASS' "$work/good.log"; then
  report PASS "project RTL" "$(grep '^FOUR STATE PASS' "$work/good.log")"
else
  report FAIL "project RTL" "$(grep -m1 'FAIL' "$work/good.log")"
fi

# BAD INPUT
# The sequencer's reset of sweep_dir is removed from a copy of the RTL.
mkdir -p "$work/copy"
cp -r "$root/rtl" "$root/design.json" "$work/copy/"
awk '!done && /sweep_dir <= 1.b0;/ { done = 1; next } { print }' "$root/rtl/hh_settle.sv" \
  > "$work/copy/rtl/hh_settle.sv"
if cmp -s "$root/rtl/hh_settle.sv" "$work/copy/rtl/hh_settle.sv"; then
  report FAIL "sweep_dir reset removed" "the reset line was not found"
else
  "$here/four_state.sh" "$work/copy" "$work/bad" > "$work/bad.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q '^FOUR STATE FAIL: [0-9]' "$work/bad.log" \
      && grep -q '^UNKNOWN.*sweep_dir x' "$work/bad.log"; then
    report PASS "sweep_dir reset removed" "$(grep '^FOUR STATE FAIL' "$work/bad.log")"
  else
    report FAIL "sweep_dir reset removed" "the simulation did not fail on sweep_dir (exit $status)"
  fi
fi

echo
if [ "$failures" -eq 0 ]; then
  echo "BAD INPUTS PASS"
else
  echo "BAD INPUTS FAIL ($failures)"
  exit 1
fi
