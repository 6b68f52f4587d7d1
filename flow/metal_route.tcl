# Metal-only fix: the changed nets routed in a scratch design read from the
# held DEF. Every other net is special wiring there, which the router keeps.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set step $::env(METAL_STEP)
read_def $::env(OUT_DIR)/${step}_hold.def
set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr routed
  }
}
puts "[llength [$block getNets]] nets, $routed to route"

set_routing_layers -signal $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER)
global_route -verbose -congestion_report_file $reports/${step}_route_congestion.rpt
detailed_route -output_drc $reports/${step}_route_drc.rpt -or_seed 1 -verbose 1

# Every changed net with two pins or more has wires, and no violation is left
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "unrouted: [$net getName]"
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 150 "$unrouted changed nets have no wires"
}
set violations 0
if {[file exists $reports/${step}_route_drc.rpt]} {
  set stream [open $reports/${step}_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
if {$violations > 0} {
  utl::error FLW 151 "$violations routing violations left in the scratch route"
}
write_def $::env(OUT_DIR)/${step}_route.def
