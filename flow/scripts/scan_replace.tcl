# SCAN FLOPS
# Every flop, including the kit flops of the synchronizers, is replaced by the
# scan flop with the same outputs and drive. The instance keeps its name and
# its nets, so a negative-edge flop keeps the inverted clock in front of it.
# It runs at the floorplan, so that utilization and placement see the scan
# flops.
set block [ord::get_db_block]
set db [ord::get_db]

set twins [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2]

# SCAN ENABLE
# SCE takes the core side of the scan_en pad, the net that the clock gates
# already use.
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_enable NULL
foreach iterm [$scan_port_net getITerms] {
  set pad [$iterm getInst]
  if { [[$pad getMaster] isPad] } {
    set scan_enable [[$pad findITerm p2c] getNet]
  }
}
if { $scan_enable eq "NULL" } {
  error "no core-side net behind the scan_en pad"
}

# SCAN DATA TIES
# SCD is tied until the chains are stitched after placement. A flop whose
# reset is tied high puts SCD on the same tie cell, and a flop with a real
# reset gets a tie cell of its own.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

proc tie_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# REPLACEMENT
set replaced 0
set new_ties 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $twins $master_name] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable

  set reset [dict get $connections RESET_B]
  if { [tie_driver $reset] } {
    [$flop findITerm SCD] connect $reset
  } else {
    set tie [odb::dbInst_create $block $tie_master "${name}_scan_tie"]
    set tie_net [odb::dbNet_create $block "${name}_scan_tie"]
    [$tie findITerm $tie_pin] connect $tie_net
    [$flop findITerm SCD] connect $tie_net
    incr new_ties
  }
  incr replaced
}

set plain 0
foreach inst [$block getInsts] {
  if { [dict exists $twins [[$inst getMaster] getName]] } {
    incr plain
  }
}
if { $replaced == 0 || $plain != 0 } {
  error "scan replacement left $plain plain flops after replacing $replaced"
}
utl::info FLW 901 "Scan flops: $replaced flops replaced, SCE on [$scan_enable getName],\
  $new_ties tie cells added for SCD."
