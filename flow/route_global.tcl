# Global routing, then setup and hold repair on the routed estimate
# Both corners are loaded, as in the tree stage, so hold is repaired at FF.
set libs_ss $::env(LIBS_SS)
set ::env(LIBS_SS) {}
source flow/common.tcl
source flow/legalize.tcl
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

# Repair
# The tree stage repaired on placement estimates; routed wires add up to
# 30 ps on the longest paths. Hold is repaired with scan_en free, as there.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]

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
