# Detailed routing on M2 to M7
source flow/common.tcl
read_db $::env(OUT_DIR)/8_route_global.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc

set reports $::env(OUT_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/9_route_detail_drc.rpt \
  -or_seed 1 -save_guide_updates -drc_report_iter_step 5 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this reports nothing;
# it stays so that a kit with rules is checked.
check_antennas -report_file $reports/9_route_detail_antennas.txt

write_stage 9_route_detail
