# Insertion delay of every clock, macros included
source scripts/clock_session.tcl
set limit $::env(INSERTION_LIMIT_PS)

foreach clock $clocks {
  set arrivals [pin_arrivals [all_registers -clock $clock -clock_pins]]
  set worst [tcl::mathfunc::max {*}$arrivals]
  verdict [expr {$worst <= $limit}] insertion [format "%s: %d sinks, latest %.1f ps (limit %d)" \
    $clock [llength $arrivals] $worst $limit]
}
finish
