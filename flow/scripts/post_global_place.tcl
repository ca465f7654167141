# REGIONS
# The regions steer global placement only. Legalization, the tree and every
# repair add buffers that belong to no region, and legalizing around the
# region then ran for over 15 minutes, so the regions are dropped once the
# cells have their places.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# TEST CLOCK MUXES
# The ADC and SPI test muxes go to the middle of their own registers. In func
# their domain clocks then come from the pads to the registers without a
# detour through the core's centre, and in the test modes the group clock
# reaches them as a branch of its tree.
foreach domain {adc spi} {
  set mux [$block findInst u_clock_reset.u_${domain}_clock_mux.u_cell]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  $mux setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  puts [format "Test clock mux %s at x %.1f um, y %.1f um, %d loads" $domain \
    [ord::dbu_to_microns [expr { $sum_x / $count }]] [ord::dbu_to_microns [expr { $sum_y / $count }]] $count]
}

source [file join [file dirname [info script]] scan_stitch.tcl]
