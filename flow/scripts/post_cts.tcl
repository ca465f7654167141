source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK FANOUT
# The builder leaves a few small gated trees with one root buffer that drives
# 16 or 32 registers, over the fanout limit of 8.
set clock_nets [lmap net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  set net
}]
foreach net $clock_nets {
  if { [clock_balance::split_fanout $net] } {
    puts "Clock net [$net getName] split to a fanout of 8"
  }
}

# FAR LEAVES
# Sinks scattered over the core, such as the ADC pointer registers, end up on
# leaves whose registers lie up to 1.1 mm from the buffer. On route-6 such a
# register came 0.63 ns later than the mean of its group's port registers in
# shift. Every register more than 200 um from its leaf buffer therefore gets a
# buffer of its own cluster (150 um across at most), placed at the cluster's
# centre, and the balance below pads the rest of the leaf to it.
set far_reach [ord::microns_to_dbu 200]
set cluster_reach [ord::microns_to_dbu 150]
set far_buffers 0
foreach net $clock_nets {
  set driver [clock_balance::driver $net]
  if { $driver eq "" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![clock_balance::is_register_clock $iterm] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $far_reach } {
      lappend far [list $x $y $iterm [expr { abs($x - $driver_x) + abs($y - $driver_y) }]]
    }
  }
  set far [lsort -integer -decreasing -index 3 $far]
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] seed_x seed_y
    set cluster {}
    set rest {}
    foreach load $far {
      lassign $load x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_reach } {
        lappend cluster $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      set sum_x [expr { $sum_x + [lindex $load 0] }]
      set sum_y [expr { $sum_y + [lindex $load 1] }]
    }
    set location [list [expr { $sum_x / [llength $cluster] }] [expr { $sum_y / [llength $cluster] }]]
    set output [clock_balance::add_buffer sg13g2_buf_8 $net $location far]
    foreach load $cluster {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr far_buffers
  }
}
puts "Far leaves: $far_buffers buffers"

# DELAY LINE OUTPUTS
# The tree builder moves each group mux to the middle of its group, up to
# 1,100 um away from the delay line that feeds it in shift, and leaves a
# single-load clock net unbuffered. A buffer goes in every 300 um on the way.
foreach group {1 2} {
  set mux_input [[$block findInst u_clock_reset.u_group_mux$group.u_cell] findITerm A1]
  set net [$mux_input getNet]
  lassign [[clock_balance::driver $net] getAvgXY] found source_x source_y
  lassign [$mux_input getAvgXY] found mux_x mux_y
  set length [expr { abs($mux_x - $source_x) + abs($mux_y - $source_y) }]
  set stages [expr { int($length / [ord::microns_to_dbu 300]) }]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set fraction [expr { double($stage) / ($stages + 1) }]
    set location [list [expr { round($source_x + $fraction * ($mux_x - $source_x)) }] \
      [expr { round($source_y + $fraction * ($mux_y - $source_y)) }]]
    set net [clock_balance::add_buffer sg13g2_buf_8 $net $location delay]
    $mux_input disconnect
    $mux_input connect $net
  }
  puts "Group $group delayed clock: [ord::dbu_to_microns $length] um to its mux, $stages buffers"
}

# CLOCK FEEDS
# The clk pad drives about 1 mm of wire to the cluster, and each group mux
# (sg13g2_mux2_1) the wire to the root of its group's tree. A buf_16 at the
# core edge beside the pad, and one beside each group mux, drive them instead.
set pad_output [[$block findInst u_pad_clk.u_cell] findITerm p2c]
lassign [$pad_output getAvgXY] found pad_x pad_y
set core [$block getCoreArea]
set feed_x [expr { min(max($pad_x, [$core xMin]), [$core xMax]) }]
set feed_y [expr { min(max($pad_y, [$core yMin]), [$core yMax]) }]
clock_balance::feed [$pad_output getNet] [list $feed_x $feed_y]
foreach group {0 1 2} {
  set mux [$block findInst u_clock_reset.u_group_mux$group.u_cell]
  set output [clock_balance::feed [[$mux findITerm X] getNet] [$mux getLocation]]
  set ::group_feed($group) [[$output getFirstOutput] getInst]
}

