# Reads a bad SDC the way the placement stages do
source flow/common.tcl
read_db $::env(OUT_DIR)/3_scan_swap.odb
read_constraints $::env(CASE_SDC)
check_constraints
