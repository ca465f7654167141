set block [ord::get_db_block]
set tech [ord::get_db_tech]

# DELAY LINES
# The floorplan step strips ABC's buffers after this script, and remove_buffers
# takes the delay cells of the shift group delay lines for buffers as well.
# ABC never maps to them, so each one comes from the RTL and is kept.
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_dlygate*" *]

# PAD RING SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) }]

# PAD LOOKUP
# A signal pad is the pad cell on its port's net. Supply and reserved pads have
# no port, so they are handed out by master, first those whose names carry the
# side (u_pad_vdd_w0 on the west), then the rest in name order.
set ::spare_pads [dict create]
foreach {kind master} {
  vdd sg13g2_IOPadVdd
  vss sg13g2_IOPadVss
  iovdd sg13g2_IOPadIOVdd
  iovss sg13g2_IOPadIOVss
  reserved sg13g2_IOPadAnalog
} {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  dict set ::spare_pads $kind [lsort -dictionary $names]
}

proc bus { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc pad_instances { side items } {
  set block [ord::get_db_block]
  set names {}
  foreach item $items {
    if { [dict exists $::spare_pads $item] } {
      set remaining [dict get $::spare_pads $item]
      if { [llength $remaining] == 0 } {
        error "the netlist has too few $item pads for the ring"
      }
      set index [lsearch -glob $remaining "*_[string index $side 0]\[0-9\]*"]
      if { $index < 0 } {
        set index 0
      }
      lappend names [lindex $remaining $index]
      dict set ::spare_pads $item [lreplace $remaining $index $index]
      continue
    }
    set port [$block findBTerm $item]
    if { $port eq "NULL" } {
      error "port $item is not in the netlist"
    }
    set pads {}
    foreach iterm [[$port getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isPad] } {
        lappend pads [[$iterm getInst] getName]
      }
    }
    if { [llength $pads] != 1 } {
      error "port $item reaches [llength $pads] pads"
    }
    lappend names [lindex $pads 0]
  }
  return $names
}

# PADS BY SIDE
# West and east run south to north, north and south run west to east. Each
# bus stays together, adc_clk takes the south-west end, and the reserved pads
# sit at the ends beside the keep-out. On the north and east sides the core
# supply pair stays in the half away from the keep-out.
set west [pad_instances west [concat \
  adc_clk [bus adc_d0 7] vdd vss [bus adc_d1 7] vdd vss iovdd iovss]]
set south [pad_instances south [concat \
  [bus adc_d2 7] vdd vss clk [bus adc_d3 7] vdd vss iovdd iovss]]
set east [pad_instances east [concat \
  rst_n sweep_lock sweep_step sweep_dir irq vdd vss \
  spi_sclk spi_cs_n spi_mosi spi_miso iovdd iovss reserved reserved]]
set north [pad_instances north [concat \
  test_mode scan_en vdd vss [bus scan_out 6] iovdd iovss reserved reserved]]

dict for {kind remaining} $::spare_pads {
  if { [llength $remaining] > 0 } {
    error "$kind pads without a place in the ring: $remaining"
  }
}

# place_pads centres a pad on a cover cell of its net, as it would on a bump,
# so the bond pads leave their nets until the pads are placed.
set bond_nets [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(IO_BONDPAD_NAME) } {
    set bond_pin [lindex [$inst getITerms] 0]
    dict set bond_nets [$inst getName] [$bond_pin getNet]
    if { [$bond_pin getNet] ne "NULL" } {
      $bond_pin disconnect
    }
  }
}

place_pads -row IO_WEST {*}$west
place_pads -row IO_SOUTH {*}$south
place_pads -row IO_EAST {*}$east
place_pads -row IO_NORTH {*}$north
place_corners sg13g2_Corner

