# Global routing, congestion and timing on the routed estimate
source flow/common.tcl
read_db $::env(OUT_DIR)/7_cts.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(OUT_DIR)/reports/8_route_global_congestion.rpt

set reports $::env(OUT_DIR)/reports
estimate_parasitics -global_routing
report_tns > $reports/8_route_global_slack.txt
report_wns >> $reports/8_route_global_slack.txt
report_worst_slack -max >> $reports/8_route_global_slack.txt
report_worst_slack -min >> $reports/8_route_global_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/8_route_global_slack.txt
report_clock_skew -setup >> $reports/8_route_global_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/8_route_global_paths.txt

write_guides $::env(OUT_DIR)/8_route_global.guide
write_stage 8_route_global
