#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 4 ] && [ $# -ne 5 ]; then
  echo "usage: $0 FINAL_ODB FINAL_SPEF WORK_DIR NETLIST" >&2
  echo "       $0 FINAL_ODB FINAL_SPEF WORK_DIR --vcd FUNC_DUMP" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "$1")
parasitics=$(realpath -m "$2")
work=$(realpath -m "$3")
points=${FUNC_IR_POINTS:-512}
seed=${SEED:-1}
if [ "$4" = --vcd ]; then
  vcd=$(realpath -m "${5:-}")
  source="dump $vcd as given"
else
  netlist=$(realpath -m "$4")
  vcd=$work/func.vcd
  source="gate-level simulation of $netlist, the bench's workload run (+test=workload, seed $seed), dump $vcd"
fi
report=$work/func_ir_report.txt

fail() {
  python3 "$root/tests/ir/ir_report.py" "$report" --mode func --work "$work" --source "$source" \
    --database "$database" --parasitics "$parasitics" --constraints "$root/constraints/func.sdc" \
    --models "typical Liberty only (typ_1p20V_25C)" --cycles "${WINDOW_CYCLES:-100}" --clock clk \
    --failure "$*" > /dev/null 2>&1
  echo "FUNC IR FAIL: $*"
  exit 1
}

mkdir -p "$work" || exit 1
rm -f "$report"

# TOOLS AND INPUTS
for tool in verilator yosys openroad python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
cell_libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
)
for file in "$database" "$parasitics" "$root/design.json" "$root/tests/ir/hh_func_activity_tb.sv" \
    "$root/tests/ir/func_cases.py" "$root/tests/ir/cell_ports.awk" "$root/tests/ir/window_ir.sh" \
    "$root/tests/scan/cell_models.v" \
    ${netlist:+"$netlist" "${srams[@]}" "${cell_libs[@]}"}; do
  [ -r "$file" ] || fail "cannot read $file"
done

# WORKLOAD SIMULATION
# The whole sweep of the workload's 512 points is traced, every exchange at
# the shortest dwell with every lane and the correction busy. FUNC_IR_POINTS
# cuts it to its first points for a quick look. The bench reads its cases
# from tests/cases below its working folder, so it runs from a folder of its
# own.
if [ -n "${netlist:-}" ]; then
  rm -rf "$work/bench" "$vcd"
  python3 "$root/tests/ir/func_cases.py" "$work/bench/tests/cases" --points "$points" > "$work/cases.log" 2>&1 \
    || fail "no case set of $points points, see $work/cases.log"
  source="gate-level simulation of $netlist, the bench's workload run (+test=workload, seed $seed) with\
 $(cat "$work/cases.log"), dump $vcd"
  read -r period bench_files < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"], " ".join(design["bench"]["files"]))' "$root/design.json")
  [ -n "${bench_files:-}" ] || fail "design.json gives no clock period or bench files"

  # Cell functions come from the kit Liberty, with no delays, as for the
  # scan shift simulation.
  yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${cell_libs[0]}; \
    read_liberty -ignore_miss_func ${cell_libs[1]}; delete sg13g2_dlygate4sd3_1; \
    write_verilog -noattr $work/cells.v" > /dev/null \
    || fail "no cell models, see $work/cells.log"

  awk -f "$root/tests/ir/cell_ports.awk" "$work/cells.v" > "$work/cells_traced.v" \
    || fail "the cell models could not be marked for tracing"

  (cd "$root" && timeout 3600 verilator --binary --timing --trace-vcd --trace-underscore -j 4 \
    --top-module hh_func_activity_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --x-initial unique +define+FUNCTIONAL --Mdir "$work/obj" -o func_activity \
    tests/ir/hh_func_activity_tb.sv $bench_files tests/scan/cell_models.v "$work/cells_traced.v" \
    "${srams[@]}" "$netlist") > "$work/build.log" 2>&1 \
    || fail "the traced bench did not build, see $work/build.log"

  # The same build and seed run twice at once. The run without the dump goes
  # on to the bench's verdict, and the traced one stops when the sweep ends.
  # Every variable starts at zero. With random initial values the run failed
  # on most seeds, on route-6's and route-7's netlists alike: a register
  # whose reset net already starts low sees no reset edge and keeps its
  # random value, and the memories hold random words. The four-state check
  # covers the reset.
  run=("$work/obj/func_activity" +verilator+seed+"$seed" +verilator+rand+reset+0 +test=workload +period_ns="$period")
  (cd "$work/bench" && timeout 14400 "${run[@]}") > "$work/workload.log" 2>&1 &
  untraced=$!
  (cd "$work/bench" && timeout 14400 "${run[@]}" +vcd="$vcd") > "$work/traced.log" 2>&1
  traced_status=$?
  wait "$untraced"
  status=$?
  if [ "$status" -ne 0 ] || grep -q 'BENCH FAIL' "$work/workload.log" \
      || [ "$(grep -c '^BENCH PASS$' "$work/workload.log")" -ne 1 ]; then
    fail "the workload run did not pass (status $status), see $work/workload.log"
  fi
  if [ "$traced_status" -ne 0 ] || grep -q 'BENCH FAIL' "$work/traced.log" \
      || ! grep -q '^SWEEP END at' "$work/traced.log"; then
    fail "the traced workload run did not reach the end of the sweep (status $traced_status), see $work/traced.log"
  fi
fi
[ -s "$vcd" ] || fail "no activity dump at $vcd"

# WINDOWS, POWER AND IR
# Windows of whole clk cycles are cut while the bench's sweep runs.
"$root/tests/ir/window_ir.sh" --ends-low func "$work" "$vcd" "$root/constraints/func.sdc" "$database" "$parasitics" \
  hh_func_activity_tb.bench.dut hh_func_activity_tb.sweeping "$source"
