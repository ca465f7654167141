#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 FINAL_ODB FINAL_SPEF WORK_DIR NETLIST CHAINS" >&2
  echo "       $0 FINAL_ODB FINAL_SPEF WORK_DIR --vcd SHIFT_DUMP" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
database=$1
parasitics=$2
work=$3
if [ "$4" = --vcd ]; then
  vcd=$5
  source="dump $vcd as given"
else
  netlist=$4
  chains=$5
  vcd=$work/shift.vcd
  source="scan shift simulation of $netlist through every chain of $chains\
 (tests/scan/hh_scan_shift_tb.sv, seed ${SEED:-1}), dump $vcd"
fi
report=$work/shift_ir_report.txt

fail() {
  python3 "$root/tests/ir/ir_report.py" "$report" --mode shift --work "$work" --source "$source" \
    --database "$database" --parasitics "$parasitics" --constraints "$root/constraints/shift.sdc" \
    --models "typical Liberty only (typ_1p20V_25C)" --cycles "${WINDOW_CYCLES:-100}" --clock clk \
    --failure "$*" > /dev/null 2>&1
  echo "SHIFT IR FAIL: $*"
  exit 1
}

mkdir -p "$work" || exit 1
rm -f "$report"

# TOOLS AND INPUTS
for tool in verilator openroad python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$database" "$parasitics" "$root/tests/ir/hh_shift_activity_tb.sv" "$root/tests/ir/window_ir.sh" \
    "$root/tests/ir/cell_ports.awk" ${netlist:+"$netlist" "${srams[@]}"} ${chains:+"$chains"}; do
  [ -r "$file" ] || fail "cannot read $file"
done

# SHIFT SIMULATION
# The scan shift simulation runs first, so that the activity comes from
# chains that shift correctly, and it leaves its cell models and chain list
# for the traced build. The trace keeps names with a leading underscore,
# since most nets and cells of the netlist have one.
if [ -n "${netlist:-}" ]; then
  timeout 3600 "$root/tests/scan/scan_shift.sh" "$netlist" "$chains" "$work/scan" > "$work/scan_shift.log" 2>&1 \
    || fail "the scan shift simulation did not pass, see $work/scan_shift.log"
  awk -f "$root/tests/ir/cell_ports.awk" "$work/scan/cells.v" > "$work/cells_traced.v" \
    || fail "the cell models could not be marked for tracing"
  timeout 3600 verilator --binary --timing --trace-vcd --trace-underscore -j 4 \
    --top-module hh_shift_activity_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --x-initial unique +define+FUNCTIONAL -I"$work/scan" --Mdir "$work/obj" -o shift_activity \
    "$root/tests/ir/hh_shift_activity_tb.sv" "$root/tests/scan/hh_scan_shift_tb.sv" \
    "$root/tests/scan/cell_models.v" "$work/cells_traced.v" "${srams[@]}" "$netlist" \
    > "$work/build.log" 2>&1 || fail "the traced testbench did not build, see $work/build.log"
  timeout 3600 "$work/obj/shift_activity" +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 +vcd="$vcd" \
    > "$work/shift_activity.log" 2>&1
  grep -q '^SCAN SHIFT PASS' "$work/shift_activity.log" \
    || fail "the traced shift simulation did not pass, see $work/shift_activity.log"
fi
[ -s "$vcd" ] || fail "no activity dump at $vcd"

# WINDOWS, POWER AND IR
# Windows of whole shift cycles are cut while scan_en is high. Static drop
# is linear in current, so the drop at 1.25 times the peak window's power is
# 1.25 times the drop that the solver gives for it.
"$root/tests/ir/window_ir.sh" shift "$work" "$vcd" "$root/constraints/shift.sdc" "$database" "$parasitics" \
  hh_shift_activity_tb.bench.dut hh_shift_activity_tb.bench.dut.scan_en "$source"
