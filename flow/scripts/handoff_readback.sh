#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 HANDOFF_DIR WORK_DIR LOG" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
views=$(realpath "$1")
work=$2
log=$3
limit=${READBACK_TIMEOUT:-1800}
failures=0

passed=0
copied=0
row() {
  printf '%-28s %-9s %-6s %s\n' "$1" "$2" "$3" "$4" >> "$log"
  case $3 in
    PASS) passed=$((passed + 1)) ;;
    COPIED) copied=$((copied + 1)) ;;
    *) failures=$((failures + 1)) ;;
  esac
}

mkdir -p "$work"
{
  echo "Read-back of the hand-off views in $views, written by flow/scripts/handoff_readback.sh."
  echo "Each tool's own log is in $work."
  echo
  printf '%-28s %-9s %-6s %s\n' view tool result detail
} > "$log"

# TOOLS AND INPUTS
missing=""
for tool in openroad sta yosys klayout awk timeout; do
  command -v "$tool" > /dev/null || missing="$missing $tool"
done
for name in READBACK_ODB READBACK_CELL_LEFS READBACK_LIBS_slow READBACK_LIBS_typ READBACK_LIBS_fast \
    READBACK_UNANNOTATED; do
  [ -n "${!name:-}" ] || missing="$missing \$$name"
done
if [ -n "$missing" ]; then
  row setup - FAIL "missing:$missing"
  echo "READBACK FAIL: missing:$missing" >> "$log"
  exit 1
fi

# SESSIONS
# A session runs one tool on some views and must print one verdict line for
# each. A bad exit status fails every view of the session, and a warning or
# error in its log fails every view that it would pass.
session() {
  local name=$1 tool=$2
  shift 2
  local expected=()
  while [ "$1" != -- ]; do
    expected+=("$1")
    shift
  done
  shift
  local out=$work/readback_$name.log
  timeout "$limit" "$@" > "$out" 2>&1
  local status=$?
  local noise
  noise=$(grep -c -E '^(Warning|Error|\[WARNING|\[ERROR)' "$out")
  local view line
  for view in "${expected[@]}"; do
    line=$(awk -v view="$view" '$1 == "READBACK" && $2 == view { sub(/^READBACK +[^ ]+ +/, ""); print; exit }' "$out")
    if [ "$status" -ne 0 ]; then
      row "$view" "$tool" FAIL "$tool ended with status $status, see $out"
    elif [ -z "$line" ]; then
      row "$view" "$tool" FAIL "no verdict, see $out"
    elif [ "${line%% *}" = PASS ] && [ "$noise" -gt 0 ]; then
      row "$view" "$tool" FAIL "$noise warnings or errors in the session, see $out"
    else
      row "$view" "$tool" "${line%% *}" "${line#* }"
    fi
  done
}

# ABSTRACT, TIMING VIEWS AND PINOUT
session abstract openroad hammerhead.lef hammerhead_slow.lib hammerhead_typ.lib hammerhead_fast.lib \
  hammerhead_pinout.csv -- \
  env READBACK_STEP=abstract READBACK_DIR="$views" \
  openroad -exit -no_splash -threads 2 "$here/handoff_readback.tcl"

# NETLISTS
# The netlist without supplies is read against the cells' Liberty, the one
# with supplies against stubs of every cell's LEF pins, supplies included.
yosys_netlist() {
  local view=$1 cells=$2 want=$3
  local out=$work/readback_${view%.v}.log
  rm -f "$work/${view%.v}_stat.txt"
  timeout "$limit" yosys -q -l "$out" -p "$cells; read_verilog $views/$view; hierarchy -check -top hammerhead; \
    tee -o $work/${view%.v}_stat.txt stat -top hammerhead" > /dev/null 2>&1
  local status=$?
  local bits count warnings
  warnings=$(grep -c '^Warning:' "$out" 2> /dev/null)
  bits=$(awk '$2 == "port" && $3 == "bits" { print $1; exit }' "$work/${view%.v}_stat.txt" 2> /dev/null)
  count=$(awk '$2 == "cells" { print $1; exit }' "$work/${view%.v}_stat.txt" 2> /dev/null)
  if [ "$status" -ne 0 ]; then
    row "$view" yosys FAIL "$(grep -m1 ERROR "$out" || echo "yosys ended with status $status"), see $out"
  elif [ -z "$bits" ] || [ -z "$count" ]; then
    row "$view" yosys FAIL "no statistics, see $out"
  elif [ "${warnings:-0}" -gt 0 ]; then
    row "$view" yosys FAIL "$warnings warnings, see $out"
  elif [ "$bits" != "$want" ]; then
    row "$view" yosys FAIL "$bits port bits, the abstract has $want pins"
  else
    row "$view" yosys PASS "hierarchy -check on the cell blackboxes, $count cells, $bits port bits"
  fi
}

