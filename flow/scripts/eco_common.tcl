# Procedures of the repair stage (route_eco.tcl) and the touch-up stage
# (route_touchup.tcl) on the routed database. Each stage names its files with
# its own prefix.
set ::eco_prefix 5_4

# A child session runs from a script file, so that an error in it ends the
# session with a non-zero status and stops this one.
proc eco_run_session { name commands } {
  set script $::env(OBJECTS_DIR)/${::eco_prefix}_$name.tcl
  set file [open $script w]
  puts $file [join $commands \n]
  close $file
  exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
}

# OpenRCX in a child session on a written database. The rules file holds one
# model, whose capacitance is scaled for each corner as sign-off scales it,
# while resistance stays nominal.
proc eco_extract { odb stage } {
  set commands [list "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)"]
  foreach { corner factor } $::env(ECO_RC_FACTORS) {
    set spef $::env(OBJECTS_DIR)/${::eco_prefix}_${stage}_$corner.spef
    file delete $spef
    lappend commands "adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor" \
      "write_spef $spef"
  }
  eco_run_session extract_$stage $commands
  foreach { corner factor } $::env(ECO_RC_FACTORS) {
    set spef $::env(OBJECTS_DIR)/${::eco_prefix}_${stage}_$corner.spef
    if { ![file exists $spef] || [file size $spef] == 0 } {
      utl::error FLW 952 "Extraction wrote no parasitics for corner $corner of $odb."
    }
  }
}

# The nets that a repair changes are estimated from placement, and the
# platform's wire values fall short of the extraction twice over: they carry
# no corner scaling, and routed nets are longer than their Steiner trees. On
# route-9's database, nets over 40 fF extracted 1.14 times their placement
# estimate at the median and 1.43 at the 90th percentile (before corner
# scaling), and one a221oi_1 net that a pin swap had re-estimated at 30 fF
# came back at 50 fF and 0.31 ns of setup. Each corner's wire values are
# therefore scaled by the extraction factor of that corner and by
# ECO_ESTIMATE_FACTOR. The platform's values are kept from the first call, so
# that a later round does not scale them again.
proc eco_scale_estimates {} {
  set capacitance_unit [sta::unit_scale capacitance]
  set resistance_unit [sta::unit_scale resistance]
  set distance_unit [sta::unit_scale distance]
  foreach { corner factor } $::env(ECO_RC_FACTORS) {
    set scene [sta::find_scene $corner]
    if { ![info exists ::eco_platform_rc($corner)] } {
      set ::eco_platform_rc($corner) [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene] \
        [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]]
    }
    lassign $::eco_platform_rc($corner) signal_r signal_c clock_r clock_c
    set wire_c [expr { $factor * $::env(ECO_ESTIMATE_FACTOR) * $distance_unit / $capacitance_unit }]
    set wire_r [expr { $::env(ECO_ESTIMATE_FACTOR) * $distance_unit / $resistance_unit }]
    set_wire_rc -corner $corner -signal -resistance [expr { $wire_r * $signal_r }] \
      -capacitance [expr { $wire_c * $signal_c }]
    set_wire_rc -corner $corner -clock -resistance [expr { $wire_r * $clock_r }] \
      -capacitance [expr { $wire_c * $clock_c }]
    puts [format "Estimates at %s: signal wire %.4f ohm/um, %.4f fF/um" $corner \
      [expr { 1e-6 * [est::wire_signal_resistance $scene] }] \
      [expr { 1e9 * [est::wire_signal_capacitance $scene] }]]
  }
}

proc eco_report_corners { stage } {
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
proc eco_report_modes { odb stage { title "" } } {
  if { $title eq "" } {
    set title [string totitle $stage]
  }
  foreach sdc $::env(ECO_REPORT_SDCS) {
    set mode [file rootname [file tail $sdc]]
    set commands [list "source $::env(SCRIPTS_DIR)/load.tcl" \
      "source_env_var_if_exists PLATFORM_TCL" \
      "source $::env(SCRIPTS_DIR)/read_liberty.tcl" \
      "read_db $odb" \
      "read_sdc $sdc" \
      "set_propagated_clock \[all_clocks\]"]
    foreach corner $::env(CORNERS) {
      lappend commands "read_spef -corner $corner $::env(OBJECTS_DIR)/${::eco_prefix}_${stage}_$corner.spef"
    }
    lappend commands [list proc eco_report_corners [info args eco_report_corners] [info body eco_report_corners]] \
      [list eco_report_corners "$title, $mode"]
    eco_run_session timing_${stage}_$mode $commands
  }
}

# Master, location and orientation of every instance.
proc eco_cell_snapshot { block } {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_check_hold_area { block } {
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
    utl::error FLW 953 [format "Hold buffers take %.2f%% of cell area, limit %s%%." $hold_share \
      $::env(ECO_HOLD_AREA_LIMIT)]
  }
}

# Cells that the repair left alone are locked, so that only new and resized
# cells move. The locked cells around each cell that fails to place are freed
# in a growing window, and legalization is run again.
proc eco_legalize { block cells_before } {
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
      utl::error FLW 954 "Legalization failed: $message"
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
}

# Counts of added, resized and moved cells, and the list of those cells.
proc eco_count_changes { block cells_before } {
  set added 0
  set resized 0
  set moved 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } {
      incr added
      lappend changed $inst
      continue
    }
    lassign [dict get $cells_before $name] master location orient
    set change 0
    if { $master ne [[$inst getMaster] getName] } {
      incr resized
      set change 1
    }
    if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
      incr moved
      set change 1
    }
    if { $change } {
      lappend changed $inst
    }
  }
  return [list $added $resized $moved $changed]
}

