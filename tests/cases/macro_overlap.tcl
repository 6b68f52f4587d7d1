# Bad input for the macro check: one queue macro moved onto its neighbour
# expect FLW-0044
source flow/common.tcl
read_db $::env(OUT_DIR)/3_scan_swap.odb
set block [ord::get_db_block]
set first [$block findInst {u_queue_buffer.gen_column\[0\].u_column.gen_bank\[0\].u_ram.u_macro}]
set second [$block findInst {u_queue_buffer.gen_column\[0\].u_column.gen_bank\[1\].u_ram.u_macro}]
lassign [$second getLocation] x y
$first setPlacementStatus PLACED
$first setLocation [expr {$x - 1080}] $y
$first setPlacementStatus FIRM
source floorplan/check_macros.tcl
