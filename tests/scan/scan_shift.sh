#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST CHAINS [WORK_DIR]" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
netlist=$1
chains=$2
work=${3:-$(mktemp -d "${TMPDIR:-/tmp}/scan_shift.XXXXXX")}
seed=${SEED:-1}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in yosys verilator awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
io_lib=$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$netlist" "$chains" "$cell_lib" "$io_lib" "${srams[@]}" \
    "$here/hh_scan_shift_tb.sv" "$here/cell_models.v"; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"

# CELL MODELS
# Cell and pad functions come from the kit Liberty, with no delays. The clock
# gate, which the reader leaves out, and the delay cell come from
# cell_models.v, and the SRAMs take the kit's models.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; \
  read_liberty -ignore_miss_func $io_lib; delete sg13g2_dlygate4sd3_1; \
  write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "no cell models, see $work/cells.log"

# CHAIN LIST
# Each chain must start and end at the pins that the testbench drives and
# watches. Flop names lose the database's escapes and become escaped
# identifiers of the netlist.
awk '
  BEGIN {
    split("adc_d0[0] adc_d1[0] adc_d2[0] adc_d3[0] adc_d0[1] adc_d2[1]", inputs, " ")
    chain = -1
  }
  { sub(/#.*/, "") }
  NF == 0 { next }
  $1 == "chain" && NF == 3 {
    chain++
    if ($2 != inputs[chain + 1] || $3 != "scan_out[" chain "]") {
      printf "chain %d runs from %s to %s\n", chain, $2, $3 > "/dev/stderr"
      exit 1
    }
    next
  }
  NF == 1 && chain >= 0 {
    name = $1
    gsub(/\\/, "", name)
    length_of[chain]++
    flop[chain, length_of[chain]] = name
    next
  }
  {
    printf "line %d cannot be read: %s\n", NR, $0 > "/dev/stderr"
    exit 1
  }
  END {
    if (chain != 5) {
      printf "%d chains, want 6\n", chain + 1 > "/dev/stderr"
      exit 1
    }
    longest = 0
    for (c = 0; c < 6; c++)
      if (length_of[c] > longest)
        longest = length_of[c]
    printf "localparam int LONGEST = %d;\n", longest
    printf "localparam int LENGTH [6] = %c{%d, %d, %d, %d, %d, %d};\n", 39,
      length_of[0], length_of[1], length_of[2], length_of[3], length_of[4], length_of[5]
    printf "wire [LONGEST-1:0] flop_state [6];\n"
    for (c = 0; c < 6; c++) {
      printf "\nassign flop_state[%d] = {\n", c
      if (length_of[c] < longest)
        printf "    %d%c%s,\n", longest - length_of[c], 39, "b0"
      for (p = length_of[c]; p >= 1; p--)
        printf "    dut.\\%s .Q%s\n", flop[c, p], (p > 1 ? "," : "")
      printf "};\n"
    }
  }' "$chains" > "$work/scan_chains.svh" || fail "chain definitions in $chains cannot be used"

# BUILD
verilator --binary --timing -j 4 --top-module hh_scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --x-initial unique +define+FUNCTIONAL -I"$work" \
  --Mdir "$work/obj" -o scan_shift \
  "$here/hh_scan_shift_tb.sv" "$here/cell_models.v" "$work/cells.v" "${srams[@]}" "$netlist" \
  > "$work/build.log" 2>&1 || fail "the testbench did not build, see $work/build.log"

# RUN
status=0
"$work/obj/scan_shift" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$work/scan_shift.log" 2>&1 \
  || status=$?
cat "$work/scan_shift.log"

# Positions in mismatch lines are looked up in the chain definitions.
grep '^MISMATCH chain' "$work/scan_shift.log" | head -n 5 | while read -r _ _ chain _ position _; do
  awk -v chain="$chain" -v position="$position" '
    /^chain/ { block++; count = 0; next }
    NF == 1 && block == chain + 1 && ++count == position { print "  chain " chain " position " position " is " $1 }
  ' "$chains"
done || true

if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"; then
  grep -q '^SCAN SHIFT FAIL' "$work/scan_shift.log" || echo "SCAN SHIFT FAIL: simulation ended with status $status"
  exit 1
fi
