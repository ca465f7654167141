read_db $::env(ODB)
set block [ord::get_db_block]
set core [ord::get_db_core]

# REGIONS FROM THE MACROS
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set macro([$inst getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach {key name} {
  et0 u_core.u_error_terms.u_bank0.u_macro
  et1 u_core.u_error_terms.u_bank1.u_macro
  et2 u_core.u_error_terms.u_bank2.u_macro
  et4 u_core.u_error_terms.u_bank4.u_macro
  tr0 u_core.u_trace.u_bank0.u_macro
} {
  if { ![info exists macro($name)] } {
    puts "REGION DENSITY FAIL: no macro $name"
    exit 1
  }
  lassign $macro($name) ${key}_x0 ${key}_y0 ${key}_x1 ${key}_y1
}
set regions [list \
  "west strip" [list [list [$core xMin] [$core yMin] $et0_x0 [$core yMax]]] \
  "south region" [list [list $et0_x0 [$core yMin] $et1_x1 $tr0_y0]] \
  "channel 2" [list [list $et0_x0 $tr0_y1 $et1_x1 $et4_y0]] \
  "channel 1" [list [list $et0_x0 $et2_y1 $et1_x1 $et0_y0]] \
  "centre gap" [list [list $et0_x1 $tr0_y0 $et1_x0 $tr0_y1] [list $et0_x1 $et4_y0 $et1_x0 $et2_y1] \
    [list $et0_x1 $et0_y0 $et1_x0 $et0_y1]] \
  "east strip" [list [list $et1_x1 [$core yMin] [$core xMax] [$core yMax]]]]

# CELLS AND ROWS IN EACH REGION
# Fill cells are left out. The centre gap is counted beside the macro rows
# only, since the channels run through it.
proc overlap { a0 a1 b0 b1 } {
  return [expr { max(0, min($a1, $b1) - max($a0, $b0)) }]
}

puts [format "%-13s %7s %6s %11s %11s %7s" region cells flops "cells um2" "rows um2" density]
set total_rows 0.0
foreach {name boxes} $regions {
  set cells 0
  set flops 0
  set area 0.0
  set rows 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { ![$master isCore] || [string match sg13g2_fill* [$master getName]] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1 } {
        continue
      }
      incr cells
      if { [string match *df* [$master getName]] } {
        incr flops
      }
      set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set rows [expr { $rows + double([overlap [$row_box xMin] [$row_box xMax] $x0 $x1])
        * [overlap [$row_box yMin] [$row_box yMax] $y0 $y1] }]
    }
  }
  puts [format "%-13s %7d %6d %11.0f %11.0f %7.2f" $name $cells $flops [expr { $area / 1e6 }] \
    [expr { $rows / 1e6 }] [expr { $rows > 0 ? $area / $rows : 0 }]]
}
