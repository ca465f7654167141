# Run with openroad -exit, one corner a session. ODB, SPEF, SDC, CORNER_LIBS
# (space separated), MINIMUM_STEP and CLOCK_LOW (ns, 0 to report only) come
# from the environment.
proc fail { message } {
  puts "GROUP OFFSETS FAIL: $message"
  exit 1
}

foreach name {ODB SPEF SDC CORNER_LIBS MINIMUM_STEP CLOCK_LOW} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach file [list $::env(ODB) $::env(SPEF) $::env(SDC) {*}$::env(CORNER_LIBS)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

# DESIGN
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# LEAF ARRIVALS
# Clock pins of the registers that take the rising edge of a group clock, at
# their late arrival. The few falling-edge registers are left out.
set means {}
foreach group {0 1 2} {
  set clock [get_clocks -quiet clk_group$group]
  if { [llength $clock] == 0 } {
    fail "no clock clk_group$group in $::env(SDC)"
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e3 } {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] < 100 } {
    fail "only [llength $arrivals] timed clock pins in group $group"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  lappend means $mean
  puts [format "group %d: %d clock pins, earliest %.3f, mean %.3f, latest %.3f ns" \
    $group [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]]
  set first($group) [lindex $sorted 0]
  set last($group) [lindex $sorted end]
}

# STEPS
# The offset of a group is taken between mean leaf arrivals. The gap between
# the latest leaf of one group and the earliest of the next is printed too.
set verdict PASS
foreach group {1 2} {
  set previous [expr { $group - 1 }]
  set step [expr { [lindex $means $group] - [lindex $means $previous] }]
  set gap [expr { $first($group) - $last($previous) }]
  puts [format "step %d to %d: %.3f ns between means, %.3f ns from latest to earliest leaf" $previous $group $step $gap]
  if { $step < $::env(MINIMUM_STEP) } {
    set verdict FAIL
  }
  lappend steps [format %.2f $step]
}

# MUX SWITCHING
# The tester holds clk low for CLOCK_LOW before scan_en changes. The last pulse
# of a delayed group must have left its mux by then, or the mux cuts it. The
# scan_en path to the mux select is not counted, which only adds margin. The
# fall is taken from the edge of the waveform, so the board driver counts in.
set port_fall [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 1]]
foreach group {1 2} {
  set pin [get_pins -quiet u_clock_reset.u_group_mux$group.u_cell/A1]
  if { [llength $pin] != 1 } {
    fail "no delayed input on the mux of group $group"
  }
  set fall [get_property $pin arrival_max_fall]
  if { ![string is double -strict $port_fall] || ![string is double -strict $fall] || abs($fall) > 1e3 } {
    fail "no falling clock arrival at the mux of group $group"
  }
  set after [expr { $fall - $port_fall }]
  set margin [expr { $::env(CLOCK_LOW) - $after }]
  puts [format "mux %d: delayed clock falls %.3f ns after clk at the pin" $group $after]
  if { $::env(CLOCK_LOW) > 0 && $margin <= 0 } {
    set verdict FAIL
  }
  lappend margins [format %.2f $margin]
}

set summary "steps [join $steps { and }] ns, at least $::env(MINIMUM_STEP) ns"
if { $::env(CLOCK_LOW) > 0 } {
  append summary "; mux margins [join $margins { and }] ns with clk low $::env(CLOCK_LOW) ns before scan_en changes"
}
puts "GROUP OFFSETS $verdict: $summary"
if { $verdict ne "PASS" } {
  exit 1
}
