# Clock trees, the skew schedule and timing repair after the tree
# Both corners in one session, so hold repair sees FF. common.tcl reads
# LIBS_SS without a corner, so we empty it there and read the views here.
set libs_ss $::env(LIBS_SS)
set ::env(LIBS_SS) {}
source flow/common.tcl
source flow/skew_schedule.tcl
source flow/legalize.tcl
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

# Clock gates
# Synthesis maps the gates to RVT ICGx1, which then drives a whole subtree.
set gate_master [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
utl::report "$gate_count clock gates swapped to $::env(CTS_CLOCK_GATE)"

# Register trees
# Levels are balanced, since gated branches otherwise end up to 45 ps later
# than the free ones.
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -repair_clock_nets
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
# A root buffer beside the clock port drives one buffer in each macro
# column's channel, and that drives a buffer at each macro's clock pin.
# Delay stages at the root bring the latest macro to the target, and each
# macro gets its own stages for the rest. A flat trunk to all 23 macro
# buffers was 60 ps too late at the far rows.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk [odb::dbNet_create $block sram_clock_trunk]
$trunk setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] sram_clock_root]
$root setLocation [$port_box xCenter] [expr {[$port_box yCenter] - [microns 2.0]}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $sram_clock_net
[$root findITerm Y] connect $trunk

set columns [dict create]
foreach iterm $sram_iterms {
  set column west
  regexp {gen_column\[(\d+)\]} [plain_name [$iterm getInst]] -> column
  dict lappend columns $column $iterm
}
dict for {column iterms} $columns {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)] sram_clock_buffer_$column]
  $buffer setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$column]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  # A macro's clock pin loads about 25 fF, so each gets its own buffer
  foreach iterm $iterms {
    set name [string map {. _ [ _ ] _} [plain_name [$iterm getInst]]]
    set box [$iterm getBBox]
    set macro_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)] sram_clock_buffer_$name]
    $macro_buffer setLocation [$box xCenter] [$box yCenter]
    $macro_buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block sram_clock_$name]
    $macro_net setSigType CLOCK
    [$macro_buffer findITerm A] connect $net
    [$macro_buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net
  }
  utl::report "SRAM column $column: [llength $iterms] macros"
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

set target [expr {[dict get $reference clk_core] + [dict get $sram_group offset]}]
set sram_pins {}
foreach iterm $sram_iterms {
  lappend sram_pins [iterm_pin $iterm]
}
lassign [build_delay [get_pins sram_clock_root/A] $sram_pins $target sram_delay_root max] stages arrival
utl::report [format "SRAM root: %d delay buffers, latest macro %.1f ps against %.1f" $stages $arrival $target]
foreach iterm $sram_iterms {
  set pin [iterm_pin $iterm]
  set name [string map {. _ [ _ ] _} [plain_name [$iterm getInst]]]
  lassign [build_delay [get_pins sram_clock_buffer_$name/A] [list $pin] $target sram_delay_$name] stages arrival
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

# scan_en is left free for hold repair, so the shift paths from QN to the
# next SI get their buffers too. Shift hold does not depend on the period.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]

legalize_fenced "the tree"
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
