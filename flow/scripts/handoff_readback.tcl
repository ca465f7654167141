# One line a view, which handoff_readback.sh reads
proc verdict { view result detail } {
  puts "READBACK $view $result $detail"
}

proc need { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      puts "READBACK setup FAIL $name is not set"
      exit 1
    }
  }
}

need {READBACK_STEP READBACK_DIR}
set dir $::env(READBACK_DIR)

proc sample { names } {
  set shown [join [lrange $names 0 4] ", "]
  expr { [llength $names] > 5 ? "$shown, ..." : $shown }
}

proc left_out { names others } {
  set result {}
  foreach name $names {
    if { $name ni $others } {
      lappend result $name
    }
  }
  return $result
}

# Bus objects are left out, their bits count.
proc lib_pin_names { cell } {
  set names {}
  foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
    lappend names [get_property $pin name]
  }
  set bits {}
  foreach name $names {
    if { [lsearch -glob $names "$name\\\[*"] < 0 } {
      lappend bits $name
    }
  }
  return $bits
}

proc read_netlist { libs netlist } {
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design hammerhead
}

# STEPS
# The abstract step runs in openroad, the others in sta.
switch $::env(READBACK_STEP) {
  abstract {
    need READBACK_ODB
    read_db $::env(READBACK_ODB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    puts "DIE [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]]\
      [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
    set ports [dict create]
    foreach bterm [$block getBTerms] {
      dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
    }

    # ABSTRACT
    set lef $dir/hammerhead.lef
    set master NULL
    set pins [dict create]
    if { [catch { read_lef $lef } message] } {
      verdict hammerhead.lef FAIL "read_lef stopped: $message"
    } elseif { [set master [[ord::get_db] findMaster hammerhead]] eq "NULL" } {
      verdict hammerhead.lef FAIL "no macro hammerhead in $lef"
    } else {
      set faults {}
      if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
        lappend faults "size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um\
          for a die of [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
      }
      foreach mterm [$master getMTerms] {
        set centres {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend centres [format %.3f,%.3f [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
              [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
          }
        }
        dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $centres]
      }
      set missing [left_out [dict keys $ports] [dict keys $pins]]
      set extra [left_out [dict keys $pins] [dict keys $ports]]
      if { $missing ne {} } {
        lappend faults "no pin for port [sample $missing]"
      }
      if { $extra ne {} } {
        lappend faults "pin without a port: [sample $extra]"
      }
      dict for {name type} $ports {
        if { [dict exists $pins $name] && [lrange [dict get $pins $name] 0 1] ne $type } {
          lappend faults "pin $name is [lrange [dict get $pins $name] 0 1], port $type"
        }
      }
      if { $faults eq {} } {
        verdict hammerhead.lef PASS "macro hammerhead, [ord::dbu_to_microns [$master getWidth]] x\
          [ord::dbu_to_microns [$master getHeight]] um as the die, [dict size $pins] pins as the ports"
      } else {
        verdict hammerhead.lef FAIL [join $faults "; "]
      }
    }

    # TIMING VIEWS
    foreach corner {slow typ fast} {
      set view hammerhead_$corner.lib
      if { [catch { read_liberty $dir/$view } message] } {
        verdict $view FAIL "read_liberty stopped: $message"
        continue
      }
      set cell [get_lib_cells -quiet hammerhead_$corner/hammerhead]
      if { $cell eq "" } {
        verdict $view FAIL "no cell hammerhead in library hammerhead_$corner"
        continue
      }
      set names [lib_pin_names $cell]
      set missing [left_out [dict keys $ports] $names]
      set extra [left_out $names [dict keys $ports]]
      set arcs [llength [$cell timing_arc_sets]]
      if { $missing eq {} && $extra eq {} && $arcs > 0 } {
        verdict $view PASS "cell hammerhead_$corner/hammerhead, [llength $names] pins as the ports, $arcs arc sets"
      } else {
        verdict $view FAIL "missing pins: [sample $missing]; extra pins: [sample $extra]; $arcs arc sets"
      }
    }

    # PINOUT
    # Each bonded pin of the abstract must sit at the bond pad centre that the
    # pinout gives for its net, and every bond pad with a port must be a pin.
    set csv $dir/hammerhead_pinout.csv
    set faults {}
    set rows 0
    set centres [dict create]
    if { [catch { open $csv } handle] } {
      verdict hammerhead_pinout.csv FAIL "cannot open $csv"
    } else {
      set header {}
      while { [gets $handle line] >= 0 } {
        if { [string match #* $line] || $line eq "" } {
          continue
        }
        set fields [split $line ,]
        if { $header eq {} } {
          set header $fields
          if { $header ne {side position instance cell net direction bond_pad bond_x_um bond_y_um} } {
            lappend faults "header reads $line"
            break
          }
          continue
        }
        if { [llength $fields] != 9 || ![string is double -strict [lindex $fields 7]]
             || ![string is double -strict [lindex $fields 8]] } {
          lappend faults "line cannot be read: $line"
          continue
        }
        incr rows
        lassign $fields side position instance cell net direction bond x y
        if { $direction ne "none" } {
          dict lappend centres $net [format %.3f,%.3f $x $y]
        }
      }
      close $handle
      if { $rows == 0 } {
        lappend faults "no pads"
      }
      if { $master eq "NULL" } {
        lappend faults "no abstract to compare with"
      }
      dict for {name pin} $pins {
        set want [lsort [lindex $pin 2]]
        set have [expr { [dict exists $centres $name] ? [lsort [dict get $centres $name]] : {} }]
        if { $want ne $have } {
          lappend faults "$name at [sample $want] in the abstract, [sample $have] in the pinout"
        }
      }
      foreach name [dict keys $centres] {
        if { ![dict exists $pins $name] } {
          lappend faults "$name has no pin in the abstract"
        }
      }
      if { $faults eq {} } {
        verdict hammerhead_pinout.csv PASS "$rows pads, [dict size $centres] nets at the abstract's pin centres"
      } else {
        verdict hammerhead_pinout.csv FAIL [join [lrange $faults 0 4] "; "]
      }
    }
  }

  parasitics {
    need {READBACK_CORNER READBACK_LIBS READBACK_UNANNOTATED}
    set view hammerhead_$::env(READBACK_CORNER).spef
    read_netlist $::env(READBACK_LIBS) $dir/hammerhead.v
    read_spef $dir/$view
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    puts $report
    if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
         || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
      verdict $view FAIL "no annotation report"
    } elseif { $unannotated > $::env(READBACK_UNANNOTATED) || $partial > 0 } {
      verdict $view FAIL "$unannotated unannotated drivers (at most $::env(READBACK_UNANNOTATED)), $partial partly annotated"
    } else {
      verdict $view PASS "read on hammerhead.v, $unannotated unannotated drivers (at most\
        $::env(READBACK_UNANNOTATED)), none partly annotated"
    }
  }

  constraints {
    need {READBACK_MODE READBACK_LIBS}
    set view hammerhead_$::env(READBACK_MODE).sdc
    read_netlist $::env(READBACK_LIBS) $dir/hammerhead.v
    read_sdc $dir/$view
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    verdict $view PASS "read on hammerhead.v, clocks [join $clocks {, }]"

    # CHAINS
    # Each flop's scan input must be driven, through buffers only, by the
    # previous flop's Q, the first by its scan input pad. The last Q reaches
    # the scan output pad through buffers and one gate.
    if { [info exists ::env(READBACK_CHAINS)] && $::env(READBACK_CHAINS) } {
      proc source_pin { pin } {
        for { set depth 0 } { $depth < 50 } { incr depth } {
          set net [get_nets -quiet -of_objects $pin]
          if { $net eq "" } {
            return ""
          }
          set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
          if { [llength $driver] != 1 } {
            return ""
          }
          set cell [get_cells -of_objects $driver]
          if { ![get_property [get_lib_cells -of_objects $cell] is_buffer] } {
            return [get_full_name $driver]
          }
          set pin [get_pins -of_objects $cell -filter "direction==input"]
        }
        return ""
      }

      proc port_is { name direction } {
        set port [get_ports -quiet $name]
        expr { [llength $port] == 1 && [get_property $port direction] eq $direction }
      }

      proc pad_pin { port direction } {
        set pins [get_pins -quiet -of_objects [get_nets -quiet $port]]
        if { [llength $pins] != 1 } {
          return ""
        }
        set pad [get_cells -of_objects $pins]
        foreach pin [get_pins -of_objects $pad -filter "direction==$direction"] {
          if { [get_full_name $pin] ne [get_full_name $pins] } {
            return $pin
          }
        }
        return ""
      }

      set view hammerhead_scan_chains.txt
      set faults {}
      set chains {}
      set handle [open $dir/$view]
      set number 0
      while { [gets $handle line] >= 0 } {
        incr number
        set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if { [llength $words] == 0 } {
          continue
        }
        if { [lindex $words 0] eq "chain" && [llength $words] == 3 } {
          set group {}
          set clock {}
          regexp {#\s*group\s+(\S+)\s+clock\s+(\S+)} $line -> group clock
          lappend chains [list [lindex $words 1] [lindex $words 2] $group $clock {}]
        } elseif { [llength $words] == 1 && $chains ne {} } {
          lset chains end 4 [concat [lindex $chains end 4] $words]
        } else {
          lappend faults "line $number cannot be read"
        }
      }
      close $handle

      set seen [dict create]
      set group_clocks [dict create]
      set flops 0
      set index 0
      foreach chain $chains {
        lassign $chain scan_in scan_out group clock members
        set label "chain $index ($scan_in to $scan_out)"
        incr index
        if { $group eq {} || $clock eq {} } {
          lappend faults "$label names no group and clock"
        } elseif { [get_clocks -quiet $clock] eq "" } {
          lappend faults "$label names clock $clock, which the shift constraints lack"
        } elseif { [dict exists $group_clocks $group] && [dict get $group_clocks $group] ne $clock } {
          lappend faults "$label puts group $group on $clock and on [dict get $group_clocks $group]"
        } else {
          dict set group_clocks $group $clock
        }
        if { ![port_is $scan_in input] } {
          lappend faults "$label starts at $scan_in, which is no input port"
          continue
        }
        if { ![port_is $scan_out output] } {
          lappend faults "$label ends at $scan_out, which is no output port"
          continue
        }
        set previous [pad_pin $scan_in output]
        set previous [expr { $previous eq "" ? "" : [get_full_name $previous] }]
        foreach name $members {
          incr flops
          if { [dict exists $seen $name] } {
            lappend faults "$name is in two chains"
          }
          dict set seen $name 1
          set scan_data [get_pins -quiet $name/SCD]
          set output [get_pins -quiet $name/Q]
          if { $scan_data eq "" || $output eq "" } {
            lappend faults "$name is no scan flop of the netlist"
            set previous ""
            continue
          }
          if { $previous eq "" || [source_pin $scan_data] ne $previous } {
            lappend faults "$name/SCD is not driven by [expr { $previous eq "" ? "the chain" : $previous }]"
          }
          set previous [get_full_name $output]
        }
        set pad_input [pad_pin $scan_out input]
        set gate [expr { $pad_input eq "" ? "" : [source_pin $pad_input] }]
        set reached 0
        if { $gate ne "" } {
          foreach input [get_pins -of_objects [get_cells -of_objects [get_pins $gate]] -filter "direction==input"] {
            if { [source_pin $input] eq $previous } {
              set reached 1
            }
          }
        }
        if { !$reached } {
          lappend faults "$label: the last flop does not reach the $scan_out pad"
        }
      }
      if { $chains eq {} } {
        lappend faults "no chains"
      }
      if { $faults eq {} } {
        verdict $view PASS "[llength $chains] chains, $flops flops stitched as listed,\
          groups [join [lmap {group clock} $group_clocks { list $group $clock }] ", "]"
      } else {
        verdict $view FAIL "[llength $faults] faults: [join [lrange $faults 0 4] "; "]"
      }
    }
  }

  default {
    puts "READBACK setup FAIL unknown step $::env(READBACK_STEP)"
    exit 1
  }
}
