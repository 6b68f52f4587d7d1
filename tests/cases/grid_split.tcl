# Bad input for the grid check: the M7 straps removed, so the M9 pins reach nothing below
# expect PSM-0069
source flow/common.tcl
read_db $::env(OUT_DIR)/3_scan_swap.odb
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
