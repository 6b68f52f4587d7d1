# Built latency of every schedule group against its offset
source scripts/clock_session.tcl
set tolerance $::env(SCHEDULE_TOLERANCE_PS)

set reference {}
set latest {}
foreach clock $clocks {
  set arrivals [pin_arrivals [unscheduled_pins $clock $schedule]]
  dict set reference $clock [mean $arrivals]
  dict set latest $clock [tcl::mathfunc::max {*}$arrivals]
  puts [format "reference %s %s %.2f" $corner $clock [dict get $reference $clock]]
}

# Offsets are written at SS. At another corner each is scaled by the ratio of
# the clock's unscheduled mean latency there to that at SS, which the SS run
# of this check prints.
set scale {}
foreach clock $clocks {
  dict set scale $clock 1.0
}
if {$corner ne "SS"} {
  set handle [open $::env(SCHEDULE_SS_LOG)]
  set ss_reference {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^reference SS (\S+) ([-0-9.]+)$} $line -> clock value]} {
      dict set ss_reference $clock $value
    }
  }
  close $handle
  foreach clock $clocks {
    if {![dict exists $ss_reference $clock]} {
      error "$::env(SCHEDULE_SS_LOG) gives no SS reference for $clock"
    }
    dict set scale $clock [expr {[dict get $reference $clock] / [dict get $ss_reference $clock]}]
  }
}

set offsets {}
foreach group $schedule {
  set name [dict get $group name]
  set clock [dict get $group clock]
  set offset [dict get $group offset]
  dict set offsets $name $offset
  set expected [expr {$offset * [dict get $scale $clock]}]
  set iterms [group_iterms $group]
  if {[llength $iterms] == 0} {
    verdict 0 schedule "$name: [dict get $group pattern] matches no clock pin"
    continue
  }
  set pins {}
  foreach iterm $iterms {
    lappend pins [iterm_pin $iterm]
  }
  set arrivals [pin_arrivals $pins]
  set built [expr {[mean $arrivals] - [dict get $reference $clock]}]
  set worst [expr {max(abs([tcl::mathfunc::max {*}$arrivals] - [dict get $reference $clock] - $expected),
                       abs([tcl::mathfunc::min {*}$arrivals] - [dict get $reference $clock] - $expected))}]
  verdict [expr {$worst <= $tolerance}] schedule [format \
    "%s: %d pins, mean %+.1f ps against %+.1f (%+d at SS, scale %.3f), worst pin %.1f ps off (limit %d)" \
    $name [llength $pins] $built $expected $offset [dict get $scale $clock] $worst $tolerance]

  # A late offset must leave the insertion limit intact
  if {$offset > 0} {
    set room [expr {$::env(INSERTION_LIMIT_PS) - $tolerance - [dict get $latest $clock]}]
    verdict [expr {$expected <= $room}] schedule [format "%s: late offset %.1f ps against %.1f ps of room" $name $expected $room]
  }
}

# Deficit counters stay at zero or early, and never at a late grant offset
if {[dict exists $offsets deficit] && [dict exists $offsets grant]} {
  set deficit [dict get $offsets deficit]
  set grant [dict get $offsets grant]
  verdict [expr {$deficit <= 0 && ($grant == 0 || $deficit != $grant)}] schedule \
    "deficit offset $deficit ps, grant offset $grant ps"
} else {
  verdict 0 schedule "the schedule needs both a grant and a deficit group"
}
finish
