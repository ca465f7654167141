# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock nets here,
# with the net's name kept on the instance, and post_cts.tcl joins them to the
# register tree of the same group.
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm A_CLK]
  if { ![[$inst getMaster] isBlock] || $clock_pin eq "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  odb::dbStringProperty_create $inst clock_net [$net getName]
  $clock_pin disconnect
  puts "SRAM clock [$inst getName]/A_CLK taken off [$net getName]"
}