# TEST MUX INPUTS
# In test modes the ADC and SPI domains take group 0 and group 2 through their
# test muxes and their own trees. Each test input gets a buf_16 of its own on
# the group mux output, 800 um from the ADC test mux, so that the balance can
# pad either side apart from the other. The test mux (sg13g2_mux2_1) drove its
# tree's first wire with a 0.85 ns edge on trial T3, so its output gets a
# buf_16 as well.
foreach { domain group } {adc 0 spi 2} {
  set mux [$block findInst u_clock_reset.u_group_mux$group.u_cell]
  set root [[$mux findITerm X] getNet]
  set test_mux [$block findInst u_clock_reset.u_${domain}_clock_mux.u_cell]
  set test_input [$test_mux findITerm A1]
  set output [clock_balance::add_buffer sg13g2_buf_16 $root [$mux getLocation] testfeed]
  $test_input disconnect
  $test_input connect $output
  set ::test_feed($domain) [[$output getFirstOutput] getInst]
  clock_balance::feed [[$test_mux findITerm X] getNet] [$test_mux getLocation]
}

clock_balance::report "Tree before balance"

# CLOCK BALANCE
# Each pass pads against the latest leaf of the pass before, and the new
# buffers are legalized before the next pass times them. The groups are
# balanced on their latest leaves, and each test mux branch on its mean
# against its group's mean, which is what the port skew of the shift mode
# counts from. The ADC and SPI trees are balanced inside in the first pass
# only, in func, where their port registers count against their own mean:
# left unbalanced, the ADC capture registers read 0.65 ns from it on trial
# power-1 (limit 0.6). Later passes would pad them again up to the far ADC
# sample registers, which took 1.4 ns on trial T6.
set group_roots {}
foreach group {0 1 2} {
  set mux [$block findInst u_clock_reset.u_group_mux$group.u_cell]
  lappend group_roots [[$mux findITerm X] getNet]
}
set test_roots {}
foreach domain {adc spi} {
  set mux [$block findInst u_clock_reset.u_${domain}_clock_mux.u_cell]
  lappend test_roots [[$mux findITerm X] getNet]
}
set clock_balance::step 0.16
proc balance_pass { group_roots test_roots } {
  global group_feed test_feed
  foreach root $test_roots {
    clock_balance::run [list $root] 0
  }
  clock_balance::run $group_roots 1
  detailed_placement
  estimate_parasitics -placement
  clock_balance::align_test adc 0 $group_feed(0) $test_feed(adc)
  clock_balance::align_test spi 2 $group_feed(2) $test_feed(spi)
  set target [clock_balance::run $group_roots 1]
  detailed_placement
  estimate_parasitics -placement
  puts [format "Clock balance: latest leaf %.3f ns, %d buffers" $target $clock_balance::inserted]
}

balance_pass $group_roots $test_roots
balance_pass $group_roots {}

# SRAM CLOCK PINS
# Each SRAM goes onto a tree net 0.4 to 1.0 ns ahead of the registers that
# capture its read data. The early clock gives the 7.45 ns read back some of
# the wire delay to its capture row, and it takes up part of the SRAM's hold
# time of about 1 ns on its inputs, whose setup has room to spare. The capture
# rows can belong to another shift group than the SRAM's own clock net, and
# one group's leaves came 0.2 ns later than the capture row's, so every
# group's tree is searched and the lead counts from the capture row. In func
# and capture the groups are one clock, and in shift the SRAMs are idle. Only
# nets that buffers drive are taken, so no SRAM sits behind a clock gate, and
# a net keeps to the fanout limit of 8. Two more balance passes then make up
# for the SRAM loads, which the balance leaves out.
proc tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]] } {
      lappend nets {*}[tree_nets [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $nets
}

# Earliest clock arrival at the registers behind a net, through buffers and
# inverters.
proc capture_arrival { net } {
  set earliest 1e9
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set earliest [expr { min($earliest, [capture_arrival [$output getNet]]) }]
        }
      }
    } elseif { [string match sg13g2_*df* $master] } {
      set pin [sta::find_pin "[$inst getName]/CLK"]
      set earliest [expr { min($earliest, [get_property $pin arrival_max_rise]) }]
    }
  }
  return $earliest
}

