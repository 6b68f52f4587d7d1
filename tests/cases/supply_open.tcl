# Bad input for the supply check: one flop's VDD pin taken off its net
# expect FLW-0005
source flow/common.tcl
read_db $::env(OUT_DIR)/3_scan_swap.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
check_supply_pins
