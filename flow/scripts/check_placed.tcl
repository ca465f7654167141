source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set failures 0
proc verdict { name passed figure { examples {} } } {
  if { [llength $examples] > 0 } {
    append figure " ([join [lrange $examples 0 9] {, }])"
  }
  if { $passed } {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr ::failures
  }
}

# CONSTRAINTS
# The mode SDC is read from the source tree, not from the flow's own copy, and
# strictly, so a query that matches nothing stops the check here.
source $::env(PLATFORM_TCL)
if { [catch { read_sdc $::env(CHECK_SDC) } message] } {
  verdict "sdc objects" 0 $message
  exit 1
}
verdict "sdc objects" 1 "every object named in [file tail $::env(CHECK_SDC)] exists"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# An endpoint that only a set_max_delay bounds, such as the first stage of the
# sweep_lock synchronizer, has no clocked arrival and is still reported.
set loose {}
set bounded 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      set pin [sta::find_port $name]
    }
    set delay_bound 0
    foreach path_end [find_timing_paths -to $pin -path_delay max -unconstrained] {
      if { [$path_end is_path_delay] && ![$path_end is_unconstrained] } {
        set delay_bound 1
      }
    }
    if { $delay_bound } {
      incr bounded
    } else {
      lappend loose $name
    }
  }
}
verdict "unconstrained endpoints" [expr { [llength $loose] == 0 }] \
  "[llength $loose] unconstrained, $bounded bounded by set_max_delay alone" $loose

set unclocked [concat {*}[lmap finding [sta::check_timing_cmd 0 0 0 1 0 0 0] { lrange $finding 1 end }]]
verdict "unclocked registers" [expr { [llength $unclocked] == 0 }] \
  "[llength $unclocked] register clock pins without a clock" $unclocked

# MACROS
set core [$block getCoreArea]
set hard_blockages [lmap blockage [$block getBlockages] {
  if { [$blockage isSoft] } continue
  $blockage getBBox
}]
proc overlap { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
    && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

set macros [lmap inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set inst
}]
set faults {}
for { set index 0 } { $index < [llength $macros] } { incr index } {
  set macro [lindex $macros $index]
  set name [$macro getName]
  set box [$macro getBBox]
  if { ![$macro isPlaced] } {
    lappend faults "$name not placed"
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name outside the core"
  }
  foreach blockage $hard_blockages {
    if { [overlap $box $blockage] } {
      lappend faults "$name on a placement blockage"
    }
  }
  foreach other [lrange $macros [expr { $index + 1 }] end] {
    if { [overlap $box [$other getBBox]] } {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict "macros" [expr { [llength $macros] > 0 && [llength $faults] == 0 }] \
  "[llength $macros] macros, [llength $faults] faults" $faults

if { [catch { check_placement -verbose } violations] } {
  verdict "legal placement" 0 $violations
} else {
  # check_placement returns nothing for a legal placement.
  set violations [expr { $violations eq "" ? 0 : $violations }]
  verdict "legal placement" [expr { $violations == 0 }] "$violations placement violations"
}

# SUPPLIES
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } connected] } {
    set connected 0
  }
  verdict "power grid $net_name" [expr { $connected == 1 }] "check_power_grid returned $connected"
}

set open {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr { [llength $open] == 0 }] \
  "[llength $open] of $pins supply pins open" $open

if { $failures > 0 } {
  puts "$failures placed-design checks failed"
  exit 1
}