# Supply pads break the kit's rules where they abut another pad, so every pair
# of neighbours must keep a gap for a filler.
foreach side [list $west $south $east $north] {
  set previous {}
  foreach name $side {
    set box [[$block findInst $name] getBBox]
    set current [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $previous ne {} } {
      lassign $previous x0 y0 x1 y1
      if { [$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0 } {
        error "pad $name abuts its neighbour"
      }
    }
    set previous $current
  }
}

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# BOND PADS
# Each bond pad overlaps the 3 um pin strip at its pad's outer edge. Butted
# against the pad, the strip's metal left dfpad for only 3 um, short of the
# 7 um exit length that the kit recommends (Pad.fR).
# Every pad wrapper holds its bond pad (u_bond beside u_cell), so place_bondpad
# is not used, since it creates new ones. Each bond pad is placed and joined as
# that command would do it, with the offset taken in the pad's own frame, and
# its net gets a port pin over it on the top layer.
set bond_x [ord::microns_to_dbu 5.0]
set bond_y [ord::microns_to_dbu [expr { 3.0 - $::env(IO_BONDPAD_SIZE) }]]
set top_layer [$tech findRoutingLayer [$tech getRoutingLayerCount]]
foreach name [concat $west $south $east $north] {
  set pad [$block findInst $name]
  set bond [$block findInst [regsub {u_cell$} $name u_bond]]
  if { $bond eq "NULL" || [[$bond getMaster] getName] ne $::env(IO_BONDPAD_NAME) } {
    error "pad $name has no bond pad beside it in the netlist"
  }
  set origin [odb::new_Point $bond_x $bond_y]
  [$pad getTransform] apply $origin
  $bond setOrient [$pad getOrient]
  $bond setOrigin [$origin getX] [$origin getY]
  $bond setPlacementStatus FIRM

  set box [$bond getBBox]
  set nets {}
  foreach iterm [$pad getITerms] {
    set pin [$iterm getBBox]
    if { [$iterm getNet] ne "NULL" && [$pin xMin] < [$box xMax] && [$pin xMax] > [$box xMin]
         && [$pin yMin] < [$box yMax] && [$pin yMax] > [$box yMin] } {
      lappend nets [$iterm getNet]
    }
  }
  if { [llength $nets] > 1 } {
    error "the bond pad of $name overlaps pad pins on [llength $nets] nets"
  }
  set net [expr { [llength $nets] == 1 ? [lindex $nets 0] : "NULL" }]
  set netlist_net [dict get $bond_nets [$bond getName]]
  if { $netlist_net ne "NULL" && $netlist_net ne $net } {
    error "the bond pad of $name is on [$netlist_net getName] in the netlist, not on its pad pin's net"
  }
  # A reserved pad has no net on its pad pin until routing.
  if { $net eq "NULL" } {
    continue
  }
  [lindex [$bond getITerms] 0] connect $net

  set port [$net get1stBTerm]
  if { $port eq "NULL" } {
    set port [odb::dbBTerm_create $net [$net getName]]
  }
  set port_pin [odb::dbBPin_create $port]
  odb::dbBox_create $port_pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $port_pin setPlacementStatus FIRM
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  foreach bterm [$net getBTerms] {
    $bterm setSpecial
    $bterm setSigType [$net getSigType]
  }
}
foreach name [dict keys $bond_nets] {
  if { ![[$block findInst $name] isPlaced] } {
    error "bond pad $name belongs to no pad in the ring"
  }
}
remove_io_rows

# CORE GRID UNITS
set core [ord::get_db_core]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc micron { dbu } {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# KEEP-OUT
# A square at the north-east core corner, a fifth of the core width on a side.
# No cells and no Metal1 to Metal5, so its west and south edges sit on the
# site and row grid.
set keepout_side [expr { round($::env(KEEPOUT_FRACTION) * ($core_x1 - $core_x0)) }]
set keepout_x0 [expr { $core_x0 + ($core_x1 - $keepout_side - $core_x0) / $site_width * $site_width }]
set keepout_y0 [expr { $core_y0 + ($core_y1 - $keepout_side - $core_y0) / $row_height * $row_height }]
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $core_x1 $core_y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x0 $keepout_y0 $core_x1 $core_y1
}

# SRAMS
# The terms macros belong to hh_error_terms and the trace macros to hh_trace,
# each in bank order.
set terms {}
set traces {}
set table {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [string match *error_terms* $name] } {
    lappend terms $name
  } elseif { $master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [string match *trace* $name] } {
    lappend traces $name
  } elseif { $master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" } {
    lappend table $name
  }
}
set terms [lsort -dictionary $terms]
set traces [lsort -dictionary $traces]
if { [llength $terms] != 6 || [llength $traces] != 2 || [llength $table] != 1 } {
  error "expected 6 terms, 2 trace and 1 point table SRAMs,\
    found [llength $terms], [llength $traces] and [llength $table]"
}

