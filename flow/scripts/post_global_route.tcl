# SETUP REPAIR ON GLOBAL ROUTES
# Only setup, slew and capacitance are repaired here. Hold repair at this
# stage added buffers on 939 endpoints whose incremental routes overflowed
# (GRT-0232), and the clock routes change again in detailed routing, so hold
# is repaired on the routed database with extracted parasitics
# (route_eco.tcl).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# ROW CROSSINGS
# A net from a register on one side of an SRAM row to a load on the other
# must go round the row, since only Metal5 runs east-west over it. The repair
# stage estimates a net that it changes from placement, which leaves out that
# detour. On route-6 a lane register (sg13g2_sdfrbpq_1) below the trace row
# read 90 fF so, drove 301 fF once routed, and gave the worst path (-0.42 ns).
# Every register that drives such a net takes the cell of twice the drive.
set block [ord::get_db_block]
set macro_boxes [lmap inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  $inst getBBox
}]
proc crosses_row { net macro_boxes } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  foreach box $macro_boxes {
    if { $y_min < [$box yMin] && $y_max > [$box yMax] && $x_max > [$box xMin] && $x_min < [$box xMax] } {
      return 1
    }
  }
  return 0
}

global_route -start_incremental
set crossing_registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(sg13g2_sdfrbpq?)_1$} $master -> family] } {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if { $net ne "NULL" && [crosses_row $net $macro_boxes] } {
    replace_cell [$inst getName] ${family}_2
    incr crossing_registers
  }
}
puts "Row crossings: $crossing_registers registers take twice the drive"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossings.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
