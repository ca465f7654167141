set block [ord::get_db_block]

# CELL KINDS
proc is_flop { inst } {
  set master [$inst getMaster]
  return [expr { [$master isCore] && [$master isSequential] && [$master findMTerm GCLK] eq "NULL" }]
}

proc is_clock_gate { inst } {
  return [expr { [[$inst getMaster] findMTerm GCLK] ne "NULL" }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# CLOCK TRACING
# Clock gates pass CLK, and the ADC and SPI test muxes pass A1, the group
# clock in test mode. An odd count of inverters marks a falling-edge flop.
proc clock_source { net } {
  set id [$net getId]
  if { [info exists ::scan_clock_source($id)] } {
    return $::scan_clock_source($id)
  }
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    utl::error FLW 911 "Clock net [$net getName] has no driver."
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set inverting 0
  if { [regexp {(^|\.)u_clock_reset\.u_group_mux(\d)\.} $name -> _ group] } {
    set source [list $group 0]
  } else {
    if { [is_clock_gate $inst] } {
      set pin CLK
    } elseif { [regexp {(^|\.)u_clock_reset\.u_(adc|spi)_clock_mux\.} $name] } {
      set pin A1
    } elseif { [regexp {_(buf|inv|dlygate)} $cell] } {
      set pin A
      set inverting [string match *_inv* $cell]
    } else {
      utl::error FLW 912 "Clock net [$net getName] is driven by $name ($cell)."
    }
    lassign [clock_source [[$inst findITerm $pin] getNet]] group inversions
    set source [list $group [expr { $inversions + $inverting }]]
  }
  set ::scan_clock_source($id) $source
  return $source
}

proc flop_groups { block } {
  array unset ::scan_clock_source
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [is_flop $inst] } {
      lassign [clock_source [[$inst findITerm CLK] getNet]] group inversions
      dict set groups [$inst getName] [list $group [expr { $inversions % 2 }]]
    }
  }
  return $groups
}

proc group_sizes { groups } {
  set sizes {0 0 0}
  dict for {name value} $groups {
    lset sizes [lindex $value 0] [expr { [lindex $sizes [lindex $value 0]] + 1 }]
  }
  return $sizes
}

# REGISTER STAGES
# Counts the stages from each flop of group $from to the logic of group $to
# and the groups beyond it. The walk runs back from their inputs when $to lies
# downstream and forward from their outputs otherwise, and it passes only
# flops of group $from.
proc register_stages { block groups group_nets from to } {
  set downstream [expr { $to > $from }]
  set beyond [expr { $downstream ? [lrange {0 1 2} $to end] : [lrange {0 1 2} 0 $to] }]
  set beyond_nets [lmap group $beyond { lindex $group_nets $group }]

  # Start nets
  set frontier {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [is_flop $inst] } {
      if { [lindex [dict get $groups [$inst getName]] 0] ni $beyond } {
        continue
      }
      set pin [expr { $downstream ? "D" : "Q" }]
      set net [[$inst findITerm $pin] getNet]
      if { $net ne "NULL" } {
        lappend frontier $net
      }
    } elseif { $downstream && [is_clock_gate $inst] } {
      if { [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] in $beyond } {
        lappend frontier [[$inst findITerm GATE] getNet]
      }
    } elseif { $downstream && [$master isBlock] } {
      set clock NULL
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] in $beyond_nets } {
          set clock [$iterm getNet]
        }
      }
      if { $clock ne "NULL" } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { [$iterm isInputSignal] && $net ne "NULL" && $net ne $clock } {
            lappend frontier $net
          }
        }
      }
    }
  }

  # One level a register stage
  set stages [dict create]
  set seen [dict create]
  set level 1
  while { [llength $frontier] > 0 } {
    set next {}
    set queue $frontier
    for { set index 0 } { $index < [llength $queue] } { incr index } {
      set net [lindex $queue $index]
      if { [dict exists $seen [$net getId]] || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      dict set seen [$net getId] 1
      if { $downstream } {
        set driver [net_driver $net]
        set reached [expr { $driver eq "NULL" ? {} : [list $driver] }]
      } else {
        set reached {}
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            lappend reached $iterm
          }
        }
      }
      foreach iterm $reached {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [is_flop $inst] } {
          set name [$inst getName]
          if { [lindex [dict get $groups $name] 0] != $from } {
            continue
          }
          if { !$downstream && [[$iterm getMTerm] getName] ne "D" } {
            continue
          }
          if { ![dict exists $stages $name] } {
            dict set stages $name $level
          }
          set onward [[$inst findITerm [expr { $downstream ? "D" : "Q" }]] getNet]
          if { $onward ne "NULL" } {
            lappend next $onward
          }
        } elseif { [$master isCore] && ![$master isSequential] } {
          foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if { $pin_net eq "NULL" } {
              continue
            }
            if { ($downstream && [$pin isInputSignal]) || (!$downstream && [$pin isOutputSignal]) } {
              lappend queue $pin_net
            }
          }
        }
      }
    }
    set frontier $next
    incr level
  }
  return $stages
}

