#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST CHAINS" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$(mktemp -d "${TMPDIR:-/tmp}/scan_shift_bad.XXXXXX")
trap '[ -n "${KEEP_WORK:-}" ] || rm -rf "$work"' EXIT
failures=0

report() {
  printf '%-4s %-22s %s\n' "$1" "$2" "$3"
  [ "$1" = PASS ] || failures=$((failures + 1))
}

# NETLIST EDITS
# swap: the flops at positions 10 and 12 of chain 2 trade their SCD inputs,
# and so do the flops after them, so the two change places in the chain.
# cut: the SCD of the middle flop of chain 4 is tied low.
cat > "$work/edit.py" <<'EOF'
import re
import sys

netlist, chains, target, case = sys.argv[1:5]

blocks = []
with open(chains) as handle:
    for line in handle:
        words = line.split("#", 1)[0].split()
        if words and words[0] == "chain":
            blocks.append([])
        elif len(words) == 1:
            blocks[-1].append(words[0].replace("\\", ""))

text = open(netlist).read()


def scan_input(name):
    pattern = re.compile(r"(\s\\?" + re.escape(name) + r" ?\s*\((?:[^;])*?\.SCD\()([^)]*)(\))")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"no SCD pin of {name} in {netlist}")
    return match


def set_scan_input(name, net):
    global text
    match = scan_input(name)
    text = text[:match.start(2)] + net + text[match.end(2):]


if case == "swap":
    chain = blocks[2]
    first, second = chain[9], chain[11]
    after_first, after_second = chain[10], chain[12]
    nets = {name: scan_input(name).group(2) for name in (first, second, after_first, after_second)}
    set_scan_input(first, nets[second])
    set_scan_input(second, nets[first])
    set_scan_input(after_first, nets[after_second])
    set_scan_input(after_second, nets[after_first])
    print(f"swapped {first} and {second}")
elif case == "cut":
    chain = blocks[4]
    victim = chain[len(chain) // 2]
    set_scan_input(victim, "1'b0")
    print(f"cut SCD of {victim}, position {len(chain) // 2 + 1}")
else:
    sys.exit(f"unknown case {case}")

open(target, "w").write(text)
EOF

# GOOD INPUT
"$here/scan_shift.sh" "$netlist" "$chains" "$work/good" > "$work/good.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$work/good.log"; then
  report PASS "netlist as given" "$(grep '^SCAN SHIFT PASS' "$work/good.log")"
else
  report FAIL "netlist as given" "$(grep -m1 'FAIL' "$work/good.log")"
fi

# BAD INPUTS
expect_fail() {
  local case=$1 pattern=$2
  if ! python3 "$work/edit.py" "$netlist" "$chains" "$work/$case.v" "$case" > "$work/$case.edit.log" 2>&1; then
    report FAIL "$case" "$(cat "$work/$case.edit.log")"
    return
  fi
  "$here/scan_shift.sh" "$work/$case.v" "$chains" "$work/$case" > "$work/$case.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q '^SCAN SHIFT FAIL: [0-9]' "$work/$case.log" \
      && grep -qE "$pattern" "$work/$case.log"; then
    report PASS "$case" "$(cat "$work/$case.edit.log"): $(grep '^SCAN SHIFT FAIL' "$work/$case.log")"
  else
    report FAIL "$case" "the simulation did not fail as expected (exit $status)"
  fi
}

expect_fail swap '^MISMATCH chain 2 position (10|12) '
expect_fail cut '^MISMATCH scan_out\[4\]'

echo
if [ "$failures" -eq 0 ]; then
  echo "BAD INPUTS PASS"
else
  echo "BAD INPUTS FAIL ($failures)"
  exit 1
fi
