source [file join [file dirname [info script]] global_route.tcl]

# The incremental routes after timing repair left one gcell of horizontal
# overflow at an SRAM pin edge with Metal3 at 0.5.
set_global_routing_layer_adjustment Metal3 0.4

# The maze router stops with a heap underflow (GRT-0183) on clock nets that
# carry the tree builder's non-default rule, so the rule is taken off.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}
