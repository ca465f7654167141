proc fail { message } {
  puts "HANDOFF VIEWS FAIL: $message"
  exit 1
}

foreach name {HANDOFF_ODB HANDOFF_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set prefix $::env(HANDOFF_DIR)/hammerhead

# NETLISTS AND ABSTRACT
# Without HANDOFF_CORNER the session writes the views that need no timing.
if { ![info exists ::env(HANDOFF_CORNER)] } {
  read_db $::env(HANDOFF_ODB)

  # The netlist for timing keeps the antenna diodes, since the SPEF names
  # their pins. The supply netlist also keeps the I/O fillers and corners,
  # which carry the ring supplies and substrate ties that LVS sees. Core
  # fillers and bond pads hold no devices and stay out of both.
  set no_devices {}
  set ring_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      switch [$master getType] {
        COVER - CORE_SPACER { lappend no_devices [$master getName] }
        PAD_SPACER { lappend ring_only [$master getName] }
      }
    }
  }
  write_verilog -remove_cells [concat $no_devices $ring_only] $prefix.v
  write_verilog -include_pwr_gnd -remove_cells $no_devices ${prefix}_pg.v
  write_abstract_lef -bloat_occupied_layers $prefix.lef
  exit
}

# CORNER VIEWS
# One corner a session, since with several corners loaded the timing view
# mixes their delays.
foreach name {HANDOFF_LIBS HANDOFF_RCX_RULES HANDOFF_RC_SCALE HANDOFF_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)
foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_RCX_RULES) $::env(HANDOFF_SDC) {*}$::env(HANDOFF_LIBS)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# PARASITICS
# The platform has one OpenRCX model. A corner scales both capacitances by
# HANDOFF_RC_SCALE after extraction and keeps the nominal resistance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $::env(HANDOFF_RC_SCALE) -gndc_factor $::env(HANDOFF_RC_SCALE)
write_spef ${prefix}_$corner.spef
read_spef ${prefix}_$corner.spef

# CONSTRAINTS
# The board driver of the SDC is skipped while it is read. write_timing_model
# would count it into every input arc, and the integrator adds its own.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name hammerhead_$corner ${prefix}_$corner.lib
