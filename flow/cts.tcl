# Clock trees, the skew schedule and timing repair after the tree
# Both corners in one session, so hold repair sees FF. common.tcl reads
# LIBS_SS without a corner, so we empty it there and read the views here.
set libs_ss $::env(LIBS_SS)
set ::env(LIBS_SS) {}
source flow/common.tcl
source flow/skew_schedule.tcl
define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(OUT_DIR)/6_place_detail.odb
set block [ord::get_db_block]
set schedule [read_schedule $::env(SKEW_SCHEDULE)]

read_constraints $::env(SDC_FUNC)
set_flow_rc
set_dont_use $::env(DONT_USE)

# SRAM clock pins off the tree
# The tree builder puts every macro on one late macro tree, and hold repair
# at the SRAM inputs then runs out of buffers. We clock the SRAMs from our
# own early branch once the register trees are built.
set sram_group ""
foreach group $schedule {
  if {[dict get $group name] eq "sram"} {
    set sram_group $group
  }
}
if {$sram_group eq ""} {
  utl::error FLW 80 "the schedule has no sram group"
}
set sram_iterms [group_iterms $sram_group]
set sram_clock_net [[lindex $sram_iterms 0] getNet]
foreach iterm $sram_iterms {
  $iterm disconnect
}
utl::report "[llength $sram_iterms] SRAM clock pins taken off [$sram_clock_net getName]"

# Register trees
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latencies of the unscheduled registers
set reference {}
foreach clock {clk_core clk_tx clk_pcie clk_rx} {
  set arrivals {}
  foreach pin [unscheduled_pins $clock $schedule] {
    set arrival [clock_arrival $pin]
    if {$arrival >= 0} {
      lappend arrivals $arrival
    }
  }
  dict set reference $clock [mean $arrivals]
  utl::report [format "%s: %d unscheduled registers, latency %.1f to %.1f ps, mean %.1f" \
    $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}

# SRAM branch
# A root buffer beside the clock port drives a trunk to one buffer at each
# macro clock pin, so every SRAM sees two stages against the register
# tree's depth. Delay buffers in front of a macro's own buffer then bring
# it to the offset in steps of about one BUFx2.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [to_microns [$port_box xCenter]]
set port_y [to_microns [$port_box yCenter]]
set trunk [odb::dbNet_create $block sram_clock_trunk]
$trunk setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] sram_clock_root]
$root setLocation [microns $port_x] [microns $port_y]
$root setPlacementStatus PLACED
[$root findITerm A] connect $sram_clock_net
[$root findITerm Y] connect $trunk
set sram_buffers {}
foreach iterm $sram_iterms {
  set name [string map {. _ [ _ ] _} [plain_name [$iterm getInst]]]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)] sram_clock_$name]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$buffer findITerm A] connect $trunk
  lappend sram_buffers [list $name $iterm]
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

set target [expr {[dict get $reference clk_core] + [dict get $sram_group offset]}]
foreach entry $sram_buffers {
  lassign $entry name iterm
  set pin [iterm_pin $iterm]
  lassign [build_delay [get_pins sram_clock_$name/A] [list $pin] $target sram_delay_$name] stages arrival
  utl::report [format "%s: %d delay buffers, %.1f ps against %.1f" [get_full_name $pin] $stages $arrival $target]
}

# clk_tx root
# clk_tx and clk_core registers trade data every tx cycle, but clk_tx gets a
# far smaller tree. Delay stages at its root bring it to the clk_core mean.
set tx_net [get_nets [[[$block findBTerm clk_tx] getNet] getName]]
set tx_loads [get_pins -of_objects $tx_net -filter "direction == input"]
lassign [build_delay $tx_loads [unscheduled_pins clk_tx $schedule] [dict get $reference clk_core] clk_tx_delay] stages arrival
utl::report [format "clk_tx root: %d delay buffers, mean arrival %.1f ps against %.1f" \
  $stages $arrival [dict get $reference clk_core]]

# Register groups
# The tree builder ignores set_clock_latency on pins, so each group gets
# delay buffers on its own leaf nets, one net at a time.
foreach group $schedule {
  set offset [dict get $group offset]
  if {[dict get $group name] eq "sram" || $offset < $::env(CTS_DELAY_STEP_PS) / 2.0} {
    if {[dict get $group name] ne "sram" && $offset < 0} {
      utl::warn FLW 81 "[dict get $group name]: early offsets of registers are not built here"
    }
    continue
  }
  set target [expr {[dict get $reference [dict get $group clock]] + $offset}]
  set leaves {}
  foreach iterm [group_iterms $group] {
    dict lappend leaves [[$iterm getNet] getName] [iterm_pin $iterm]
  }
  foreach leaf [dict keys $leaves] {
    set pins [dict get $leaves $leaf]
    set prefix [dict get $group name]_delay_[string map {. _ [ _ ] _ / _} $leaf]
    build_delay $pins $pins $target $prefix
  }
}

# Constraints against the built tree
# The port budgets read the mean arrival at the registers, which only
# exists once the tree is built, so the SDC is read a second time.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc
estimate_parasitics -placement
report_clock_latency
report_clock_skew -setup

# Repair after the tree
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)

set fences [lift_fences]
detailed_placement
set outside [restore_fences $fences]
if {$outside > 0} {
  utl::error FLW 82 "$outside fenced cells ended outside their channel after the tree"
}
check_placement -verbose
global_connect
check_supply_pins

# Reports
estimate_parasitics -placement
set reports $::env(OUT_DIR)/reports
report_clock_latency > $reports/7_cts_latency.txt
report_clock_skew -setup >> $reports/7_cts_latency.txt
report_clock_skew -hold >> $reports/7_cts_latency.txt
report_tns > $reports/7_cts_slack.txt
report_wns >> $reports/7_cts_slack.txt
report_worst_slack -max >> $reports/7_cts_slack.txt
report_worst_slack -min >> $reports/7_cts_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/7_cts_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/7_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/7_cts_paths.txt

write_stage 7_cts
