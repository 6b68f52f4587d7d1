# Global routing, then setup and hold repair on the routed estimate
# Both corners are loaded, as in the tree stage, so hold is repaired at FF.
set libs_ss $::env(LIBS_SS)
set ::env(LIBS_SS) {}
source flow/common.tcl
source flow/legalize.tcl
source flow/skew_schedule.tcl
source /opt/signoff/sdc.tcl
define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(OUT_DIR)/7_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc
set_dont_use $::env(DONT_USE)

# Routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose \
  -congestion_report_file $::env(OUT_DIR)/reports/8_route_global_congestion.rpt

set reports $::env(OUT_DIR)/reports
estimate_parasitics -global_routing
report_tns > $reports/8_route_global_before_repair.txt
report_wns >> $reports/8_route_global_before_repair.txt
report_worst_slack -max >> $reports/8_route_global_before_repair.txt
report_worst_slack -min >> $reports/8_route_global_before_repair.txt

# SRAM offsets
# Routed clock wires are faster than the tree stage's estimate, and the
# register trees gain more from that than the short SRAM branch. In run 6
# the SRAMs ended up to 21 ps early. A macro more than half a delay step
# early gets another stage in front of its own buffer.
# The legalizer's grid must exist before insert_buffer places a buffer, or
# insert_buffer crashes (SIGFPE in pointOffMacro). The placement is already
# legal, so this moves nothing.
legalize_fenced "global routing"

set schedule [read_schedule $::env(SKEW_SCHEDULE)]
foreach group $schedule {
  if {[dict get $group name] eq "sram"} {
    set sram_group $group
  }
}
set arrivals {}
foreach pin [unscheduled_pins clk_core $schedule] {
  lappend arrivals [clock_arrival $pin]
}
set target [expr {[mean $arrivals] + [dict get $sram_group offset]}]
foreach iterm [group_iterms $sram_group] {
  set pin [iterm_pin $iterm]
  set early [expr {$target - [clock_arrival $pin]}]
  if {$early > $::env(CTS_DELAY_STEP_PS) / 2.0} {
    set name [string map {. _ [ _ ] _} [plain_name [$iterm getInst]]]
    lassign [[$block findInst sram_clock_buffer_$name] getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [get_pins sram_clock_buffer_$name/A] \
      -location [list [to_microns $x] [to_microns $y]] \
      -buffer_name sram_delay_route_$name -net_name sram_delay_route_$name
    utl::report [format "%s: %.1f ps early against %.1f, one delay stage added" [get_full_name $pin] $early $target]
  }
}

# Port buffers
# The stitch joins scan_in straight to the first SI, so a port can meet a
# flop with no buffer between them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    lappend loads [iterm_pin $iterm]
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [[lindex [$net getITerms] 0] getBBox]
    set port [string map {\\ {} [ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads \
      -location [list [to_microns [$box xCenter]] [to_microns [$box yCenter]]] \
      -buffer_name port_buffer_$port -net_name port_buffer_$port
    utl::report "[$bterm getName]: buffer added"
  }
}
estimate_parasitics -global_routing

# Repair
# The tree stage repaired on placement estimates; routed wires add up to
# 30 ps on the longest paths. Hold is repaired with scan_en free, as there.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)

# Scan inputs in shift
# The functional SDC drops hold on the scan inputs. Shift times them from the
# mean clock arrival, which left two of them 49 ps short in run 6, so they
# get that budget here for one more hold repair.
foreach clock {clk_core clk_tx clk_pcie clk_rx} {
  foreach register [all_registers -cells -clock $clock] {
    set domain([get_full_name $register]) $clock
  }
}
foreach port [get_ports scan_in*] {
  foreach cell [get_cells -quiet -of_objects [get_fanout -flat -endpoints_only -from $port]] {
    if {[info exists domain([get_full_name $cell])]} {
      unset_path_exceptions -hold -from $port
      set_input_delay {*}[at_mean_arrival $domain([get_full_name $cell])] -min 0 $port
      break
    }
  }
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]

# Hold buffers can load a net past its slew limit, which run 6 showed after
# detailed routing on two pins
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

global_route -start_incremental
legalize_fenced repair
check_placement -verbose
global_route -end_incremental -verbose \
  -congestion_report_file $::env(OUT_DIR)/reports/8_route_global_congestion_final.rpt
global_connect
check_supply_pins

# Reports
estimate_parasitics -global_routing
report_tns > $reports/8_route_global_slack.txt
report_wns >> $reports/8_route_global_slack.txt
report_worst_slack -max >> $reports/8_route_global_slack.txt
report_worst_slack -min >> $reports/8_route_global_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/8_route_global_slack.txt
report_clock_skew -setup >> $reports/8_route_global_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/8_route_global_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/8_route_global_paths.txt

write_stage 8_route_global
