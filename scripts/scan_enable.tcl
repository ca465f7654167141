# Run with openroad -exit at one corner. ODB, SPEF, SDC, CORNER_LIBS (space
# separated) and CLOCK_LOW (ns, the tester's wait after a scan_en change) come
# from the environment.
proc fail { message } {
  puts "SCAN ENABLE FAIL: $message"
  exit 1
}

foreach name {ODB SPEF SDC CORNER_LIBS CLOCK_LOW} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach file [list $::env(ODB) $::env(SPEF) $::env(SDC) {*}$::env(CORNER_LIBS)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

# DESIGN
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SCAN ENABLE NETWORK
# The network is walked from the core side of the scan_en pad through buffers
# and logic. It ends at the scan enable of every scan flop and clock gate, at
# the delay line gates and at the group mux selects.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set start_net NULL
foreach iterm [$port_net getITerms] {
  if { [[[$iterm getInst] getMaster] isPad] } {
    set start_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if { $start_net eq "NULL" } {
  fail "no core-side net behind the scan_en pad"
}

set ends {}
set classes [dict create scan_flop 0 clock_gate 0 delay_gate 0 group_mux 0]
set visited [dict create]
set queue [list $start_net]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $visited [$net getName]] } {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match sg13g2_sdf* $master] && $pin eq "SCE" } {
      set class scan_flop
    } elseif { [string match sg13g2_slgcp* $master] && $pin eq "SCE" } {
      set class clock_gate
    } elseif { [string match *u_delay*u_gate $name] } {
      set class delay_gate
    } elseif { [string match *u_group_mux*u_cell $name] && $pin eq "S" } {
      set class group_mux
    } elseif { [[$inst getMaster] isSequential] || [[$inst getMaster] isPad] } {
      fail "scan_en reaches $name/$pin ($master), which is no known end of its network"
    } else {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
      continue
    }
    dict incr classes $class
    lappend ends [list $class "$name/$pin"]
  }
}

# WAIT AFTER A CHANGE
# The tester's wait is applied as a max delay from the pin without clock
# latency, so the wait needed at a scan enable pin is its arrival plus its
# setup time, whichever clock edge captures it. The latency of the clock
# that follows the wait is margin. The group mux selects and delay line gates
# have no check, and their wait is the late arrival alone.
set_max_delay $::env(CLOCK_LOW) -ignore_clock_latency -from [get_ports scan_en]
set waits [dict create]
set worst_wait 0.0
set worst_end ""
foreach class {scan_flop clock_gate} {
  set pins {}
  foreach end $ends {
    if { [lindex $end 0] eq $class } {
      lappend pins [get_pins [lindex $end 1]]
    }
  }
  if { [llength $pins] == 0 } {
    fail "no $class pin on the scan_en network"
  }
  set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay max \
    -group_path_count [llength $pins] -endpoint_path_count 1]
  if { [llength $paths] != [llength $pins] } {
    fail "[llength $paths] timed paths to [llength $pins] $class pins"
  }
  foreach path $paths {
    set wait [expr { $::env(CLOCK_LOW) - [get_property $path slack] }]
    if { ![dict exists $waits $class] || $wait > [dict get $waits $class] } {
      dict set waits $class $wait
      set where($class) [get_full_name [get_property $path endpoint]]
    }
  }
}
foreach class {delay_gate group_mux} {
  foreach end $ends {
    if { [lindex $end 0] ne $class } {
      continue
    }
    set pin [get_pins [lindex $end 1]]
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if { ![string is double -strict $value] || abs($value) > 1e3 } {
        fail "no arrival at [lindex $end 1]"
      }
      if { ![dict exists $waits $class] || $value > [dict get $waits $class] } {
        dict set waits $class $value
        set where($class) [lindex $end 1]
      }
    }
  }
}

# REPORT
set verdict PASS
foreach class {scan_flop clock_gate delay_gate group_mux} {
  set count [dict get $classes $class]
  if { $count == 0 } {
    fail "no $class pin on the scan_en network"
  }
  set wait [dict get $waits $class]
  puts [format "%-10s %5d pins, wait %.3f ns at %s" $class $count $wait $where($class)]
  if { $wait > $worst_wait } {
    set worst_wait $wait
    set worst_end $where($class)
  }
}
if { [dict get $classes group_mux] != 3 || [dict get $classes delay_gate] != 2 } {
  fail "expected 3 group mux selects and 2 delay line gates"
}
if { $worst_wait > $::env(CLOCK_LOW) } {
  set verdict FAIL
}
puts [format "SCAN ENABLE %s: clk must stay low %.3f ns after scan_en changes (%s), tester waits %.1f ns" \
  $verdict $worst_wait $worst_end $::env(CLOCK_LOW)]
if { $verdict ne "PASS" } {
  exit 1
}
