#!/usr/bin/env bash
set -uo pipefail

ends_low=""
if [ "${1:-}" = --ends-low ]; then
  ends_low=--ends-low
  shift
fi
if [ $# -ne 9 ]; then
  echo "usage: $0 [--ends-low] MODE WORK_DIR DUMP SDC FINAL_ODB FINAL_SPEF SCOPE GATE SOURCE" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mode=$1
work=$2
dump=$3
sdc=$4
database=$5
parasitics=$6
scope=$7
gate=$8
source=$9
label=${mode^^}
cycles=${WINDOW_CYCLES:-100}
jobs=${IR_JOBS:-4}
report=$work/${mode}_ir_report.txt

details=(--mode "$mode" --work "$work" --source "$source" --database "$database" --parasitics "$parasitics"
  --constraints "$sdc" --models "typical Liberty only (typ_1p20V_25C)" --cycles "$cycles" --clock clk)

fail() {
  python3 "$here/ir_report.py" "$report" "${details[@]}" --failure "$*" > /dev/null 2>&1
  echo "$label IR FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in openroad python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ "$jobs" -ge 1 ] && [ "$jobs" -le 8 ] || fail "IR_JOBS=$jobs, want 1 to 8"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
libs=(
  "$platform/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$platform/sg13g2_io_typ_1p2V_3p3V_25C.lib"
  "$root/signoff/lib/sg13g2_iopadanalog.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
)
for file in "$database" "$parasitics" "$sdc" "${libs[@]}" \
    "$here/ir_windows.py" "$here/ir_power.tcl" "$here/ir_grid.tcl" "$here/ir_report.py"; do
  [ -r "$file" ] || fail "cannot read $file"
done
[ -s "$dump" ] || fail "no activity dump at $dump"
export IR_LIBS="${libs[*]}" IR_ODB=$database IR_SPEF=$parasitics IR_SDC=$sdc IR_SCOPE=hammerhead IR_WORK=$work

# WINDOWS
rm -rf "$work/windows" "$work"/ratings* "$work/grid.log" "$work"/V*.vsrc "$work"/V*.voltage.csv
timeout 14400 python3 "$here/ir_windows.py" "$dump" "$work/windows" --scope "$scope" --top hammerhead \
  --gate "$gate" --cycles "$cycles" $ends_low > "$work/windows.log" 2> "$work/windows.err" \
  || fail "the dump could not be cut into windows of $cycles cycles, $(tail -n 1 "$work/windows.err")"

# POWER PER WINDOW
# The windows are shared out among single-thread sessions.
awk -v jobs="$jobs" -v folder="$work/windows" -v lists="$work/ratings" \
  '{ print folder "/" $1 > (lists "." (NR - 1) % jobs ".list") }' "$work/windows.log"
pids=()
for list in "$work"/ratings.*.list; do
  IR_WINDOW_LIST=$list timeout 14400 openroad -exit -no_splash -threads 1 "$here/ir_power.tcl" \
    > "${list%.list}.log" 2>&1 &
  pids+=($!)
done
failed=""
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || failed="$failed $work/ratings.$index.log"
done
[ -z "$failed" ] || fail "a power session did not finish, see$failed"
cat "$work"/ratings.*.log | grep '^Window ' > "$work/ratings.log"

# PEAK AND GRID
peak=$(awk '$1 == "Window" { sub(/:$/, "", $2); if ($3 + 0 > best) { best = $3 + 0; name = $2 } }
  END { print name }' "$work/ratings.log")
[ -n "$peak" ] || fail "no window was rated, see $work/ratings.0.log"
IR_PEAK=$work/windows/$peak timeout 3600 openroad -exit -no_splash -threads 4 "$here/ir_grid.tcl" \
  > "$work/grid.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "the grid session ended with status $status, see $work/grid.log"

# REPORT
python3 "$here/ir_report.py" "$report" "${details[@]}"
