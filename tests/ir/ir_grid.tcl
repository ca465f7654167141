# DESIGN
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# PEAK WINDOW
read_vcd -scope $::env(IR_SCOPE) $::env(IR_PEAK)
set groups [sta::design_power $scene]
if { [llength $groups] != 24 } {
  error "design_power gave [llength $groups] figures, 24 expected"
}
puts [format "Peak window: %s, %.3f mW" [file tail $::env(IR_PEAK)] \
  [expr { 1e3 * ([lindex $groups 3] - [lindex $groups 23]) }]]
report_power
report_activity_annotation

# FEED POINTS
# Each core supply pad feeds its rail where its strap crosses the core ring.
# A source file holds squares along that crossing, as wide as the narrower
# side of the overlap.
proc overlap { first second } {
  set x0 [expr { max([$first xMin], [$second xMin]) }]
  set y0 [expr { max([$first yMin], [$second yMin]) }]
  set x1 [expr { min([$first xMax], [$second xMax]) }]
  set y1 [expr { min([$first yMax], [$second yMax]) }]
  if { $x0 >= $x1 || $y0 >= $y1 } {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

set supply_volts 1.2
foreach { net_name master_name } {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set ring {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      if { [$box getWireShapeType] eq "RING" } {
        lappend ring $box
      } else {
        lappend straps $box
      }
    }
  }

  set lines {}
  set pads 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    incr pads
    set feeds 0
    foreach strap $straps {
      if { [overlap $strap [$inst getBBox]] eq {} } {
        continue
      }
      foreach bar $ring {
        set crossing [overlap $strap $bar]
        if { $crossing eq {} } {
          continue
        }
        lassign $crossing x0 y0 x1 y1
        set side [expr { min($x1 - $x0, $y1 - $y0) }]
        for { set x $x0 } { $x + $side <= $x1 } { incr x $side } {
          for { set y $y0 } { $y + $side <= $y1 } { incr y $side } {
            lappend lines [format "%.3f, %.3f, %.3f, %.3f" [ord::dbu_to_microns [expr { $x + $side / 2 }]] \
              [ord::dbu_to_microns [expr { $y + $side / 2 }]] [ord::dbu_to_microns $side] \
              [expr { $net_name eq "VDD" ? $supply_volts : 0.0 }]]
          }
        }
        incr feeds
      }
    }
    puts "Feed: $net_name [$inst getName], $feeds ring crossings"
    if { $feeds == 0 } {
      error "[$inst getName] does not reach the $net_name ring"
    }
  }
  puts "Feed: $net_name from $pads pads"
  set sources [open $::env(IR_WORK)/$net_name.vsrc w]
  puts $sources [join $lines "\n"]
  close $sources
}

# PAD RING
# The pads' own current is left out, and so is the pad ring. Pads, bond pads
# and supply ports are taken off the core rails in this session, so that the
# solver neither loads the pads nor counts their rails as part of the grid.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$master isCore] && ![$master isBlock] } {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
}

# STATIC IR
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $::env(IR_WORK)/$net_name.vsrc \
    -voltage_file $::env(IR_WORK)/$net_name.voltage.csv
}