# A net that diodes and new routes leave over its antenna ratio gets a
# buffer beside each gate pin that violates. The pin then sees only the short
# new net, and the long wire ends at the buffer's larger gate (ECO_ANTENNA_BUFFER,
# sg13g2_buf_8 with 0.725 um2 against 0.315 at a buf_4 input). On route-9's
# database a touch-up round left one such net after three rounds of diodes and
# routing: Metal3 at 271 times the gate area of a buf_4 input, limit 200. Only
# the split nets lose their wires.
proc eco_split_antenna_nets { antenna_report } {
  set block [ord::get_db_block]
  set report [open $antenna_report]
  set pin_name ""
  set pins {}
  foreach line [split [read $report] \n] {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> name] } {
      set pin_name $name
    } elseif { [string match *VIOLATED* $line] && $pin_name ne "" && $pin_name ni $pins } {
      lappend pins $pin_name
    }
  }
  close $report
  if { [llength $pins] == 0 } {
    utl::error FLW 961 "The antenna report $antenna_report names no violating pin."
  }

  set cells_before [eco_cell_snapshot $block]
  global_route -start_incremental
  set split_nets [dict create]
  foreach pin_name $pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
    set net [[$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] getNet]
    dict set split_nets [$net getName] $net
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_ANTENNA_BUFFER) -load_pins [list [sta::find_pin $pin_name]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name antenna_split
  }
  eco_legalize $block $cells_before
  lassign [eco_count_changes $block $cells_before] added resized moved changed_insts
  global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set split_nets [$net getName] $net
      }
    }
  }
  dict for { name net } $split_nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Antenna pins split off by a buffer: $pins ($added cells added, [dict size $split_nets] nets routed again)"
}

# Detailed routing of the nets without wires among the kept wires, antenna
# rounds with a ratio margin, one more route and round for a net that still
# fails, and the checks: no violation, no antenna net and no unrouted net.
proc eco_route { stage } {
  set block [ord::get_db_block]
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args

  set drc_report $::env(REPORTS_DIR)/${::eco_prefix}_${stage}_drc.rpt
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

  set rounds 0
  while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    file delete $drc_report
    detailed_route {*}$route_args
    incr rounds
  }
  set antenna_report $::env(REPORTS_DIR)/${::eco_prefix}_${stage}_antennas.log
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

  set antenna_nets [check_antennas -report_file $antenna_report]
  if { $antenna_nets > 0 } {
    eco_split_antenna_nets $antenna_report
    file delete $drc_report
    detailed_route {*}$route_args
    set antenna_nets [check_antennas -report_file $antenna_report]
  }
  if { ![file exists $drc_report] } {
    utl::error FLW 955 "The router wrote no violation report ($drc_report)."
  }
  set report [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  # A net between pad cells alone (a reserved pad and its bond pad, joined by
  # overlap as reserved_pads.tcl describes) has no wires by design.
  set unrouted {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set core 0
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isCore] } {
        set core 1
      }
    }
    if { $core || [llength [$net getBTerms]] > 0 } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] > 0 } {
    puts "Nets without wires: [lrange $unrouted 0 19]"
  }
  # design_is_routed is not asked, since it counts those pad nets as unrouted:
  # on route-7 it stopped the touch-up with no violation and no net left.
  if { $markers > 0 || $antenna_nets > 0 || [llength $unrouted] > 0 } {
    write_db $::env(RESULTS_DIR)/${::eco_prefix}_${stage}-failed.odb
    utl::error FLW 956 "The $stage route left $markers routing violations, $antenna_nets antenna nets\
      or [llength $unrouted] unrouted nets."
  }
}
