# The tree builder balances each clock net on its own: every group mux and
# every clock gate starts a new tree, and the branches that detour around the
# SRAM rows come out up to 1.5 ns late. These procedures time the built tree
# and pad each early branch with buffers at the highest point where the whole
# branch is early. The core clock is timed in capture mode, where it reaches
# every register. Its padding goes below the group muxes, so the shift offsets
# keep their delay lines. The ADC and SPI test mux branches are left out of
# that balance and aligned on their mean arrival instead (align_test).

namespace eval clock_balance {
  variable step 0.1
  variable inserted 0
  variable added [dict create]
  variable latest
}

proc clock_balance::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Clock latency at a pin. An inverter in the tree clocks negative-edge
# registers, which take the falling clock edge, so there its rise is timed,
# less half the period.
proc clock_balance::arrival { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { ![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
    return [get_property $pin arrival_max_rise]
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    return [get_property $pin arrival_max_fall]
  }
  set period [get_property [lindex $clocks 0] period]
  return [expr { [get_property $pin arrival_max_rise] - $period / 2 }]
}

# Output of a clock cell that passes the clock on from this input pin in
# capture mode, or "" for a register, a disabled input or a cell outside the
# tree.
proc clock_balance::next_net { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if { [string match sg13g2_buf_* $master] } {
    return [[$inst findITerm X] getNet]
  }
  if { [string match sg13g2_inv_* $master] } {
    return [[$inst findITerm Y] getNet]
  }
  if { $master eq "sg13g2_slgcp_1" && $pin eq "CLK" } {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

# SRAM clock pins are left out, since they sit ahead of the leaves on purpose.
proc clock_balance::is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [string match sg13g2_*df* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK" }]
}

# Latest leaf arrival below a net. A leaf is a net that drives registers,
# timed at its driver. The test mux inputs are not followed.
proc clock_balance::measure { net } {
  variable latest
  set worst -1e9
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set value -1e9
    if { [set next [next_net $iterm]] ne "" } {
      set value [measure $next]
    } elseif { [is_register_clock $iterm] } {
      set value [arrival [driver $net]]
    }
    set latest($iterm) $value
    set worst [expr { max($worst, $value) }]
  }
  set latest($net) $worst
  return $worst
}

# New clock buffers are named by their purpose (balance, far, split, feed),
# so that the tree's buffers can be counted by kind.
proc clock_balance::add_buffer { master input_net location { kind balance } } {
  variable inserted
  variable added
  set block [ord::get_db_block]
  dict incr added $kind
  if { $kind eq "balance" } {
    incr inserted
  }
  set name clock_${kind}_[dict get $added $kind]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Splits the loads of a clock net over new buffers of at most 8 loads each,
# in order along x.
proc clock_balance::split_fanout { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if { [llength $loads] <= 8 } {
    return 0
  }
  set master [[[[driver $net] getInst] getMaster] getName]
  if { ![string match sg13g2_buf_* $master] } {
    set master sg13g2_buf_8
  }
  set loads [lsort -integer -index 0 $loads]
  for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
    set group [lrange $loads $first [expr { $first + 7 }]]
    set x [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]) }]
    set output_net [add_buffer $master $net [list $x $y] split]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output_net
    }
  }
  return 1
}

# Delays the children of a net so that each reaches the net's latest arrival
# plus the extra shift, overshooting by a quarter step at most, so that
# repeated passes do not raise the latest leaf by rounding. Children that need the same number of buffers share
# one tap of a buffer ladder placed at the driver.
proc clock_balance::pad { net shift } {
  variable latest
  variable step
  set source [driver $net]
  set source_inst [$source getInst]
  set location [$source_inst getLocation]
  set driver_master [[$source_inst getMaster] getName]
  set last_master [expr { $driver_master in {sg13g2_buf_2 sg13g2_buf_4} ? $driver_master : "sg13g2_buf_8" }]

  set taps {}
  set depth 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![info exists latest($iterm)] || $latest($iterm) < -1e8 } {
      continue
    }
    set buffers [expr { int(floor(($shift + $latest($net) - $latest($iterm)) / $step + 0.25)) }]
    if { $buffers > 0 } {
      dict lappend taps $buffers $iterm
      set depth [expr { max($depth, $buffers) }]
    }
    if { [set next [next_net $iterm]] ne "" } {
      pad $next 0
    }
  }

  # The last buffer of the ladder sits among the loads that it drives, so
  # that no long wire hangs on a register clock pin.
  set tap_net $net
  for { set level 1 } { $level <= $depth } { incr level } {
    set master sg13g2_buf_4
    if { $level == $depth } {
      set master $last_master
      set points [lmap iterm [dict get $taps $depth] { lrange [$iterm getAvgXY] 1 2 }]
      set location [list \
        [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]) }] \
        [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]) }]]
    }
    set tap_net [add_buffer $master $tap_net $location]
    if { [dict exists $taps $level] } {
      foreach iterm [dict get $taps $level] {
        $iterm disconnect
        $iterm connect $tap_net
      }
    }
  }
}

