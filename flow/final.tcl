# Fill, final checks and reports on the routed database
# Every row is filled, decap first, so the DRC deck sees no empty site.
source flow/common.tcl
read_db $::env(OUT_DIR)/9_route_detail.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins

set reports $::env(OUT_DIR)/reports
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 90 "$unrouted nets have no wires after detailed routing"
}

report_design_area
write_stage 10_final
