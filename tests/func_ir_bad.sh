#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 FINAL_ODB FINAL_SPEF FUNC_DUMP" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
database=$(realpath "$1")
parasitics=$(realpath "$2")
dump=$(realpath "$3")
work=$(mktemp -d "${TMPDIR:-/tmp}/func_ir_bad.XXXXXX")
trap '[ -n "${KEEP_WORK:-}" ] || rm -rf "$work"' EXIT
failures=0

report() {
  printf '%-4s %-18s %s\n' "$1" "$2" "$3"
  [ "$1" = PASS ] || failures=$((failures + 1))
}

# SHORT DUMP
# Every run takes the first 5 us of the workload dump, which opens with the
# sweep, to keep it short. That is five windows of 100 clk cycles. The dump
# then ends with sweeping low, as a whole one does.
if ! awk '
    /^\$timescale/ { unit = $2 }
    /\$var wire 1 [^ ]+ sweeping \$end$/ { gate = $4 }
    /^\$enddefinitions/ { if (unit != "1ps" || gate == "") exit 1 }
    /^#/ {
      time = substr($1, 2) + 0
      if (start == "") start = time
      if (time > start + 5000000) { print; print "0" gate; done = 1; exit }
    }
    { print }
    END { if (!done) exit 1 }' "$dump" > "$work/short.vcd"; then
  echo "BAD INPUTS FAIL: the workload dump $dump cannot be shortened"
  exit 1
fi

# INPUT EDITS
# weak grid: the VDD stripes on TopMetal2 are taken out of the core grid and
# TopMetal1 gets eight times its sheet resistance, as if its straps were an
# eighth as wide. With the gated clocks the func peak is about 33 mW, and twice
# the resistance left the drop under the limit. Removing TopMetal1 straps
# would cut rows off the grid.
# garbled dump: one value change of the dump cannot be read.
cat > "$work/weaken.tcl" <<'EOF'
read_db $::env(EDIT_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set gap [ord::microns_to_dbu 30]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne "TopMetal2" } {
      continue
    }
    if { [$box xMin] >= [$core xMin] - $gap && [$box yMin] >= [$core yMin] - $gap
      && [$box xMax] <= [$core xMax] + $gap && [$box yMax] <= [$core yMax] + $gap } {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
set layer [[ord::get_db_tech] findLayer TopMetal1]
$layer setResistance [expr { 8 * [$layer getResistance] }]
puts "removed $removed VDD stripes, TopMetal1 at [$layer getResistance] ohm/sq"
write_db $::env(EDIT_OUTPUT)
EOF
awk '/^\$enddefinitions/ { body = 1 } body && /^[01]/ && ++changes == 1000 { print "?" substr($0, 2); next } { print }' \
  "$work/short.vcd" > "$work/garbled.vcd"

run_check() {
  local case=$1
  shift
  "$root/scripts/func_ir.sh" "$@" "$work/$case" --vcd "${DUMP:-$work/short.vcd}" > "$work/$case.log" 2>&1
}

# The report must end in the verdict that the run printed.
verdict_in_report() {
  local case=$1 verdict
  verdict=$(grep -m1 '^FUNC IR \(PASS\|FAIL\)' "$work/$case.log")
  [ -n "$verdict" ] && [ "$(tail -n 1 "$work/$case/func_ir_report.txt" 2> /dev/null)" = "$verdict" ]
}

expect_fail() {
  local case=$1 status=$2 pattern=$3 edit=$4
  if [ "$status" -eq 0 ] || ! grep -qE "^FUNC IR FAIL: $pattern" "$work/$case.log"; then
    report FAIL "$case" "the check did not fail as expected (exit $status)"
  elif ! verdict_in_report "$case"; then
    report FAIL "$case" "the report does not end in the verdict"
  else
    report PASS "$case" "$edit$(grep '^FUNC IR FAIL' "$work/$case.log" | cut -c1-220)"
  fi
}

# GOOD INPUT
run_check good "$database" "$parasitics"
status=$?
if [ "$status" -eq 0 ] && grep -q '^FUNC IR PASS' "$work/good.log" && verdict_in_report good; then
  report PASS "database as given" "$(grep '^FUNC IR PASS' "$work/good.log")"
else
  report FAIL "database as given" "$(grep -m1 'FAIL' "$work/good.log")"
fi

# BAD INPUTS
if EDIT_INPUT=$database EDIT_OUTPUT=$work/weak.odb openroad -exit -no_splash -threads 1 "$work/weaken.tcl" \
    > "$work/weaken.log" 2>&1 && grep -q '^removed [1-9]' "$work/weaken.log"; then
  run_check weak "$work/weak.odb" "$parasitics"
  expect_fail weak $? 'VDD [0-9.]+ mV \(([2-9]|[1-9][0-9])\.' "$(grep '^removed' "$work/weaken.log"): "
  rm -f "$work/weak.odb"
else
  report FAIL weak "the database could not be edited, see $work/weaken.log"
fi

DUMP=$work/garbled.vcd run_check garbled "$database" "$parasitics"
expect_fail garbled $? 'the dump could not be cut.*cannot read' ""

DUMP=$work/missing.vcd run_check missing_dump "$database" "$parasitics"
expect_fail missing_dump $? 'no activity dump at .*missing.vcd' ""

run_check missing_spef "$database" "$work/missing.spef"
expect_fail missing_spef $? 'cannot read .*missing.spef' ""

echo
if [ "$failures" -eq 0 ]; then
  echo "BAD INPUTS PASS"
else
  echo "BAD INPUTS FAIL ($failures)"
  exit 1
fi
