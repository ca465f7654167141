# The repair stage (route_eco.tcl) repairs on the first detailed route's
# extraction and then routes every net again, which moves the result. This
# stage repairs once more on the extraction of the final wires, removes the
# wires of only the nets that it changes and routes them among the kept
# wires, then fills, extracts and times every mode again into
# 5_4_touchup.odb. On route-6 it made setup worse (-0.412 to -0.788 ns), the
# worst from a register whose row crossing its placement estimate left out.
# With those registers sized at global route, it took route-7's database from
# -0.174 to -0.003 ns (runs/route_7.rst).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_COMMON_TCL)
file delete $::env(RESULTS_DIR)/5_4_touchup.odb
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The fill cells go, so that legalization finds room; they are placed again
# at the end.
remove_fillers
foreach corner $::env(CORNERS) {
  set spef $::env(OBJECTS_DIR)/5_3_eco_after_$corner.spef
  if { ![file exists $spef] } {
    utl::error FLW 950 "No extraction of the repair stage for corner $corner ($spef)."
  }
  read_spef -corner $corner $spef
}
eco_report_corners "Touch-up before, func"

set cells_before [eco_cell_snapshot $block]

# As in the repair stage: the incremental global route starts before the
# repair, the changed nets are estimated from placement, and every other net
# keeps its extracted parasitics.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
est::set_parasitics_src placement
rename design_is_routed design_is_routed_checked
proc design_is_routed { args } {
  return 0
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup -setup_margin $::env(TOUCHUP_SETUP_MARGIN) -skip_buffer_removal
repair_timing_helper -hold -hold_margin $::env(ECO_HOLD_MARGIN)
rename design_is_routed {}
rename design_is_routed_checked design_is_routed
eco_report_corners "Touch-up estimate, func"
eco_check_hold_area $block

eco_legalize $block $cells_before
lassign [eco_count_changes $block $cells_before] added resized moved changed_insts
puts "Touch-up cells: $added added, $resized resized, $moved moved"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_touchup.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# Only the nets of added, resized or moved cells lose their wires. A net
# without guides after the incremental route would be left without wires, so
# the stage stops on it.
set changed_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
set unguided {}
dict for { name net } $changed_nets {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    lappend unguided $name
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
if { [llength $unguided] > 0 } {
  utl::error FLW 951 "[llength $unguided] changed nets have no global route guides: [lrange $unguided 0 19]"
}
puts "Touch-up nets routed again: [dict size $changed_nets]"

eco_route touchup
set diodes [expr { [llength [$block getInsts]] - [dict size $cells_before] - $added }]

# The reserved pads' nets from the repair stage's fill step are kept.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_touchup.odb

eco_extract $::env(RESULTS_DIR)/5_4_touchup.odb touchup
eco_report_modes $::env(RESULTS_DIR)/5_4_touchup.odb touchup
puts "Touch-up cells: $added added, $resized resized, $moved moved, $diodes antenna diodes"
