# The repair stage (route_eco.tcl) repairs on the first detailed route's
# extraction and then routes every net again, which moves the result. This
# stage repairs again on the extraction of the final wires, removes the wires
# of only the nets that it changes and routes them among the kept wires, then
# fills and extracts. Ahead of the repair it buffers the routed nets over the
# slew or capacitance limit and moves the SPI tree's inverters up their
# branch. Each later round does the same on the extraction of the round
# before, because a net that the first round changes can come back on a detour: on
# route-7's database one round left an a221oi_1 with 118 fF of new wire and
# func setup at -0.093 ns, and on route-9's two rounds left -0.311 ns and a
# buf_1 at 315 fF. Rounds go on until the extraction meets setup and hold and
# has no long net. The last round's database becomes 5_4_touchup.odb, and
# every mode is timed on it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_COMMON_TCL)
file delete $::env(RESULTS_DIR)/5_4_touchup.odb
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The incremental global route starts before each repair, the changed nets
# are estimated from placement, and every other net keeps its extracted
# parasitics.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# One round on the parasitics of the given extraction. It returns the
# database that it writes, or "" when setup is met and no routed net is over
# the slew or capacitance limit.
proc touchup_round { round spef_prefix } {
  set block [ord::get_db_block]

  # The fill cells go, so that legalization finds room; they are placed
  # again at the end.
  remove_fillers
  foreach corner $::env(CORNERS) {
    set spef ${spef_prefix}_$corner.spef
    if { ![file exists $spef] } {
      utl::error FLW 950 "No extraction for corner $corner ($spef)."
    }
    read_spef -corner $corner $spef
  }
  eco_report_corners "Touch-up round $round before, func"

  # LONG ROUTED NETS
  # A net that detours once routed can break the slew or capacitance limit
  # while its placement estimate does not, so the repair below cannot see it
  # (route-7: an o21ai_1 with 204 fF of wire, 3.05 ns at slow). Each such net
  # of the extraction gets a buffer halfway from its driver to its loads. Pad
  # pins face the board and are left out.
  sta::with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
  set long_nets [dict create]
  foreach line [split $violations \n] {
    if { ![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin_name [string map {\\ {}} $pin_name]
    set split [string last / $pin_name]
    if { $split < 0 } {
      continue
    }
    set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
    if { $inst eq "NULL" } {
      utl::error FLW 957 "Pin $pin_name of the slew and capacitance report is not in the database."
    }
    set master [$inst getMaster]
    if { [$master isPad] || [$master isBlock] } {
      continue
    }
    set net [[$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set long_nets [$net getName] $net
    }
  }

  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  if { $round > 1 && $setup >= 0 && $hold >= 0 && [dict size $long_nets] == 0 } {
    puts "Touch-up round $round: setup and hold met and no long routed net, nothing to do"
    return ""
  }
  if { $round > $::env(TOUCHUP_ROUNDS) } {
    utl::warn FLW 960 [format "After %d touch-up rounds: setup %.3f ns, hold %.3f ns, %d routed nets over the\
      slew or capacitance limit." $::env(TOUCHUP_ROUNDS) [expr { 1e9 * $setup }] [expr { 1e9 * $hold }] \
      [dict size $long_nets]]
    return ""
  }

  set cells_before [eco_cell_snapshot $block]
  global_route -start_incremental

  set long_buffers 0
  dict for { name net } $long_nets {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if { [llength $loads] == 0 } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x [ord::dbu_to_microns [expr { ($driver_x + $sum_x / [llength $loads]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ($driver_y + $sum_y / [llength $loads]) / 2 }]]
    insert_buffer -buffer_cell $::env(TOUCHUP_LONG_NET_BUFFER) -load_pins $loads -location [list $x $y] \
      -buffer_name touchup_long
    incr long_buffers
  }
  puts "Touch-up long routed nets: [dict size $long_nets] over the slew or capacitance limit, $long_buffers buffered"

  # NEGATIVE-EDGE SPI REGISTER
  # The SPI output register takes the falling edge through an inverter at a
  # leaf of the SPI register tree. In shift, where that tree hangs below group
  # 2's clock, it came out 0.64 ns after the mean of the group's port
  # registers (route-7, limit 0.6 ns). Each inverter below the SPI clock mux
  # is fed instead from the output of the first buffer of its branch, which
  # skips the tree's lower levels.
  set spi_mux [$block findInst u_clock_reset.u_spi_clock_mux.u_cell]
  set branches {}
  foreach iterm [[[$spi_mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set top [[$inst findITerm X] getNet]
      lappend branches [list $top $top]
    }
  }
  if { [llength $branches] == 0 } {
    utl::error FLW 958 "The SPI clock mux drives no buffer."
  }
  set rewired_nets [dict create]
  while { [llength $branches] > 0 } {
    set branches [lassign $branches branch]
    lassign $branch top tree_net
    foreach iterm [$tree_net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        lappend branches [list $top [[$inst findITerm X] getNet]]
      } elseif { [string match sg13g2_inv_* $master] && $tree_net ne $top } {
        dict set rewired_nets [$tree_net getName] $tree_net
        dict set rewired_nets [$top getName] $top
        $iterm disconnect
        $iterm connect $top
        puts "Touch-up: inverter [$inst getName] moved from [$tree_net getName] to [$top getName]"
      }
    }
  }
  puts "Touch-up SPI tree: [dict size $rewired_nets] clock nets rewired"

  est::set_parasitics_src placement
  eco_scale_estimates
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
  eco_report_corners "Touch-up round $round estimate, func"
  eco_check_hold_area $block

  eco_legalize $block $cells_before
  lassign [eco_count_changes $block $cells_before] added resized moved changed_insts
  puts "Touch-up round $round cells: $added added, $resized resized, $moved moved"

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
  set changed_nets [dict merge $changed_nets $rewired_nets]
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
  puts "Touch-up round $round nets routed again: [dict size $changed_nets]"

  eco_route touchup
  set diodes [expr { [llength [$block getInsts]] - [dict size $cells_before] - $added }]

  # The reserved pads' nets from the repair stage's fill step are kept.
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set odb $::env(RESULTS_DIR)/5_4_touchup_$round.odb
  write_db $odb

  eco_extract $odb touchup_$round
  puts "Touch-up round $round cells: $added added, $resized resized, $moved moved, $diodes antenna diodes"
  return $odb
}

# ROUNDS
# Rounds go on while the last extraction misses setup or hold or has a routed
# net over its limit, up to TOUCHUP_ROUNDS. The round after the last only
# reports. A failure in a later round keeps the database of the round before,
# and the log says so.
set final [touchup_round 1 $::env(OBJECTS_DIR)/5_3_eco_after]
set final_stage touchup_1
for { set round 2 } { $round <= $::env(TOUCHUP_ROUNDS) + 1 } { incr round } {
  if { [catch { touchup_round $round $::env(OBJECTS_DIR)/5_4_$final_stage } next] } {
    utl::warn FLW 959 "Touch-up round $round failed, the database of $final_stage is kept: $next"
    break
  }
  if { $next eq "" } {
    break
  }
  set final $next
  set final_stage touchup_$round
}
file copy -force $final $::env(RESULTS_DIR)/5_4_touchup.odb
puts "Touch-up result: [file tail $final]"
eco_report_modes $final $final_stage
