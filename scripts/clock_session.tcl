# Session for the clock checks: one corner, the built tree and its SDC
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]

# common.tcl reads LIBS_SS, so the FF session points it at the FF views
set ::env(LIBS_SS) $::env(LIBS_$corner)
source flow/common.tcl
source flow/skew_schedule.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc
# On the routed database the extracted parasitics stand in for the estimate
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set schedule_file [expr {[info exists ::env(CHECK_SCHEDULE)] ? $::env(CHECK_SCHEDULE) : $::env(SKEW_SCHEDULE)}]
set schedule [read_schedule $schedule_file]
set clocks {clk_core clk_tx clk_pcie clk_rx}
set failed 0

proc verdict {pass name text} {
  global corner failed
  puts [format "%-5s %-10s %s %s" [expr {$pass ? "ok" : "FAIL"}] $name $corner $text]
  if {!$pass} {
    set failed 1
  }
}

proc pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival < 0} {
      error "[get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc finish {} {
  global failed
  exit $failed
}

# Taps, fill and decap have only supply pins, and stay out of cell counts
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}