# GROUP MOVES
# A clock-gated set moves whole with its gate, and a set larger than what is
# left is passed over, so single flops finish the count. Synchronizer stages
# stay where the RTL put them.
proc move_flops { block groups group_nets from to count } {
  set from_net [lindex $group_nets $from]
  set to_net [lindex $group_nets $to]
  set stages [register_stages $block $groups $group_nets $from $to]

  # Centre of the receiving group
  set sum_x 0
  set sum_y 0
  set members 0
  dict for {name value} $groups {
    if { [lindex $value 0] == $to } {
      lassign [centre [$block findInst $name]] x y
      incr sum_x $x
      incr sum_y $y
      incr members
    }
  }
  set target_x [expr { $sum_x / max($members, 1) }]
  set target_y [expr { $sum_y / max($members, 1) }]

  # Gated sets and single flops on the group net
  set unreached 1000000
  set units {}
  foreach iterm [$from_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_flop $inst] } {
      if { [regexp {(^|\.)u_(first|second)$} [$inst getName]] } {
        continue
      }
      set flops [list $inst]
    } elseif { [is_clock_gate $inst] } {
      set flops {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend flops [$load getInst]
        }
      }
      set gated_flops 0
      foreach flop $flops {
        incr gated_flops [is_flop $flop]
      }
      if { $gated_flops != [llength $flops] } {
        continue
      }
    } else {
      continue
    }
    set nearest $unreached
    set distance 0
    foreach flop $flops {
      if { [dict exists $stages [$flop getName]] } {
        set nearest [expr { min($nearest, [dict get $stages [$flop getName]]) }]
      }
      lassign [centre $flop] x y
      incr distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
    }
    lappend units [list $nearest [expr { $distance / [llength $flops] }] $iterm [llength $flops]]
  }

  # Fewest stages first, then nearest
  set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
  set moved 0
  set gates 0
  set singles 0
  set deepest 0
  set apart 0
  foreach unit $units {
    lassign $unit nearest distance iterm size
    if { $size > $count - $moved } {
      continue
    }
    $iterm disconnect
    $iterm connect $to_net
    incr moved $size
    if { [is_clock_gate [$iterm getInst]] } {
      incr gates
    } else {
      incr singles
    }
    if { $nearest == $unreached } {
      incr apart $size
    } else {
      set deepest [expr { max($deepest, $nearest) }]
    }
    if { $moved == $count } {
      break
    }
  }
  if { $moved != $count } {
    utl::error FLW 913 "Only $moved of $count flops could move from group $from to group $to."
  }
  utl::info FLW 914 "Group $from to group $to: $moved flops in $gates clock-gated sets and $singles\
    single flops, at most $deepest register stages away, $apart with no path."
}

# SHIFT GROUPS
# Flops at the two group boundaries move to the neighbouring group clock net
# until each group holds a third of the flops. In func and capture the three
# group clocks are one balanced clock behind the same mux cell, so a move
# changes nothing there. In shift it only chooses the offset a flop shifts on.
set group_nets {}
foreach group {0 1 2} {
  set mux [$block findInst u_clock_reset.u_group_mux$group.u_cell]
  if { $mux eq "NULL" } {
    utl::error FLW 915 "No group clock mux u_clock_reset.u_group_mux$group."
  }
  lappend group_nets [[$mux findITerm X] getNet]
}

set groups [flop_groups $block]
set before [group_sizes $groups]
set total [dict size $groups]
set targets {}
foreach group {0 1 2} {
  lappend targets [expr { $total / 3 + ($group < $total % 3) }]
}

