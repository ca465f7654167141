# PAD STRAPS
# pdngen's -connect_to_pads lands on the pad ring's rails at every pad except
# the supply pads themselves, and not at all on the north and south sides. So
# each of the twelve core supply pads gets its own strap to the core ring.
#
# Depths are measured from the pad's core-facing edge (kit LEF): the vss rail is
# TopMetal1 at 2 to 20 um, and sg13g2_IOPadVdd has a TopMetal2 vdd port at 23.5
# to 38.5 um, 7.5 um in from either end. VDD is the outer ring, so a VDD strap
# stays on TopMetal2 and a VSS strap takes the other layer from the ring bar it
# lands on.

proc ring_bar { net side } {
  set core [[ord::get_db_block] getCoreArea]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] ne "RING" } {
        continue
      }
      set upright [expr { [$box getDY] > [$box getDX] }]
      if { ($side eq "west" && $upright && [$box xMax] <= [$core xMin])
        || ($side eq "east" && $upright && [$box xMin] >= [$core xMax])
        || ($side eq "south" && !$upright && [$box yMax] <= [$core yMin])
        || ($side eq "north" && !$upright && [$box yMin] >= [$core yMax]) } {
        return $box
      }
    }
  }
  error "no [$net getName] ring bar on the $side side"
}

