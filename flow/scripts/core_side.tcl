# AREA OF THE NETLIST
# Flops are counted at the size of sg13g2_sdfrbp_1, which scan insertion swaps
# in at floorplan. Buffers from ABC are left out, because the floorplan step
# removes them before utilization is measured.
set db [ord::get_db]
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set scan_flop_area [expr { [$scan_flop getWidth] * [$scan_flop getHeight] * 1e-6 }]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [$master getWidth] * [$master getHeight] * 1e-6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isCore] || [string match sg13g2_buf_* $name] } {
    continue
  } elseif { [string match sg13g2_*df* $name] } {
    set cell_area [expr { $cell_area + $scan_flop_area }]
    incr flops
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# CORE SIDE
# utilization = (cells + macros) / (side^2 - (fraction * side)^2)
set utilization $::env(TARGET_UTILIZATION)
set fraction $::env(KEEPOUT_FRACTION)
set side [expr { sqrt(($cell_area + $macro_area) / ($utilization * (1.0 - $fraction * $fraction))) }]
set side [expr { int(ceil($side)) }]

set report [open $::env(REPORTS_DIR)/core_side.txt w]
foreach {label value} [list \
  "flops, counted as sg13g2_sdfrbp_1" $flops \
  "standard cell area (um2)" [format %.0f $cell_area] \
  "macro area (um2)" [format %.0f $macro_area] \
  "utilization" $utilization \
  "keep-out side / core side" $fraction \
  "core side (um)" $side] {
  puts $report [format "%-36s %12s" $label $value]
  puts [format "%-36s %12s" $label $value]
}
close $report

set result [open $::env(RESULTS_DIR)/core_side.txt w]
puts $result $side
close $result