# Pin counts of the abstract, all pins and signal pins.
read -r all_pins signal_pins < <(awk '
  $1 == "PIN" { pins++; pin = $2 }
  $1 == "USE" && $2 == "SIGNAL" && pin != "" { signals++ }
  $1 == "END" && $2 == pin { pin = "" }
  END { print pins + 0, signals + 0 }' "$views/hammerhead.lef" 2> /dev/null)

liberty=""
for lib in $READBACK_LIBS_typ; do
  liberty="$liberty read_liberty -lib $lib;"
done
yosys_netlist hammerhead.v "${liberty%;}" "${signal_pins:-0}"

# Each LEF macro becomes a blackbox with its pins, bits grouped into buses.
awk '
  function escaped(name) { return name ~ /^[A-Za-z_][A-Za-z0-9_]*$/ ? name : "\\" name " " }
  $1 == "MACRO" { macro = $2; count = 0; delete width; delete direction; delete order; next }
  macro != "" && $1 == "PIN" {
    pin = $2
    base = pin
    bit = -1
    if (match(pin, /\[[0-9]+\]$/)) {
      base = substr(pin, 1, RSTART - 1)
      bit = substr(pin, RSTART + 1, RLENGTH - 2) + 0
    }
    if (!(base in width)) {
      order[++count] = base
      width[base] = -1
      direction[base] = "inout"
    }
    if (bit > width[base]) width[base] = bit
    next
  }
  pin != "" && $1 == "DIRECTION" {
    direction[base] = $2 == "INPUT" ? "input" : $2 == "OUTPUT" ? "output" : "inout"
    next
  }
  pin != "" && $1 == "END" && $2 == pin { pin = ""; next }
  macro != "" && $1 == "END" && $2 == macro {
    printf "(* blackbox *)\nmodule %s (", macro
    for (i = 1; i <= count; i++) printf "%s%s", escaped(order[i]), i < count ? ", " : ""
    print ");"
    for (i = 1; i <= count; i++) {
      name = order[i]
      range = width[name] >= 0 ? "[" width[name] ":0] " : ""
      printf "  %s %s%s;\n", direction[name], range, escaped(name)
    }
    print "endmodule\n"
    macro = ""
  }' $READBACK_CELL_LEFS > "$work/cell_stubs.v"
yosys_netlist hammerhead_pg.v "read_verilog -lib $work/cell_stubs.v" "${all_pins:-0}"

# LAYOUT
# The die comes from the database, through the abstract session's log.
die=$(awk '$1 == "DIE" && NF == 5 { print $2, $3, $4, $5; exit }' "$work/readback_abstract.log")
if [ -z "$die" ]; then
  row hammerhead.gds klayout FAIL "no die size from the database, see $work/readback_abstract.log"
else
  session gds klayout hammerhead.gds -- \
    klayout -b -r "$here/handoff_readback.py" -rd gds="$views/hammerhead.gds" -rd top=hammerhead -rd die="$die"
fi

# PARASITICS
for corner in slow typ fast; do
  libs=READBACK_LIBS_$corner
  session "spef_$corner" sta "hammerhead_$corner.spef" -- \
    env READBACK_STEP=parasitics READBACK_DIR="$views" READBACK_CORNER=$corner READBACK_LIBS="${!libs}" \
      READBACK_UNANNOTATED="$READBACK_UNANNOTATED" \
    sta -no_splash -exit "$here/handoff_readback.tcl"
done

# CONSTRAINTS AND CHAINS
# The chain definitions are read in the shift session, whose clocks they name.
for mode in func shift capture; do
  chains=0
  extra=()
  if [ "$mode" = shift ]; then
    chains=1
    extra=(hammerhead_scan_chains.txt)
  fi
  session "sdc_$mode" sta "hammerhead_$mode.sdc" "${extra[@]}" -- \
    env READBACK_STEP=constraints READBACK_DIR="$views" READBACK_MODE=$mode READBACK_LIBS="$READBACK_LIBS_typ" \
      READBACK_CHAINS=$chains \
    sta -no_splash -exit "$here/handoff_readback.tcl"
done

# REPORTS
# The IR reports are text for people, so they are only checked for content.
for report in func_ir_report.txt shift_ir_report.txt; do
  if [ -s "$views/$report" ] && grep -Iq . "$views/$report"; then
    row "$report" - COPIED "$(wc -l < "$views/$report") lines of text, not read by a tool"
  else
    row "$report" - FAIL "missing, empty or not text"
  fi
done

echo >> "$log"
if [ "$failures" -eq 0 ]; then
  echo "READBACK PASS: $passed views read back, $copied copied" >> "$log"
else
  echo "READBACK FAIL: $failures views failed, $passed read back, $copied copied" >> "$log"
fi
cat "$log"
[ "$failures" -eq 0 ]
