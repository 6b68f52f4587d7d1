# ECO on the routed and filled database, second step: the swaps that
# flow/eco.tcl listed, on a database that no extraction has touched
source flow/common.tcl
read_db $::env(OUT_DIR)/10_final.odb
set block [ord::get_db_block]

set stream [open $::env(OUT_DIR)/11_eco_swaps.txt]
while {[gets $stream line] >= 0} {
  lassign $line name twin
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 97 "cannot swap $name to $twin"
  }
  $inst swapMaster $master
  utl::report "$name swapped to $twin"
}
close $stream
write_stage 11_eco
