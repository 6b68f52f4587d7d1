# Swap flops for scan flops on the floorplan database
source flow/common.tcl
read_db $::env(OUT_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizers stay plain and out of the chains. reset_sync's flops have
# an asynchronous clear and no scan twin anyway, and reset_delay's first stages
# synchronize a reset pin; the name check guards against a rewrite.
set reset_prefixes {}
set stream [open $::env(OUT_DIR)/1_synth.instances.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*reset_(?:sync|delay)\$pts\.(\S+)$} [string trim $line] -> path]} {
    lappend reset_prefixes "$path."
  }
}
close $stream
if {[llength $reset_prefixes] == 0} {
  utl::error FLW 50 "no reset_sync instances listed in 1_synth.instances.txt"
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 51 "no net scan_en"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [plain_name $inst]
  set in_reset_sync 0
  foreach prefix $reset_prefixes {
    if {[string first $prefix $name] == 0} {
      set in_reset_sync 1
    }
  }
  if {$in_reset_sync} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  if {$clock eq "NULL" || $output eq "NULL"} {
    utl::error FLW 52 "flop $name has an open clock or output"
  }
  odb::dbInst_destroy $inst

  # SI loops back to the flop's own QN until the chains are stitched, so the
  # placer sees no pull toward any other flop.
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
global_connect

utl::report "scan swap: $swapped flops swapped, $kept kept in reset synchronizers"
set report [open $::env(OUT_DIR)/reports/3_scan_swap.txt w]
puts $report "# Written by flow/scan_swap.tcl"
puts $report "flops swapped to SDFH: $swapped"
puts $report "DFFHQN kept in reset_sync: $kept"
close $report

write_stage 3_scan_swap
