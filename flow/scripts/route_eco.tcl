source $::env(SCRIPTS_DIR)/load.tcl
file delete $::env(RESULTS_DIR)/5_3_fillcell.odb
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# A child session runs from a script file, so that an error in it ends the
# session with a non-zero status and stops this one.
proc run_session { name commands } {
  set script $::env(OBJECTS_DIR)/5_3_eco_$name.tcl
  set file [open $script w]
  puts $file [join $commands \n]
  close $file
  exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
}

# EXTRACTION
# OpenRCX rewrites the wires that it extracts and drops the router's patches,
# so it runs in a child session on a written database. The rules file holds
# one model, which is scaled for each corner as sign-off scales it.
proc extract { odb stage } {
  set commands [list "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)"]
  foreach { corner factor } $::env(ECO_RC_FACTORS) {
    set spef $::env(OBJECTS_DIR)/5_3_eco_${stage}_$corner.spef
    file delete $spef
    lappend commands "adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor" \
      "write_spef $spef"
  }
  run_session extract_$stage $commands
  foreach { corner factor } $::env(ECO_RC_FACTORS) {
    set spef $::env(OBJECTS_DIR)/5_3_eco_${stage}_$corner.spef
    if { ![file exists $spef] || [file size $spef] == 0 } {
      utl::error FLW 940 "Extraction wrote no parasitics for corner $corner of $odb."
    }
  }
}

proc report_corners { stage } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [expr { 1e9 * [sta::worst_slack_scene $scene max] }] \
      [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e9 * [sta::worst_slack_scene $scene min] }] \
      [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene min] }]]
  }
  puts [format "%s: %d setup and %d hold endpoints failing, %d slew and %d capacitance violations" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Each mode is timed in a session of its own, on the extracted parasitics of
# the database, as sign-off times it.
proc report_modes { odb stage } {
  foreach sdc $::env(ECO_REPORT_SDCS) {
    set mode [file rootname [file tail $sdc]]
    set commands [list "source $::env(SCRIPTS_DIR)/load.tcl" \
      "source_env_var_if_exists PLATFORM_TCL" \
      "source $::env(SCRIPTS_DIR)/read_liberty.tcl" \
      "read_db $odb" \
      "read_sdc $sdc" \
      "set_propagated_clock \[all_clocks\]"]
    foreach corner $::env(CORNERS) {
      lappend commands "read_spef -corner $corner $::env(OBJECTS_DIR)/5_3_eco_${stage}_$corner.spef"
    }
    lappend commands [list proc report_corners [info args report_corners] [info body report_corners]] \
      [list report_corners "[string totitle $stage] ECO, $mode"]
    run_session timing_${stage}_$mode $commands
  }
}

extract $::env(RESULTS_DIR)/5_2_route.odb before
report_modes $::env(RESULTS_DIR)/5_2_route.odb before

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
  run_session scan_hold_$mode $commands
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
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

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
report_corners "Repair estimate, func"

# HOLD BUFFER AREA
set cell_area 0
set hold_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
  }
}
set hold_share [expr { 100 * $hold_area / $cell_area }]
puts [format "Hold buffers: %.2f%% of cell area" $hold_share]
if { $hold_share >= $::env(ECO_HOLD_AREA_LIMIT) } {
  utl::error FLW 941 [format "Hold buffers take %.2f%% of cell area, limit %s%%." $hold_share \
    $::env(ECO_HOLD_AREA_LIMIT)]
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move and the rest keep the places that the extraction saw. A resized
# cell can grow where its neighbours leave no room (a buf_16 in the centre gap
# between the SRAM columns). The locked cells around each cell that fails to
# place are then freed in a growing window, and legalization is run again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
    && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set radii $::env(ECO_UNLOCK_RADII)
while { [catch { detailed_placement } message] } {
  set category [$block findMarkerCategory DPL]
  set failures "NULL"
  if { $category ne "NULL" } {
    set failures [$category findMarkerCategory Placement_failures]
  }
  if { $failures eq "NULL" || [llength $radii] == 0 } {
    utl::error FLW 942 "Legalization failed: $message"
  }
  set radius [ord::microns_to_dbu [lindex $radii 0]]
  set windows {}
  foreach marker [$failures getMarkers] {
    set box [$marker getBBox]
    lappend windows [list [expr { [$box xMin] - $radius }] [expr { [$box yMin] - $radius }] \
      [expr { [$box xMax] + $radius }] [expr { [$box yMax] + $radius }]]
    puts "Legalization failed on [$marker getName]"
  }
  set still_locked {}
  foreach inst $locked {
    set box [$inst getBBox]
    set inside 0
    foreach window $windows {
      lassign $window x_min y_min x_max y_max
      if { [$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max } {
        set inside 1
        break
      }
    }
    if { $inside } {
      $inst setPlacementStatus PLACED
    } else {
      lappend still_locked $inst
    }
  }
  puts "Legalization again with [expr { [llength $locked] - [llength $still_locked] }] cells freed\
    within [lindex $radii 0] um"
  set locked $still_locked
  set radii [lrange $radii 1 end]
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set category [$block findMarkerCategory DPL]
if { $category ne "NULL" } {
  odb::dbMarkerCategory_destroy $category
}
check_placement -verbose

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  }
  if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
    incr moved
  }
}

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
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
file delete $drc_report
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again. Nets near the limit
# are repaired as well, because each further round reroutes for 20 minutes.
set rounds 0
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  file delete $drc_report
  detailed_route {*}$route_args
  incr rounds
}

# On route-5 one net kept its Metal2 antenna ratio (256 against 200) through
# five rounds, each adding a diode that the router joined above Metal2. A net
# left after the rounds loses its wires, is routed again and gets one more
# round.
set antenna_report $::env(REPORTS_DIR)/5_3_eco_antennas.log
if { [check_antennas -report_file $antenna_report] } {
  set report [open $antenna_report]
  set stubborn [regexp -all -inline -line {^Net: (\S+)} [read $report]]
  close $report
  set names {}
  foreach { line name } $stubborn {
    lappend names $name
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Antenna nets routed again: $names"
  file delete $drc_report
  detailed_route {*}$route_args
  if { [check_antennas] } {
    repair_antennas
    file delete $drc_report
    detailed_route {*}$route_args
  }
}

# ROUTE CHECKS
set antenna_nets [check_antennas -report_file $antenna_report]
if { ![file exists $drc_report] } {
  utl::error FLW 943 "The router wrote no violation report ($drc_report)."
}
set report [open $drc_report]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  puts "Nets without wires: [lrange $unrouted 0 19]"
}
if { $markers > 0 || $antenna_nets > 0 || [llength $unrouted] > 0 || ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/5_3_route_eco-failed.odb
  utl::error FLW 944 "The ECO route left $markers routing violations, $antenna_nets antenna nets\
    or unrouted nets."
}
set diodes [expr { [llength [$block getInsts]] - [dict size $cells_before] - $added }]

# FILL
source_step_tcl PRE FILLCELL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# SUMMARY
extract $::env(RESULTS_DIR)/5_3_fillcell.odb after
report_modes $::env(RESULTS_DIR)/5_3_fillcell.odb after
puts "ECO cells: $added added, $resized resized, $moved moved, $diodes antenna diodes"
