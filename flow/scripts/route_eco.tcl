source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_COMMON_TCL)
set ::eco_prefix 5_3_eco
file delete $::env(RESULTS_DIR)/5_3_fillcell.odb
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

eco_extract $::env(RESULTS_DIR)/5_2_route.odb before
eco_report_modes $::env(RESULTS_DIR)/5_2_route.odb before "Before ECO"

# SCAN INPUT HOLD LISTS
# Scan hops between the ADC, SPI and core domains are timed only in the test
# modes, where each domain runs on its group clock, so the func repair never
# sees them. Each test mode lists its scan inputs that miss the hold margin.
set scan_hold [dict create]
foreach sdc $::env(ECO_SCAN_HOLD_SDCS) {
  set mode [file rootname [file tail $sdc]]
  set list $::env(OBJECTS_DIR)/5_3_eco_scan_hold_$mode.txt
  file delete $list
  set commands [list "source $::env(SCRIPTS_DIR)/load.tcl" \
    "source_env_var_if_exists PLATFORM_TCL" \
    "source $::env(SCRIPTS_DIR)/read_liberty.tcl" \
    "read_db $::env(RESULTS_DIR)/5_2_route.odb" \
    "read_sdc $sdc" \
    "set_propagated_clock \[all_clocks\]"]
  foreach corner $::env(CORNERS) {
    lappend commands "read_spef -corner $corner $::env(OBJECTS_DIR)/5_3_eco_before_$corner.spef"
  }
  lappend commands "set ::scan_hold_list $list" "set ::scan_hold_margin $::env(ECO_HOLD_MARGIN)" \
    "source $::env(ECO_SCAN_HOLD_TCL)"
  eco_run_session scan_hold_$mode $commands
  if { ![file exists $list] } {
    utl::error FLW 945 "No scan hold list for $mode."
  }
  set file [open $list]
  foreach line [split [string trim [read $file]] \n] {
    if { $line eq "" } {
      continue
    }
    if { [llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]] } {
      utl::error FLW 946 "Unreadable line in $list: $line"
    }
    lassign $line pin hold setup
    if { [dict exists $scan_hold $pin] } {
      lassign [dict get $scan_hold $pin] old_hold old_setup
      set hold [expr { min($hold, $old_hold) }]
      set setup [expr { min($setup, $old_setup) }]
    }
    dict set scan_hold $pin [list $hold $setup]
  }
  close $file
}
puts "Scan inputs within the hold margin: [dict size $scan_hold]"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_3_eco_before_$corner.spef
}

# REPAIR
set cells_before [eco_cell_snapshot $block]

# The incremental route needs the flow's layers and adjustments, which the
# database does not keep. It starts before the repair, so that the global
# router records every net that the repair and legalization change, and
# reroutes only those. Every other net keeps the guides that the first
# detailed route followed.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# On a routed database the resizer builds its buffer trees from the global
# route guides, and those fail on pins at a gcell edge (RSZ-0074). The nets
# that the repair changes are therefore estimated from placement, while the
# others keep their extracted parasitics. repair_timing would switch back to
# the guides on a routed design, so it is told that the design is unrouted.
est::set_parasitics_src placement
eco_scale_estimates
rename design_is_routed design_is_routed_checked
proc design_is_routed { args } {
  return 0
}

# Repair skips nets under case analysis, so the test pins are freed for
# repair_design, as after the clock tree.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Once routed, the changed nets came out up to 0.45 ns slower than their
# placement estimates, hence the setup margin. The repair removes no buffer of
# the routed database, so that the extracted nets keep their drivers.
repair_timing_helper -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal

# REBUFFER CHAINS
# The setup repair also strings rebuffer cells one after another, a site or
# two apart, where they add nothing but delay. Legalization spreads them out,
# and once routed a chain of 34 buf_1 cost 2.7 ns. A new rebuffer cell that is
# the only load of another one within 10 um is removed.
set reach [ord::microns_to_dbu 10]
set chained {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match rebuffer* $name] || [dict exists $cells_before $name] } {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
    continue
  }
  set source [$driver getInst]
  lassign [$source getLocation] source_x source_y
  lassign [$inst getLocation] x y
  if { [string match rebuffer* [$source getName]] && ![dict exists $cells_before [$source getName]]
    && abs($x - $source_x) + abs($y - $source_y) <= $reach } {
    lappend chained $name
  }
}
puts "Rebuffer chains: [llength $chained] cells removed"
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
}
repair_timing_helper -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# SCAN INPUT DELAY
# Each listed scan input gets delay cells in front of it, enough for the
# margin at the fast corner's least delay of the cell. A pin whose setup
# slack in the test mode could not take the cells at the slow corner's delay
# is reported and left alone. The new nets keep the tool's own names: a
# named net behind a delay cell was taken by the rtl check as the name of
# the register that drives it, which then found no partner (route-7).
set scan_delays 0
foreach pin [lsort [dict keys $scan_hold]] {
  lassign [dict get $scan_hold $pin] hold setup
  set count [expr { int(ceil(($::env(ECO_HOLD_MARGIN) - $hold) / $::env(ECO_SCAN_DELAY_FAST))) }]
  if { $setup < $count * $::env(ECO_SCAN_DELAY_SLOW) + $::env(ECO_SETUP_MARGIN) } {
    puts [format "Scan input %s: hold %.3f ns, setup %.3f ns, too little setup slack for %d delay cells" \
      $pin $hold $setup $count]
    continue
  }
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -buffer_cell $::env(ECO_SCAN_DELAY_CELL) -load_pins [sta::find_pin $pin] \
      -buffer_name hold_scan_$scan_delays
    incr scan_delays
  }
}
puts "Scan input delay cells: $scan_delays"
rename design_is_routed {}
rename design_is_routed_checked design_is_routed
eco_report_corners "Repair estimate, func"

# HOLD BUFFER AREA
eco_check_hold_area $block

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move and the rest keep the places that the extraction saw. A resized
# cell can grow where its neighbours leave no room (a buf_16 in the centre gap
# between the SRAM columns).
eco_legalize $block $cells_before
lassign [eco_count_changes $block $cells_before] added resized moved

# REROUTE
# Only the nets that the repair changed or whose cells moved get new global
# routes; every other net keeps its guides. On route-4, a new global route of
# every net sent untouched nets on other detours and took func setup from the
# repair estimate of +0.30 ns to -1.22 ns. Around the old wires the detailed
# router converged badly (4,411 violations after four passes, where the first
# route had 70), so every signal wire is destroyed and the detailed router
# routes all nets again along their guides.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
set unguided {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
    && [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
# A net without guides would get no wires. Should the incremental route leave
# one, every net is routed globally again, as on route-4, and the log says so.
if { [llength $unguided] > 0 } {
  utl::warn FLW 947 "[llength $unguided] nets have no global route guides after the incremental\
    route ([lrange $unguided 0 19]); every net is routed globally again."
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { ![$net isSpecial] && $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
eco_route repair
set diodes [expr { [llength [$block getInsts]] - [dict size $cells_before] - $added }]

# FILL
source_step_tcl PRE FILLCELL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# SUMMARY
eco_extract $::env(RESULTS_DIR)/5_3_fillcell.odb after
eco_report_modes $::env(RESULTS_DIR)/5_3_fillcell.odb after "After ECO"
puts "ECO cells: $added added, $resized resized, $moved moved, $diodes antenna diodes"