# Pads every root's tree to the latest leaf of all of them, with test_mode
# held at the given value.
proc clock_balance::run { roots test_mode } {
  variable latest
  array unset latest
  set_case_analysis $test_mode [get_ports test_mode]
  set target -1e9
  foreach root $roots {
    set target [expr { max($target, [measure $root]) }]
  }
  foreach root $roots {
    pad $root [expr { $target - $latest($root) }]
  }
  set_case_analysis 0 [get_ports test_mode]
  return $target
}

# Register clock pins below a net, through buffers, inverters, clock gates and
# the test muxes, each listed under the domain whose test mux it passes.
proc clock_balance::collect_sinks { net domain } {
  variable sinks
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set below $domain
    if { [regexp {^u_clock_reset\.u_(adc|spi)_clock_mux\.u_cell$} [$inst getName] all test_domain] } {
      if { $pin ne "A1" } {
        continue
      }
      set below $test_domain
      set next [[$inst findITerm X] getNet]
    } elseif { [is_register_clock $iterm] } {
      dict lappend sinks $domain "[$inst getName]/CLK"
      continue
    } else {
      set next [next_net $iterm]
      if { [string match sg13g2_inv_* $master] } {
        set below ${domain}_falling
      }
    }
    if { $next ne "" && $next ne "NULL" } {
      collect_sinks $next $below
    }
  }
}

# Earliest, mean and latest register clock arrival of each group and test
# domain in capture mode, and the clock buffers by kind and size.
proc clock_balance::report { title } {
  variable sinks
  set sinks [dict create]
  set block [ord::get_db_block]
  set_case_analysis 1 [get_ports test_mode]
  foreach group {0 1 2} {
    set mux [$block findInst u_clock_reset.u_group_mux$group.u_cell]
    collect_sinks [[$mux findITerm X] getNet] group$group
  }
  dict for { domain pins } $sinks {
    set values [lsort -real [lmap pin $pins { get_property [sta::find_pin $pin] arrival_max_rise }]]
    set count [llength $values]
    puts [format "%s, tree %s: %d registers, earliest %.3f ns, mean %.3f ns, latest %.3f ns" $title \
      $domain $count [lindex $values 0] [expr { [tcl::mathop::+ {*}$values] / $count }] [lindex $values end]]
  }
  set_case_analysis 0 [get_ports test_mode]
  set kinds [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set output [$inst findITerm X]
    if { ![string match sg13g2_buf_* $master] || [$output getNet] eq "NULL"
      || [[$output getNet] getSigType] ne "CLOCK" } {
      continue
    }
    set kind tree
    regexp {^clock_([a-z]+)_[0-9]+$} [$inst getName] all kind
    dict incr kinds "$kind $master"
  }
  foreach key [lsort [dict keys $kinds]] {
    puts "$title, clock buffers: $key [dict get $kinds $key]"
  }
}

# A buf_16 beside a clock driver takes over every load of its net.
proc clock_balance::feed { net location } {
  set loads [lmap iterm [$net getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }]
  set output [add_buffer sg13g2_buf_16 $net $location feed]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Mean register clock arrival of each domain below a group mux, in capture mode.
proc clock_balance::domain_means { group } {
  variable sinks
  set sinks [dict create]
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_reset.u_group_mux$group.u_cell]
  set_case_analysis 1 [get_ports test_mode]
  collect_sinks [[$mux findITerm X] getNet] own
  set means [dict create]
  dict for { domain pins } $sinks {
    set values [lmap pin $pins { get_property [sta::find_pin $pin] arrival_max_rise }]
    dict set means $domain [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  set_case_analysis 0 [get_ports test_mode]
  return $means
}

# Pads the earlier of a group's own tree and its test mux branch so that the
# mean register arrivals of both agree within half a step. The buffers go in
# front of the branch's feed buffer, beside the group mux. A group that is
# padded here pulls the other groups with it in the next balance pass.
proc clock_balance::align_test { domain group group_feed test_feed } {
  variable step
  set means [domain_means $group]
  set own [dict get $means own]
  set test [dict get $means $domain]
  set count [expr { round(abs($own - $test) / $step) }]
  set side none
  if { $count > 0 } {
    set feed [expr { $test < $own ? $test_feed : $group_feed }]
    set side [expr { $test < $own ? $domain : "group $group" }]
    set input [$feed findITerm A]
    set net [$input getNet]
    for { set level 0 } { $level < $count } { incr level } {
      set net [add_buffer sg13g2_buf_4 $net [$feed getLocation]]
    }
    $input disconnect
    $input connect $net
  }
  puts [format "Test branch %s: mean %.3f ns, group %d mean %.3f ns, %d buffers on the %s side" $domain $test \
    $group $own $count $side]
}
