# RESERVED PADS
# A reserved pad has no core connection, but it overlaps its bond pad, so the
# layout joins the two pad pins. They get a net of their own, as LVS reads it.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_IOPadAnalog" } {
    continue
  }
  set bond [[ord::get_db_block] findInst [regsub {u_cell$} [$inst getName] u_bond]]
  if { $bond eq "NULL" } {
    utl::error FLW 930 "No bond pad for [$inst getName]."
  }
  set net [odb::dbNet_create [ord::get_db_block] [lindex [split [$inst getName] .] 0]_bond]
  [$inst findITerm pad] connect $net
  [$bond findITerm pad] connect $net
  puts "Reserved pad [$inst getName] joined to [$bond getName] by [$net getName]"
}