set_case_analysis 1 [get_ports test_mode]
set candidates {}
foreach root $group_roots {
  lappend candidates {*}[tree_nets $root]
}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst clock_net]
  if { $property eq "NULL" } {
    continue
  }
  set leaf_arrival 1e9
  foreach iterm [$inst getITerms] {
    if { [string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      set leaf_arrival [expr { min($leaf_arrival, [capture_arrival [$iterm getNet]]) }]
    }
  }
  if { $leaf_arrival >= 1e9 } {
    utl::error FLW 911 "No register captures the read data of [$inst getName]."
  }
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # A driver outside the pin's channel reaches it only round the macro rows.
  # The search takes a driver in the channel with the full lead first, then
  # one in the channel with a smaller lead, and only then one outside it,
  # whose distance counts five times. With the full lead required, ET1 found
  # no driver in its channel and was hung on one 1,952 um away.
  set best ""
  foreach { lead_min inside } { 0.4 1 0.0 1 0.4 0 } {
    set best_distance 1e12
    foreach net $candidates {
      set source [clock_balance::driver $net]
      set loads [expr { [llength [$net getITerms]] - 1 }]
      if { $loads >= 8 || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]] } {
        continue
      }
      set lead [expr { $leaf_arrival - [clock_balance::arrival $source] }]
      if { $lead < $lead_min || $lead > 1.0 } {
        continue
      }
      lassign [$source getAvgXY] found source_x source_y
      set rise [expr { abs($source_y - $pin_y) }]
      if { $rise > [ord::microns_to_dbu 150] } {
        if { $inside } {
          continue
        }
        set rise [expr { 5 * $rise }]
      }
      set distance [expr { abs($source_x - $pin_x) + $rise }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
        set best_lead $lead
      }
    }
    if { $best ne "" } {
      break
    }
  }
  if { $best eq "" } {
    utl::error FLW 910 "No clock tree net can take [$inst getName]/A_CLK."
  }
  $clock_pin connect $best

  # The macro's clock pin is a large load at the end of a wire across the
  # channel. With buf_4 leaves trial power-1 read 0.81 ns of slew there at
  # slow (limit 0.595), so the net's driver takes the branch buffer's drive.
  [[clock_balance::driver $best] getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  puts [format "SRAM clock [$inst getName]/A_CLK on [$best getName], weighted distance %.0f um,\
    lead %.3f ns, capture row clocked at %.3f ns" [ord::dbu_to_microns $best_distance] $best_lead \
    $leaf_arrival]
}
set_case_analysis 0 [get_ports test_mode]

balance_pass $group_roots {}
balance_pass $group_roots {}

# TIMING REPAIR
# The func constraints are read again on the finished tree, so that port
# budgets count from its real latency.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair skips nets under case analysis, which left scan_en driving all 7,600
# scan flops from its pad. The test pins are freed for one repair_design, so
# that their nets get buffer trees, and then held again as in the SDC.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper

# SRAM INPUT DIODES
# The SRAM's LEF gives each input its gate area but not the macro's own
# Metal2, so check_antennas passes nets that break the ratio in the GDS: on
# route-8 the stricter antenna deck read 226.9 against 200 on a TR1 input.
# Every SRAM input that a cell drives gets a diode in the first row beyond the
# halo at its pin, which the placer moves to the nearest free site. Tied
# inputs have short nets and clock pins sit on the tree, so both are left out.
# The step runs only with SRAM_DIODES=1 (see config_route.mk).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if { !$::env(SRAM_DIODES) || [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } {
        set tied 1
      }
    }
    if { $tied } {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set below [expr { [$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax] }]
    set y ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box xMin] > $x || [$row_box xMax] < $x + [$diode_master getWidth] } {
        continue
      }
      if { $below && [$row_box yMax] <= [$macro_box yMin] && ($y eq "" || [$row_box yMin] > $y) } {
        set y [$row_box yMin]
      }
      if { !$below && [$row_box yMin] >= [$macro_box yMax] && ($y eq "" || [$row_box yMin] < $y) } {
        set y [$row_box yMin]
      }
    }
    if { $y eq "" } {
      utl::error FLW 923 "No row beside [$inst getName]/[[$iterm getMTerm] getName] for its diode."
    }
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "SRAM input diodes: $diodes"

detailed_placement
global_connect
estimate_parasitics -placement

# SUMMARY
clock_balance::report "Tree after repair"
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}
puts [format "Hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 cell area" \
  $hold_count $hold_area [expr { 100 * $hold_area / $cell_area }] $cell_area]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [expr { 1e9 * [sta::worst_slack_scene $scene max] }] \
    [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene max] }] \
    [expr { 1e9 * [sta::worst_slack_scene $scene min] }]]
}
report_clock_skew -scenes slow
report_clock_skew -scenes fast