# Groups 1 and 2
set upper [expr { [lindex $targets 2] - [lindex $before 2] }]
if { $upper > 0 } {
  move_flops $block $groups $group_nets 1 2 $upper
} elseif { $upper < 0 } {
  move_flops $block $groups $group_nets 2 1 [expr { -$upper }]
}
set groups [flop_groups $block]

# Groups 0 and 1
set lower [expr { [lindex [group_sizes $groups] 0] - [lindex $targets 0] }]
if { $lower > 0 } {
  move_flops $block $groups $group_nets 0 1 $lower
} elseif { $lower < 0 } {
  move_flops $block $groups $group_nets 1 0 [expr { -$lower }]
}
set groups [flop_groups $block]

set after [group_sizes $groups]
if { $after ne $targets } {
  utl::error FLW 916 "Shift groups hold $after flops, want $targets."
}
utl::info FLW 917 "Shift groups: $before flops before, $after after."

# CHAIN ORDER
proc nearest_neighbour { cells x y } {
  set order {}
  while { [llength $cells] > 0 } {
    set best 0
    set best_distance Inf
    set index 0
    foreach {inst cell_x cell_y} $cells {
      set distance [expr { abs($cell_x - $x) + abs($cell_y - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index 3
    }
    lassign [lrange $cells $best $best+2] inst x y
    lappend order $inst
    set cells [lreplace $cells $best $best+2]
  }
  return $order
}

# Walk in strips across the line from the scan input to the scan output pad,
# nearest neighbour within each strip, so that the chain starts at its input
# and ends at its output pad. Strips of 150 um are a few times the spacing of
# a chain's flops, so the walk seldom doubles back inside one.
proc strip_walk { cells x0 y0 x1 y1 } {
  set length [expr { hypot($x1 - $x0, $y1 - $y0) }]
  set ux [expr { ($x1 - $x0) / $length }]
  set uy [expr { ($y1 - $y0) / $length }]
  set strip [ord::microns_to_dbu 150]
  set strips [dict create]
  foreach {inst x y} $cells {
    set along [expr { ($x - $x0) * $ux + ($y - $y0) * $uy }]
    dict lappend strips [expr { int(floor($along / $strip)) }] $inst $x $y
  }
  set order {}
  set x $x0
  set y $y0
  foreach index [lsort -integer [dict keys $strips]] {
    set part [nearest_neighbour [dict get $strips $index] $x $y]
    lappend order {*}$part
    lassign [centre [lindex $part end]] x y
  }
  return $order
}

# SCAN INPUTS
set scan_inputs {adc_d0[0] adc_d1[0] adc_d2[0] adc_d3[0] adc_d0[1] adc_d2[1]}
set input_nets {}
set input_places {}
foreach port $scan_inputs {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 918 "No port $port for a scan input."
  }
  set pad NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      set pad [$iterm getInst]
    }
  }
  if { $pad eq "NULL" } {
    utl::error FLW 919 "No pad behind port $port."
  }
  lappend input_nets [[$pad findITerm p2c] getNet]
  lappend input_places [centre $pad]
}

