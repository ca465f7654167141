set block [ord::get_db_block]

# UNITS BY REGISTER NAME
# Synthesis flattens the design, so only the registers keep their unit in the
# name of the net on Q. A gate belongs to a unit when every register and
# clock gate that it feeds belongs to it.
set ::region_units {correct u_core.u_correct.* measure u_core.u_measure.* measure u_core.u_fifo* measure u_core.u_capture*}

proc register_unit { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {Q GCLK} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return free
    }
    foreach {unit pattern} $::region_units {
      if { [string match $pattern [$net getName]] } {
        return $unit
      }
    }
    return other
  }
  return free
}

proc is_register { master } {
  return [regexp {^sg13g2_(s?df|s?dl|s?lgcp)} [$master getName]]
}

proc sink_units { inst } {
  set key [$inst getId]
  if { [info exists ::sink_units($key)] } {
    return $::sink_units($key)
  }
  set ::sink_units($key) {}
  set units {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      set other [$sink getInst]
      set master [$other getMaster]
      if { [$master isBlock] || [$master isPad] } {
        lappend units other
      } elseif { [is_register $master] } {
        lappend units [register_unit $other]
      } else {
        lappend units {*}[sink_units $other]
      }
    }
  }
  set ::sink_units($key) [lsort -unique $units]
  return $::sink_units($key)
}

array unset ::sink_units
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isPad] || [$master isCover] || [$inst isFixed] } {
    continue
  }
  if { [is_register $master] } {
    set unit [register_unit $inst]
  } else {
    set units [lsearch -all -inline -not [sink_units $inst] free]
    set unit [expr { [llength $units] == 1 ? [lindex $units 0] : "other" }]
  }
  dict lappend members $unit $inst
}

# CORRECTION ENGINE
# The engine takes the terms from both channels and writes the trace into
# channel 2, all of which run east-west into the strip below the keep-out. It
# fills that strip from the point table's halo up to the keep-out.
set halo [ord::microns_to_dbu $::env(REGION_HALO)]
set core [ord::get_db_core]
set strip_x0 [$core xMin]
set strip_y0 [$core yMin]
set strip_y1 [$core yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$master getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" } {
    set strip_x0 [expr { max($strip_x0, [$box xMax] + $halo) }]
  } else {
    set strip_y0 [expr { max($strip_y0, [$box yMax] + $halo) }]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax] } {
    set strip_y1 [expr { min($strip_y1, [$box yMin]) }]
  }
}

proc fence { name instances x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set area 0
  foreach inst $instances {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
  }
  set box_area [expr { double($x1 - $x0) * ($y1 - $y0) }]
  puts [format "Region %s: %d cells, %.0f um2 in %.0f x %.0f um, density %.2f" $name \
    [llength $instances] [expr { $area / 1e6 }] [ord::dbu_to_microns [expr { $x1 - $x0 }]] \
    [ord::dbu_to_microns [expr { $y1 - $y0 }]] [expr { $area / $box_area }]]
}

fence correction [dict get $members correct] $strip_x0 $strip_y0 [$core xMax] $strip_y1

# MEASUREMENT
# ADC capture, the sample FIFOs, lanes, NCO, window and settling controller
# stay below the trace row, between the ADC pads and the east strip. Left free, the settling
# controller's state registers followed the register file into channel 2, and
# each of their paths to its counters crossed row 4 round the trace macros.
# Global placement keeps every other cell out of a region, so capture and the
# FIFOs must be members too.
set south_y1 [$core yMax]
foreach inst [$block getInsts] {
  if { [string match *u_trace.* [$inst getName]] && [[$inst getMaster] isBlock] } {
    set south_y1 [expr { min($south_y1, [[$inst getBBox] yMin] - $halo) }]
  }
}
fence measure [dict get $members measure] [$core xMin] [$core yMin] [expr { $strip_x0 - $halo }] $south_y1

# CLOCK CLUSTER
# The group muxes and both delay lines sit together in
# channel 2 on the centre gap, the point of the core nearest its centre that
# the clk pad reaches without crossing a macro. Each delay line ends beside
# the mux that it feeds. The cells are fixed before global placement, so that
# no mux is pulled towards its group's registers. The second line runs back
# from east to west, so that it starts where the first one ends.
set traces {}
set upper_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist" } {
    continue
  }
  if { [string match *trace* [$inst getName]] } {
    lappend traces [$inst getBBox]
  } else {
    lappend upper_macros [$inst getBBox]
  }
}
set traces [lsort -command { apply {{a b} { expr { [$a xMin] - [$b xMin] }}} } $traces]
set gap_x [expr { ([[lindex $traces 0] xMax] + [[lindex $traces 1] xMin]) / 2 }]
set channel_y0 [[lindex $traces 0] yMax]
set channel_y1 [$core yMax]
foreach box $upper_macros {
  set channel_y1 [expr { min($channel_y1, [$box yMin]) }]
}
set cluster_y [expr { ($channel_y0 + $channel_y1) / 2 }]

proc row_at { y offset } {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  set index [lsearch -integer -sorted -bisect -index 0 $rows $y]
  return [lindex $rows [expr { $index + $offset }] 1]
}

proc place_in_row { names row center_x } {
  set block [ord::get_db_block]
  set width 0
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "clock cluster cell $name is not in the netlist"
    }
    incr width [[$inst getMaster] getWidth]
  }
  set site_width [[$row getSite] getWidth]
  set box [$row getBBox]
  set x [expr { [$box xMin] + ($center_x - $width / 2 - [$box xMin]) / $site_width * $site_width }]
  foreach name $names {
    set inst [$block findInst $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

# The database keeps the escaped brackets of generate blocks in its names.
proc delay_line { line } {
  set names [list u_clock_reset.u_delay$line.u_gate]
  for { set stage 0 } { $stage < 14 } { incr stage } {
    lappend names "u_clock_reset.u_delay$line.gen_stage\\\[$stage\\\].u_cell"
  }
  return $names
}

set mux_row [row_at $cluster_y 0]
place_in_row {u_clock_reset.u_group_mux0.u_cell} $mux_row $gap_x
place_in_row [concat [delay_line 1] u_clock_reset.u_group_mux1.u_cell] [row_at $cluster_y -1] $gap_x
place_in_row [lreverse [concat [delay_line 2] u_clock_reset.u_group_mux2.u_cell]] [row_at $cluster_y 1] $gap_x
puts [format "Clock cluster: x %.1f um, y %.1f um" [ord::dbu_to_microns $gap_x] \
  [ord::dbu_to_microns [[$mux_row getBBox] yMin]]]
