#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${1:-$here/../..}" && pwd)
work=${2:-$(mktemp -d "${TMPDIR:-/tmp}/four_state.XXXXXX")}

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in yosys iverilog vvp jq; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
io_lib=$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
bond_lib=$here/../../signoff/lib/bondpad_70x70.lib
sram_libs=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
)
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
[ -r "$root/design.json" ] || fail "cannot read $root/design.json"
top=$(jq -r .top "$root/design.json")
mapfile -t rtl < <(jq -r '.files[]' "$root/design.json" | sed "s|^\([^/]\)|$root/\1|")
for file in "${rtl[@]}" "$cell_lib" "$io_lib" "$bond_lib" "${sram_libs[@]}" "${srams[@]}" \
    "$here/hh_four_state_tb.sv" "$here/../scan/cell_models.v"; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"

# ELABORATION
# Icarus cannot read the RTL's struct assignment patterns and packed array
# parameters, so the synthesis front end elaborates it first. Only proc runs
# after it, so every register keeps its unknown start and its own reset.
yosys -q -l "$work/elaborate.log" -p "read_liberty -lib $cell_lib; read_liberty -lib $io_lib; \
  read_liberty -lib $bond_lib; \
  $(printf 'read_liberty -lib %s; ' "${sram_libs[@]}") \
  read_slang --top $top ${rtl[*]}; hierarchy -top $top; proc; write_verilog -noattr $work/rtl.v" \
  > /dev/null || fail "the RTL did not elaborate, see $work/elaborate.log"

# CELL MODELS
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; \
  read_liberty -ignore_miss_func $io_lib; delete sg13g2_dlygate4sd3_1; \
  write_verilog -noattr $work/cells.v" > /dev/null || fail "no cell models, see $work/cells.log"

# BUILD AND RUN
iverilog -g2012 -DFUNCTIONAL -s hh_four_state_tb -o "$work/four_state.vvp" \
  "$here/hh_four_state_tb.sv" "$here/../scan/cell_models.v" "$work/cells.v" "${srams[@]}" "$work/rtl.v" \
  > "$work/build.log" 2>&1 || fail "the testbench did not build, see $work/build.log"
status=0
vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || status=$?
cat "$work/four_state.log"
if [ "$status" -ne 0 ] || ! grep -q '^FOUR STATE PASS' "$work/four_state.log"; then
  grep -q '^FOUR STATE FAIL' "$work/four_state.log" || echo "FOUR STATE FAIL: simulation ended with status $status"
  exit 1
fi
