# Bad input for scripts/check_floorplan.tcl: the right macro of the first
# queue column moves 4 um west, so its channel is about 10 um wide.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set wanted {u_queue_buffer.gen_column[0].u_column.gen_bank[1].u_ram.u_macro}
set moved 0
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] ne $wanted} {
    continue
  }
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $location 0] - 4 * [$block getDbUnitsPerMicron]}] [lindex $location 1]
  $inst setPlacementStatus FIRM
  set moved 1
}
if {!$moved} {
  error "no macro $wanted"
}
write_db $::env(CASE_OUT)
