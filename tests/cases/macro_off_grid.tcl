# Bad input for the macro check: the replay macro 5 nm off the site grid
# expect FLW-0044
source flow/common.tcl
read_db $::env(OUT_DIR)/3_scan_swap.odb
set block [ord::get_db_block]
set inst [$block findInst u_replay.u_table.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 5}] $y
$inst setPlacementStatus FIRM
source floorplan/check_macros.tcl
