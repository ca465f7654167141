# DESIGN
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
set scene [sta::cmd_scene]

# POWER PER WINDOW
# The pads' power is the last group of the six (total, sequential,
# combinational, clock, macro, pad) and is left out, so each figure is the
# core's own.
set list [open $::env(IR_WINDOW_LIST)]
set windows [split [string trim [read $list]] "\n"]
close $list
foreach window $windows {
  read_vcd -scope $::env(IR_SCOPE) $window
  set groups [sta::design_power $scene]
  if { [llength $groups] != 24 } {
    error "design_power gave [llength $groups] figures, 24 expected"
  }
  set power [expr { [lindex $groups 3] - [lindex $groups 23] }]
  puts [format "Window %s: %.3f mW" [file tail $window] [expr { 1e3 * $power }]]
}
