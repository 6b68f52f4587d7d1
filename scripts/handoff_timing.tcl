# Hand-off constraints read back on the hand-off netlist and SPEF, one mode and corner a session
set package $::env(HANDOFF_PACKAGE)
set mode $::env(HANDOFF_MODE)
set corner [string toupper $::env(HANDOFF_CORNER)]

proc stop {message} {
  puts "FAIL  timing $::mode $::corner: $message"
  exit 1
}

foreach name [list pts.v pts.spef pts_$mode.sdc] {
  if {![file readable $package/$name]} {
    stop "$package/$name is missing"
  }
}

# Kit and package
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_verilog $package/pts.v
link_design pts
sta::redirect_string_begin
read_spef $package/pts.spef
set text [sta::redirect_string_end]
puts -nonewline $text
if {[regexp -line {^.*not found.*$} $text miss]} {
  stop "pts.spef does not fit pts.v: $miss"
}

# Parasitics on every loaded net
# Unread inputs, unused macro outputs and ties have drivers without loads,
# which the extractor leaves out, so only drivers with a load count here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set port [get_ports -quiet [get_full_name $net]]
  if {$port ne "" && [get_property $port direction] eq "output"} {
    incr loads
  }
  if {$loads > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  stop "pts.spef has no parasitics for [llength $unannotated] loaded drivers, first: [lindex $unannotated 0]"
}
puts "parasitics on every loaded net of pts.v"

# Constraints
# The package SDC must stand alone, so a source command in it stops the read.
# Every object it names must match, as in the flow's own stages.
rename ::source ::handoff_source
proc ::source {args} {
  error "the SDC sources $args"
}
sta::redirect_string_begin
set failed [catch {read_sdc $package/pts_$mode.sdc} message]
set text [sta::redirect_string_end]
rename ::source {}
rename ::handoff_source ::source
puts -nonewline $text
if {$failed} {
  stop "reading pts_$mode.sdc failed: $message"
}
set misses [regexp -all -inline -line {^.*not found.*$} $text]
if {[llength $misses] > 0} {
  stop "pts_$mode.sdc names [llength $misses] objects that match nothing, first: [lindex $misses 0]"
}

# Worst slack
# Library time is in ps, so the figures are in ns to match the signoff report.
set setup [expr {[worst_slack -max] / 1000.0}]
set hold [expr {[worst_slack -min] / 1000.0}]
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
puts [format "slack  %-5s %-2s setup %+.6f ns  hold %+.6f ns" $mode $corner $setup $hold]

# Interfaces and the clk_core to clk_tx boundary
# Worst paths through each interface, and between the two synchronous clocks,
# whose pins the chip must keep aligned.
proc worst_through {name args} {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
      stop "no timed path for $name"
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  puts [format "port   %-5s %-2s %-18s setup %+8.1f ps  hold %+8.1f ps" $::mode $::corner $name {*}$slacks]
}

if {$mode eq "func"} {
  worst_through "PHY out" -to [get_ports {phy_tx_data[*] phy_tx_header[*] phy_tx_first phy_tx_valid}]
  worst_through "rxt in" -from [get_ports {rxt_event_data[*] rxt_event_valid}]
  worst_through "rxt out" -to [get_ports rxt_event_ready]
  worst_through "display in" -from [get_ports {disp_pkt_data[*] disp_pkt_valid}]
  worst_through "display out" -to [get_ports disp_pkt_ready]
  worst_through "PCIe in" -from [get_ports {pcie_beat_data[*] pcie_beat_queue[*] pcie_beat_first pcie_beat_valid}]
  worst_through "PCIe out" -to [get_ports pcie_beat_ready]
  worst_through "clk_core to clk_tx" -from [get_clocks clk_core] -to [get_clocks clk_tx]
  worst_through "clk_tx to clk_core" -from [get_clocks clk_tx] -to [get_clocks clk_core]
}
