# Lists the scan inputs (SCD) of one test mode that miss hold by less than
# the margin at either corner, each with its hold and setup slack in ns.
# Path ends die with the next path search, so the hold list is copied first.
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::scan_hold_margin]
set holds {}
foreach end $ends {
  set name [get_full_name [$end pin]]
  if { [string match */SCD $name] } {
    lappend holds $name [expr { 1e9 * [$end slack] }]
  }
}
puts "Scan hold: [llength $ends] endpoints within the margin, [expr { [llength $holds] / 2 }] scan inputs"

set file [open $::scan_hold_list w]
foreach { name hold } $holds {
  set setup_ends [find_timing_paths -path_delay max -to [sta::find_pin $name]]
  if { [llength $setup_ends] != 1 } {
    error "no setup path to $name"
  }
  set setup [expr { 1e9 * [[lindex $setup_ends 0] slack] }]
  puts $file [format "%s %.4f %.4f" $name $hold $setup]
}
close $file
