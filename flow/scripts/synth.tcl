yosys -import

set top $::env(DESIGN_NAME)
set stdcell_lib [lindex $::env(SLOW_LIB_FILES) 0]

# KIT CELLS AS BLACK BOXES
# The reserved pads have no Liberty view, so the pad models are read first and
# every cell that has Liberty is then replaced by its Liberty box. The kit has
# neither for the bond pad, so its box comes from the pin view in signoff/lib.
read_verilog -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -setattr liberty_cell -lib $::env(BOND_PAD_LIB)

# READ RTL
read_slang -D SYNTHESIS --top $top {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# Pads, SRAMs and cells written into the RTL stay as they are, including supply,
# reserved and bond pads, which drive nothing.
setattr -set keep 1 t:sg13g2_* t:RM_IHPSG13_* t:$::env(IO_BONDPAD_NAME)

# GENERIC SYNTHESIS
# Generic ABC would rebuild the hand-written prefix adders and carry-save trees
# into narrow ripple logic (a 57-bit sum at 5.7 ns in place of 2.1 ns), so only
# the liberty mapping below runs ABC. Booth arrays for the lanes' own
# multiplications save 4% of the cell area.
synth -top $top -flatten -noabc -booth
opt -purge

# CLOCK GATES
# Registers that share an enable get one sg13g2_slgcp_1. clockgate ties its
# test enable low, and it is then moved onto the core side of the scan_en pad
# so that shift clocks every gated register.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set scan_enable [tee -q -s result.string select -list w:$::env(SCAN_ENABLE_PORT) \
  %x1:+\[pad\] %x1:+\[p2c\] w:* %i w:$::env(SCAN_ENABLE_PORT) %d]
if { [llength $scan_enable] == 0 } {
  error "no pad output found for port $::env(SCAN_ENABLE_PORT)"
}
set scan_enable [lindex [split [lindex $scan_enable 0] /] end]
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:\$auto\$clockgate* %i] {
  connect -port [lindex [split $gate /] end] SCE $scan_enable
}

# FLOPS
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

# LOGIC
# Delay cells are kept for the delay lines and hold repair, never for logic.
set abc_constraints $::env(OBJECTS_DIR)/abc.constr
set constraints [open $abc_constraints w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
setundef -zero
abc -script $::env(SCRIPTS_DIR)/abc_area.script -liberty $stdcell_lib {*}$dont_use \
  -dont_use sg13g2_dlygate* -constr $abc_constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# TIES AND NETLIST
# A bit of a bus port keeps the wrapper's net name unless that name is hidden,
# and insbuf would then put a buffer between the pad and its port.
yosys rename -hide t:sg13g2_IOPad* %x1:+\[pad\] w:* %i x:* %d
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
check -assert -mapped
write_verilog -noexpr -nohex -nodec -noattr $::env(RESULTS_DIR)/1_2_yosys.v

# CELL COUNT
proc count_cells { selection } {
  return [llength [tee -q -s result.string select -list {*}$selection]]
}
set all_cells [count_cells {t:*}]
set pads [count_cells {t:sg13g2_IOPad*}]
set bond_pads [count_cells [list t:$::env(IO_BONDPAD_NAME)]]
set macros [count_cells {t:RM_IHPSG13_*}]
set buffers [count_cells {t:sg13g2_buf_*}]
set ties [count_cells {t:sg13g2_tiehi t:sg13g2_tielo}]
set flops [count_cells {t:sg13g2_*df*}]
set gates [count_cells {t:sg13g2_*lgcp_*}]
set logic [expr { $all_cells - $pads - $bond_pads - $macros - $buffers - $ties }]

set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report [format "%-44s %8d" "all cells" $all_cells]
puts $report [format "%-44s %8d" "pads" $pads]
puts $report [format "%-44s %8d" "bond pads" $bond_pads]
puts $report [format "%-44s %8d" "macros" $macros]
puts $report [format "%-44s %8d" "buffers" $buffers]
puts $report [format "%-44s %8d" "ties" $ties]
puts $report [format "%-44s %8d" "logic cells (no pads, macros, buffers, ties)" $logic]
puts $report [format "%-44s %8d" "of which flops" $flops]
puts $report [format "%-44s %8d" "of which clock gates" $gates]
close $report
tee -q -o $::env(REPORTS_DIR)/synth_stat.txt stat -liberty $stdcell_lib
