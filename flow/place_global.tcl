# Timing-driven global placement, port buffers and electrical repair
source flow/common.tcl
read_db $::env(OUT_DIR)/3_scan_swap.odb
set block [ord::get_db_block]

read_constraints $::env(SDC_FUNC)
check_constraints
check_supply_pins
set_flow_rc
set_dont_use $::env(DONT_USE)

set fences [lift_fences]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
pull_into_fences $fences 0
restore_fences $fences

# Synthesis leaves one tie cell of each kind; every load gets its own
repair_tie_fanout [join $::env(TIE_LO) /]
repair_tie_fanout [join $::env(TIE_HI) /]

estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_connect

# Setup at SS after global placement
estimate_parasitics -placement
set report $::env(OUT_DIR)/reports/4_place_global_timing.txt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -path_group clk_core -group_path_count 20 -format end >> $report
report_design_area >> $report

write_stage 4_place_global
