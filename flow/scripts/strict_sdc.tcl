# STRICT SDC
# While an SDC file is read, an object query that matches nothing stops the
# run, where the timer would only warn and drop the constraint.
if { [info commands ::sta::sta_warn_loose] eq "" } {
  set ::sdc_strict 0

  rename ::sta::sta_warn ::sta::sta_warn_loose
  proc ::sta::sta_warn { id message } {
    if { $::sdc_strict && [string match "*not found*" $message] } {
      utl::error FLW 900 "SDC object matches nothing: $message"
    }
    ::sta::sta_warn_loose $id $message
  }

  # CORE LIMITS
  # Every constraint file that the flow reads is followed by the core's own
  # limits (CORE_LIMITS_SDC), so that each repair step works to them.
  rename ::read_sdc ::read_sdc_loose
  proc ::read_sdc { args } {
    set ::sdc_strict 1
    try {
      ::read_sdc_loose {*}$args
      if { [info exists ::env(CORE_LIMITS_SDC)] && [lindex $args end] ne $::env(CORE_LIMITS_SDC) } {
        ::read_sdc_loose $::env(CORE_LIMITS_SDC)
      }
    } finally {
      set ::sdc_strict 0
    }
  }
}