proc via_array { swire x0 y0 x1 y1 } {
  set via [[ord::get_db_tech] findVia TopVia2EWNS]
  set pitch [ord::microns_to_dbu 1.96]
  set margin [ord::microns_to_dbu 1.0]
  for { set x [expr { $x0 + $margin }] } { $x <= $x1 - $margin } { incr x $pitch } {
    for { set y [expr { $y0 + $margin }] } { $y <= $y1 - $margin } { incr y $pitch } {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}

proc connect_supply_pad { inst net_name } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set net [$block findNet $net_name]
  set other [$block findNet [expr { $net_name eq "VDD" ? "VSS" : "VDD" }]]
  set pad [$inst getBBox]

  # Across runs from the pad towards the core, along runs beside the pad row.
  if { [$pad xMax] <= [$core xMin] } {
    set side west
  } elseif { [$pad xMin] >= [$core xMax] } {
    set side east
  } elseif { [$pad yMax] <= [$core yMin] } {
    set side south
  } else {
    set side north
  }
  switch $side {
    west { set edge [$pad xMax]; set inward 1 }
    east { set edge [$pad xMin]; set inward -1 }
    south { set edge [$pad yMax]; set inward 1 }
    north { set edge [$pad yMin]; set inward -1 }
  }
  set across_axis [expr { $side in {west east} ? "x" : "y" }]
  if { $across_axis eq "x" } {
    set along0 [expr { [$pad yMin] + [ord::microns_to_dbu 7.5] }]
    set along1 [expr { [$pad yMax] - [ord::microns_to_dbu 7.5] }]
  } else {
    set along0 [expr { [$pad xMin] + [ord::microns_to_dbu 7.5] }]
    set along1 [expr { [$pad xMax] - [ord::microns_to_dbu 7.5] }]
  }

  set bar [ring_bar $net $side]
  set other_bar [ring_bar $other $side]
  if { $across_axis eq "x" } {
    set bar_near [expr { $inward > 0 ? [$bar xMin] : [$bar xMax] }]
    set bar_far [expr { $inward > 0 ? [$bar xMax] : [$bar xMin] }]
    set other_near [expr { $inward > 0 ? [$other_bar xMin] : [$other_bar xMax] }]
  } else {
    set bar_near [expr { $inward > 0 ? [$bar yMin] : [$bar yMax] }]
    set bar_far [expr { $inward > 0 ? [$bar yMax] : [$bar yMin] }]
    set other_near [expr { $inward > 0 ? [$other_bar yMin] : [$other_bar yMax] }]
  }
  set vdd_outer [expr { ($bar_near - $other_near) * $inward < 0 }]
  if { $vdd_outer != ($net_name eq "VDD") } {
    error "the VDD ring must be the outer one"
  }

  set bar_layer [[$bar getTechLayer] getName]
  if { $net_name eq "VDD" } {
    set layer TopMetal2
    set depth [ord::microns_to_dbu 38.5]
  } else {
    set layer [expr { $bar_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1" }]
    set depth [ord::microns_to_dbu 20.0]
  }
  set start [expr { $edge - $inward * $depth }]
  set across0 [expr { min($start, $bar_far) }]
  set across1 [expr { max($start, $bar_far) }]

  # Metal on the strap's layer across its span (core stripes that reach the
  # outer ring) is cut out of the strap. Stripes of the strap's own net are
  # cut out as well, since pdngen already put vias where they cross the ring
  # bar, and a strap edge close beside one leaves a notch.
  set clearance [ord::microns_to_dbu 3.0]
  set free [list [list $along0 $along1]]
  foreach swire [concat [$other getSWires] [$net getSWires]] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $layer } {
        continue
      }
      if { [$swire getNet] eq $net && [$box getWireShapeType] eq "RING" } {
        continue
      }
      if { $across_axis eq "x" } {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] b_across0 b_across1 b_along0 b_along1
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] b_across0 b_across1 b_along0 b_along1
      }
      if { $b_across1 < $across0 || $b_across0 > $across1 } {
        continue
      }
      set cut0 [expr { $b_along0 - $clearance }]
      set cut1 [expr { $b_along1 + $clearance }]
      set remaining {}
      foreach interval $free {
        lassign $interval f0 f1
        if { $cut1 <= $f0 || $cut0 >= $f1 } {
          lappend remaining $interval
          continue
        }
        if { $cut0 > $f0 } {
          lappend remaining [list $f0 $cut0]
        }
        if { $cut1 < $f1 } {
          lappend remaining [list $cut1 $f1]
        }
      }
      set free $remaining
    }
  }

  # Top metal wider than 30 um needs slits (Slt.c), so every free stretch of
  # 10 um or more is split into fingers of at most 25 um. The fingers run
  # over 50 um side by side, so they keep the 5 um of TM2.bR.
  # Finger edges and the vias on them are kept on the manufacturing grid,
  # since the pads' own edges are not (TM2 and TV2 off-grid markers).
  set grid [$tech getManufacturingGrid]
  set finger_max [ord::microns_to_dbu 25.0]
  set finger_gap [ord::microns_to_dbu 5.0]
  set fingers {}
  foreach interval $free {
    lassign $interval f0 f1
    set f0 [expr { (($f0 + $grid - 1) / $grid) * $grid }]
    set f1 [expr { ($f1 / $grid) * $grid }]
    if { $f1 - $f0 < [ord::microns_to_dbu 10] } {
      continue
    }
    set count [expr { int(ceil(double($f1 - $f0 + $finger_gap) / ($finger_max + $finger_gap))) }]
    set finger_width [expr { (($f1 - $f0 - ($count - 1) * $finger_gap) / $count / $grid) * $grid }]
    for { set i 0 } { $i < $count } { incr i } {
      set finger0 [expr { $f0 + $i * ($finger_width + $finger_gap) }]
      lappend fingers [list $finger0 [expr { $finger0 + $finger_width }]]
    }
  }
  if { $fingers eq {} } {
    error "no room for a strap from [$inst getName] to the $net_name ring"
  }

  set contacts {}
  if { $layer ne $bar_layer } {
    lappend contacts [list [expr { min($bar_near, $bar_far) }] [expr { max($bar_near, $bar_far) }]]
  }
  if { $net_name eq "VSS" && $layer eq "TopMetal2" } {
    set rail0 [expr { $edge - $inward * [ord::microns_to_dbu 2.0] }]
    set rail1 [expr { $edge - $inward * [ord::microns_to_dbu 20.0] }]
    lappend contacts [list [expr { min($rail0, $rail1) }] [expr { max($rail0, $rail1) }]]
  }

  # Strap and vias
  set swire [odb::dbSWire_create $net ROUTED]
  set total 0
  foreach finger $fingers {
    lassign $finger along0 along1
    if { $across_axis eq "x" } {
      odb::dbSBox_create $swire [$tech findLayer $layer] $across0 $along0 $across1 $along1 STRIPE
    } else {
      odb::dbSBox_create $swire [$tech findLayer $layer] $along0 $across0 $along1 $across1 STRIPE
    }
    foreach contact $contacts {
      lassign $contact c0 c1
      if { $across_axis eq "x" } {
        via_array $swire $c0 $along0 $c1 $along1
      } else {
        via_array $swire $along0 $c0 $along1 $c1
      }
    }
    incr total [expr { $along1 - $along0 }]
  }
  return "$side [llength $fingers] fingers [format %.1f [ord::dbu_to_microns $total]]"
}

set straps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "sg13g2_IOPadVdd" } {
    puts "Pad strap: [$inst getName] VDD [connect_supply_pad $inst VDD] um wide"
    incr straps
  } elseif { $master eq "sg13g2_IOPadVss" } {
    puts "Pad strap: [$inst getName] VSS [connect_supply_pad $inst VSS] um wide"
    incr straps
  }
}
if { $straps != 12 } {
  error "$straps core supply pads found, 12 expected"
}