# CHAINS
# Each group is cut in two halves along its longer side, one chain a half.
set chains {}
foreach group {0 1 2} {
  set cells {}
  dict for {name value} $groups {
    if { [lindex $value 0] == $group } {
      set inst [$block findInst $name]
      lappend cells [list $inst {*}[centre $inst] [lindex $value 1]]
    }
  }
  set xs [lmap cell $cells { lindex $cell 1 }]
  set ys [lmap cell $cells { lindex $cell 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set cells [lsort -integer -index $axis $cells]
  set half [expr { ([llength $cells] + 1) / 2 }]
  set halves [list [lrange $cells 0 $half-1] [lrange $cells $half end]]

  # Each half to the nearer scan input
  set first [expr { 2 * $group }]
  set cost {0 0}
  foreach swap {0 1} {
    foreach chain [list $first [expr { $first + 1 }]] part [expr { $swap ? {1 0} : {0 1} }] {
      set members [lindex $halves $part]
      set mean_x [expr { [tcl::mathop::+ {*}[lmap cell $members { lindex $cell 1 }]] / [llength $members] }]
      set mean_y [expr { [tcl::mathop::+ {*}[lmap cell $members { lindex $cell 2 }]] / [llength $members] }]
      lassign [lindex $input_places $chain] pad_x pad_y
      lset cost $swap [expr { [lindex $cost $swap] + abs($mean_x - $pad_x) + abs($mean_y - $pad_y) }]
    }
  }
  if { [lindex $cost 1] < [lindex $cost 0] } {
    set halves [lreverse $halves]
  }

  # Falling-edge flops first, nearest-neighbour from the scan input
  foreach chain [list $first [expr { $first + 1 }]] part $halves {
    set falling {}
    set rising {}
    foreach cell $part {
      if { [lindex $cell 3] } {
        lappend falling {*}[lrange $cell 0 2]
      } else {
        lappend rising {*}[lrange $cell 0 2]
      }
    }
    lassign [lindex $input_places $chain] x y
    set order [nearest_neighbour $falling $x $y]
    if { [llength $order] > 0 } {
      lassign [centre [lindex $order end]] x y
    }
    set output_pad [$block findInst u_pad_scan_out_$chain.u_cell]
    if { $output_pad eq "NULL" } {
      utl::error FLW 920 "No pad u_pad_scan_out_$chain.u_cell for scan_out\[$chain\]."
    }
    lappend order {*}[strip_walk $rising $x $y {*}[centre $output_pad]]
    set falling [expr { [llength $falling] / 3 }]

    # A synchronizer's first stage may feed nothing but its second stage and
    # the next flop's SCD, so it never drives a scan output. It trades places
    # with the nearest rising-edge flop before it.
    set last [expr { [llength $order] - 1 }]
    if { [regexp {(^|\.)u_first$} [[lindex $order $last] getName]] } {
      for { set index [expr { $last - 1 }] } { $index >= $falling } { incr index -1 } {
        if { ![regexp {(^|\.)u_first$} [[lindex $order $index] getName]] } {
          set end [lindex $order $last]
          lset order $last [lindex $order $index]
          lset order $index $end
          break
        }
      }
    }
    dict set chains $chain [list $falling $order]
  }
}

# STITCHING
# SCD was tied at scan replacement, and a tie cell left without a load goes.
proc release_tie { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || [$net getBTerms] ne "" } {
    return
  }
  set tie [[lindex $iterms 0] getInst]
  if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

set dbu [$block getDbUnitsPerMicron]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [[[$block findInst u_pad_test_mode.u_cell] findITerm p2c] getNet]
if { $test_mode_net eq "NULL" } {
  utl::error FLW 922 "test_mode has no core net."
}
set handoff [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] falling order
  set previous [lindex $input_nets $chain]
  set previous_place [lindex $input_places $chain]
  set length 0
  set group [expr { $chain / 2 }]
  puts $handoff "chain [lindex $scan_inputs $chain] scan_out\[$chain\] # group $group clock clk_group$group"
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    set tie [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect $previous
    if { $tie ne "NULL" } {
      release_tie $tie
    }
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
    set place [centre $inst]
    incr length [expr { abs([lindex $place 0] - [lindex $previous_place 0])
                        + abs([lindex $place 1] - [lindex $previous_place 1]) }]
    set previous_place $place
    puts $handoff [$inst getName]
  }
  puts $handoff ""

  # Scan output pad
  set pad [$block findInst u_pad_scan_out_$chain.u_cell]
  if { $pad eq "NULL" } {
    utl::error FLW 920 "No pad u_pad_scan_out_$chain.u_cell for scan_out\[$chain\]."
  }
  # The chain end reaches its pad through an AND with test_mode, so that
  # scan_out stays low in normal operation, as the RTL ties it.
  set pad_input [$pad findITerm c2p]
  set tie [$pad_input getNet]
  $pad_input disconnect
  if { $tie ne "NULL" } {
    release_tie $tie
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  $gate setLocation {*}$previous_place
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gate_output [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $gate_output
  $pad_input connect $gate_output
  utl::info FLW 921 [format "Chain %d (%s to scan_out\[%d\], group %d): %d flops, %d on the falling edge, %.0f um." \
    $chain [lindex $scan_inputs $chain] $chain [expr { $chain / 2 }] [llength $order] $falling \
    [expr { double($length) / $dbu }]]
}
close $handoff
