# Bad input for the macro check: a deferred-ack macro pushed past the core's north edge
# expect FLW-0044
source flow/common.tcl
read_db $::env(OUT_DIR)/3_scan_swap.odb
set block [ord::get_db_block]
set inst [$block findInst u_deferred_ack.u_table_lo.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + [microns 4.32]}]
$inst setPlacementStatus FIRM
source floorplan/check_macros.tcl
