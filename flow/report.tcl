# Placement report: slack per clock, size, Vt mix and the worst paths
set report_file $::env(OUT_DIR)/reports/6_place_detail.txt
set report [open $report_file w]
puts $report "# Written by flow/report.tcl at BANK_COUNT $::env(BANK_COUNT), SS, [expr {100 * $::env(OCV_DERATE)}]% OCV, SDC $::env(SDC_FUNC)"
puts $report ""
puts $report [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $worst] == 0} {
    puts $report [format "%-10s %10s %12s %10s" $name - - -]
    continue
  }
  # Path ends die with the next search, so read each slack at once
  set wns [expr {min(0.0, [[lindex $worst 0] slack])}]
  set failing [find_timing_paths -path_delay max -path_group $name \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [$path slack]}]
  }
  puts $report [format "%-10s %10.1f %12.1f %10d" $name [expr {1e12 * $wns}] [expr {1e12 * $total}] [llength $failing]]
}

# Size
set counts [dict create all 0 macros 0 taps 0 flops 0 clock_gates 0 lvt 0 rvt 0 slvt 0 buffers 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  switch -glob $name {
    TAPCELL* { dict incr counts taps }
    SDF* - DFF* - ASYNC* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    BUF* { dict incr counts buffers }
  }
  switch -glob $name {
    *_75t_SL { dict incr counts slvt }
    *_75t_R { dict incr counts rvt }
    *_75t_L { dict incr counts lvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [to_microns [$box getDX]] * [to_microns [$box getDY]]}]
  }
}
set cells [expr {[dict get $counts all] - [dict get $counts macros]}]
puts $report ""
puts $report [format "%-34s %d" "placed instances" [dict get $counts all]]
puts $report [format "%-34s %d" "standard cells, taps included" $cells]
puts $report [format "%-34s %d" "tap cells" [dict get $counts taps]]
puts $report [format "%-34s %d" "flops" [dict get $counts flops]]
puts $report [format "%-34s %d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "%-34s %d" "buffers" [dict get $counts buffers]]
puts $report [format "%-34s %d" "macros" [dict get $counts macros]]
puts $report [format "%-34s %.1f um2" "standard cell area" $cell_area]
puts $report [format "%-34s %.1f %%" "utilization, macros included" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-34s %.1f %%" "standard cell density outside macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
foreach vt {lvt rvt slvt} {
  puts $report [format "%-34s %.1f %%" "cells in [string toupper $vt]" [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
close $report

report_design_area >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/reports/6_place_detail_paths.txt