# MACRO ROWS
# The pins lie on the bottom edge (Metal2). R0 faces them down and MX up, so
# each channel has pins on both sides. Row 1 sits under the core's top row
# edge, and the east macros end short of the keep-out. The SRAM LEF
# already obstructs Metal1 to Metal4 over the whole macro, apart from a 0.52 um
# Metal2 strip along the pin edge, so no routing blockage is added over them.
set sram [[$block findInst [lindex $terms 0]] getMaster]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]
# The centre gap carries about 180 nets between the channels past rows 2 and
# 3 (term write data, addresses and enables). At 100 um its Metal2 and Metal4
# tracks overflowed, so it is 200 um wide, taken from the west strip, which
# holds only the channel 0 and 1 capture.
set pair_gap [ord::microns_to_dbu 200]
# The east strip holds the correction engine, about 0.46 mm2 of cells. Below
# the keep-out alone it reached a placed density of 0.64, where detailed
# routing stalled on Metal2 shorts at the cells' pins. The east macros
# therefore end 130 um short of the keep-out, which widens the strip to
# 627 um and leaves the west strip 89 um for the channel 0 and 1 capture.
set east_gap [ord::microns_to_dbu 130]
set channel1 [ord::microns_to_dbu 300]
set back_gap [ord::microns_to_dbu 30]
set channel2 [ord::microns_to_dbu 250]

proc row_below { y } {
  upvar core_y0 core_y0 row_height row_height
  return [expr { $core_y0 + ($y - $core_y0) / $row_height * $row_height }]
}
proc site_left { x } {
  upvar core_x0 core_x0 site_width site_width
  return [expr { $core_x0 + ($x - $core_x0) / $site_width * $site_width }]
}

set rows_top [row_below $core_y1]
set row1_y [row_below [expr { $rows_top - $sram_height }]]
set row2_y [row_below [expr { $row1_y - $channel1 - $sram_height }]]
set row3_y [row_below [expr { $row2_y - $back_gap - $sram_height }]]
set row4_y [row_below [expr { $row3_y - $channel2 - $sram_height }]]
set east_x [site_left [expr { $keepout_x0 - $east_gap - $sram_width }]]
set west_x [site_left [expr { $east_x - $pair_gap - $sram_width }]]

set rows [list \
  [lrange $terms 0 1] $row1_y R0 \
  [lrange $terms 2 3] $row2_y MX \
  [lrange $terms 4 5] $row3_y R0 \
  $traces $row4_y MX]
# The locations are kept exactly, because snapping the pins to the track grid
# moves the east macros into the keep-out and the point table out of the core.
foreach {pair y orientation} $rows {
  place_macro -macro_name [lindex $pair 0] -orientation $orientation -exact \
    -location [list [micron $west_x] [micron $y]]
  place_macro -macro_name [lindex $pair 1] -orientation $orientation -exact \
    -location [list [micron $east_x] [micron $y]]
}

# The point table sits in the south-east corner with its pins up.
set table_master [[$block findInst [lindex $table 0]] getMaster]
set table_x [site_left [expr { $core_x1 - [$table_master getWidth] }]]
place_macro -macro_name [lindex $table 0] -orientation MX -exact \
  -location [list [micron $table_x] [micron $core_y0]]

foreach name [concat $terms $traces $table] {
  [$block findInst $name] setPlacementStatus FIRM
}

# FIT
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
set west_strip [expr { $west_x - $core_x0 }]
set south_region [expr { $row4_y - $core_y0 }]
set table_top [expr { $core_y0 + [$table_master getHeight] }]
puts "Floorplan: core [micron [expr { $core_x1 - $core_x0 }]] um square,\
  keep-out [micron [expr { $core_x1 - $keepout_x0 }]] um"
puts "Floorplan: west strip [micron $west_strip] um, east strip\
  [micron [expr { $core_x1 - $east_x - $sram_width }]] um, south region [micron $south_region] um"
puts "Floorplan: channel 1 [micron [expr { $row1_y - $row2_y - $sram_height }]] um,\
  channel 2 [micron [expr { $row3_y - $row4_y - $sram_height }]] um"
foreach name [concat $terms $traces $table] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "Floorplan: %-48s %-3s x %8s y %8s" $name [$inst getOrient] \
    [micron [$box xMin]] [micron [$box yMin]]]
}
if { $west_strip < 2 * $halo || $row4_y - $table_top < 2 * $halo } {
  error "the SRAM rows do not fit the core: west strip [micron $west_strip] um,\
    [micron [expr { $row4_y - $table_top }]] um between the point table and row 4"
}
