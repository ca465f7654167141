source [file join [file dirname [info script]] global_route.tcl]

# The incremental routes after timing repair left one gcell of horizontal
# overflow at an SRAM pin edge with Metal3 at 0.5, and the mouth of the centre
# gap in channel 2 overflowed on Metal3 and Metal5 with 0.4 and 0.15. Both
# horizontal layers give the router more of their tracks.
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal5 0.05

# About 180 nets (the term write data, addresses and enables of rows 1 and 2)
# cross rows 2 and 3 in the 100 um centre gap, where Metal2 at 0.65 left 72
# tracks and was full, so three nets were sent round through the pad ring.
# Metal2 keeps half of its tracks for routing.
set_global_routing_layer_adjustment Metal2 0.5

# The maze router stops with a heap underflow (GRT-0183) on clock nets that
# carry the tree builder's non-default rule, so the rule is taken off.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}
