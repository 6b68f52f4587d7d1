# Built latency of every schedule group against its offset
source scripts/clock_session.tcl
set tolerance $::env(SCHEDULE_TOLERANCE_PS)

set reference {}
set latest {}
foreach clock $clocks {
  set arrivals [pin_arrivals [unscheduled_pins $clock $schedule]]
  dict set reference $clock [mean $arrivals]
  dict set latest $clock [tcl::mathfunc::max {*}$arrivals]
}

set offsets {}
foreach group $schedule {
  set name [dict get $group name]
  set clock [dict get $group clock]
  set offset [dict get $group offset]
  dict set offsets $name $offset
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
  set worst [expr {max(abs([tcl::mathfunc::max {*}$arrivals] - [dict get $reference $clock] - $offset),
                       abs([tcl::mathfunc::min {*}$arrivals] - [dict get $reference $clock] - $offset))}]
  verdict [expr {$worst <= $tolerance}] schedule [format \
    "%s: %d pins, mean %+.1f ps against %+d, worst pin %.1f ps off (limit %d)" \
    $name [llength $pins] $built $offset $worst $tolerance]

  # A late offset must leave the insertion limit intact
  if {$offset > 0} {
    set room [expr {$::env(INSERTION_LIMIT_PS) - $tolerance - [dict get $latest $clock]}]
    verdict [expr {$offset <= $room}] schedule [format "%s: late offset %d ps against %.1f ps of room" $name $offset $room]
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
