# The kit's cells carry their own well ties, so no tap cells are placed. This
# step removes the rows under the macros and their halos.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# KEEP-OUT ROWS
# cut_rows ignores placement blockages. Rows that reach into the keep-out (the
# hard blockage in the core's north-east corner), or touch it from below, are
# cut back to its west edge, so that no Metal1 rail enters it.
set block [ord::get_db_block]
set core [ord::get_db_core]
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  if { [$blockage isSoft] || [$keepout xMax] != [$core xMax] || [$keepout yMax] != [$core yMax] } {
    continue
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]
      || [$box yMax] < [$keepout yMin] || [$box yMin] >= [$keepout yMax] } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set sites [expr { ([$keepout xMin] - [$box xMin]) / [$site getWidth] }]
    odb::dbRow_destroy $row
    if { $sites > 0 } {
      odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL \
        $sites [$site getWidth]
    }
  }
}
