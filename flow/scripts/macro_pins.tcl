# The touch-up leaves macro pins alone, so a clock buffer that drives the A_CLK
# pins of two banks across the core can leave the far pin over the macro's
# 0.38 ns slew limit at fast. Each SRAM input over its limit gets a buffer
# beside it that drives it alone. The later clock edge at that bank costs its
# read paths the buffer's delay and gives it to the paths into the bank.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_COMMON_TCL)
set ::eco_prefix 5_5
load_design $::env(MACRO_PINS_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

# VIOLATING MACRO PINS
eco_extract $::env(RESULTS_DIR)/$::env(MACRO_PINS_INPUT) before
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_5_before_$corner.spef
}
eco_report_corners "Macro pins before, func"
sta::with_output_to_variable violations { report_check_types -max_slew -violators }
set pins {}
foreach line [split $violations \n] {
  if { ![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
  if { $inst eq "NULL" || ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm [string range $pin_name [expr { $split + 1 }] end]]
  if { [$iterm isInputSignal] && $pin_name ni $pins } {
    lappend pins $pin_name
  }
}
puts "Macro input pins over their slew limit: [llength $pins] $pins"

# BUFFERS
if { [llength $pins] > 0 } {
  remove_fillers
  set cells_before [eco_cell_snapshot $block]
  global_route -start_incremental
  foreach pin_name $pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
    set iterm [$inst findITerm [string range $pin_name [expr { $split + 1 }] end]]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [expr { [ord::dbu_to_microns [$box yMin]] - $::env(MACRO_PIN_BUFFER_OFFSET) }]
    if { [lindex [$inst getOrient] 0] eq "MX" } {
      set y [expr { [ord::dbu_to_microns [$box yMax]] + $::env(MACRO_PIN_BUFFER_OFFSET) }]
    }
    insert_buffer -buffer_cell $::env(MACRO_PIN_BUFFER) -load_pins [list [sta::find_pin $pin_name]] \
      -location [list $x $y] -buffer_name macro_pin
  }
  eco_legalize $block $cells_before
  lassign [eco_count_changes $block $cells_before] added resized moved changed_insts
  global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
  set changed_nets [dict create]
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for { name net } $changed_nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Macro pin buffers: $added added, $moved moved, [dict size $changed_nets] nets routed again"
  eco_route macro_pins
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

set odb $::env(RESULTS_DIR)/5_5_macro_pins.odb
write_db $odb
eco_extract $odb after
eco_report_modes $odb after "Macro pins after"
