# Worst func-mode path of each class at one corner, read by the run records
source scripts/clock_session.tcl

set macros [get_cells -quiet *.u_macro]
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
if {[llength $macros] == 0 || [llength $macro_inputs] == 0} {
  error "no SRAM macro pins found"
}
set classes [list \
  "SRAM inputs"          [list -to $macro_inputs] \
  "SRAM read"            [list -from $macros] \
  "grant"                [list -to [get_cells u_scheduler.grant_*]] \
  "merge in"             [list -to [get_cells u_deferred_ack.merge_*]] \
  "merge out"            [list -from [get_cells u_deferred_ack.merge_*]] \
  "deficit"              [list -to [get_cells u_scheduler.deficit_*]] \
  "status counters"      [list -to [get_cells {u_config.read_drop_count* u_config.replay_count* u_config.stale_ack_count*
                                               u_pcie_ingress.stat_flit_drop* u_rx_events.stat_event_drop*}]] \
  "any"                  {}]

foreach {name selection} $classes {
  foreach min_max {max min} {
    set paths [find_timing_paths -path_delay $min_max -sort_by_slack {*}$selection]
    if {[llength $paths] == 0} {
      error "no path for $name"
    }
    set path [lindex $paths 0]
    puts [format "class %-5s %-6s %-15s %+8.1f ps  %s -> %s" $corner \
      [expr {$min_max eq "max" ? "setup" : "hold"}] $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
