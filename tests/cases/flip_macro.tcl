# Bad input for scripts/check_floorplan.tcl: the replay macro turns to R0 in
# place, so its pins face away from its channel.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set inst [$block findInst u_replay.u_table.u_macro]
if {$inst eq "NULL"} {
  error "no macro u_replay.u_table.u_macro"
}
set box [$inst getBBox]
set corner [list [$box xMin] [$box yMin]]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation {*}$corner
$inst setPlacementStatus FIRM
write_db $::env(CASE_OUT)
