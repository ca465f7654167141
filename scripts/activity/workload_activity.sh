#!/usr/bin/env bash
set -uo pipefail

# SRAM enable, read and write cycles of the bench's workload run on the RTL,
# and with --saif the toggle counts of every RTL signal in that run.
if [ $# -ne 1 ] && { [ $# -ne 2 ] || [ "$2" != --saif ]; }; then
  echo "usage: $0 WORK_DIR [--saif]" >&2
  exit 2
fi
trace=()
dump=()
if [ $# -eq 2 ]; then
  trace=(--trace-saif --trace-underscore)
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "$1")

fail() {
  echo "WORKLOAD ACTIVITY FAIL: $*"
  exit 1
}

for tool in verilator yosys jq; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work" || fail "cannot make $work"

# BUILD
# Kit cells in the RTL (pads, clock muxes, delay cells) take their functions
# from the typical Liberty, and the clock gate and delay cell their models
# from the scan simulation.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cells/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -ignore_miss_func $cells/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
  delete sg13g2_dlygate4sd3_1; write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "no cell models, see $work/cells.log"
mapfile -t rtl < <(jq -r '.files[]' "$root/design.json")
mapfile -t bench < <(jq -r '.bench.files[]' "$root/design.json")
top=$(jq -r '.bench.top' "$root/design.json")
period=$(jq -r '.clocks[0].period_ns' "$root/design.json")
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || fail "design.json gives no RTL or bench files"
(cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --top-module "$top" \
  -Mdir "$work/obj" -j 4 "${trace[@]}" \
  "$kit/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "${rtl[@]}" "${bench[@]}" tb/bondpad_70x70.v tests/scan/cell_models.v "$work/cells.v" scripts/activity/hh_sram_activity.sv) > "$work/build.log" 2>&1 \
  || fail "Verilator build failed, see $work/build.log"

# RUN
if [ ${#trace[@]} -gt 0 ]; then
  dump=(+saif="$work/workload.saif")
fi
(cd "$root" && timeout 600 "$work/obj/V$top" +test=workload +period_ns="$period" "${dump[@]}") > "$work/run.log" 2>&1 \
  || fail "workload run failed, see $work/run.log"
grep -q '^BENCH PASS' "$work/run.log" || fail "workload run did not pass, see $work/run.log"
count=$(grep -c '^SRAM ACTIVITY' "$work/run.log")
[ "$count" -eq 9 ] || fail "$count SRAM counts in $work/run.log, expected 9"
grep '^SRAM ACTIVITY' "$work/run.log"
