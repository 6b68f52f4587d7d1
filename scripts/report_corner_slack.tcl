# Setup and hold slack at one corner, read by the run records
source scripts/clock_session.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} elseif {[info exists ::env(CHECK_GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
}
foreach min_max {max min} {
  set paths [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + 1e12 * [$path slack]}]
  }
  set worst [worst_slack -$min_max]
  puts [format "%s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" $corner \
    [expr {$min_max eq "max" ? "setup" : "hold"}] $worst $total [llength $paths]]
}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
