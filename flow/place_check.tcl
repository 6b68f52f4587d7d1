# Placement checks, supply connection and the placement report
source flow/common.tcl
read_db $::env(OUT_DIR)/6_place_mirror.odb
set block [ord::get_db_block]

read_constraints $::env(SDC_FUNC)
check_constraints
set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(OCV_DERATE)}]
set_flow_rc
set_dont_use $::env(DONT_USE)

check_placement -verbose
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
source flow/report.tcl

write_stage 6_place_detail
