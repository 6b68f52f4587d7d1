# ECO on the routed and filled database
# Setup and hold are repaired on extracted parasitics at SS and FF. Only new
# and resized cells move, only their nets lose their wires, and the router
# keeps every other wire.
set libs_ss $::env(LIBS_SS)
set ::env(LIBS_SS) {}
source flow/common.tcl
source /opt/signoff/sdc.tcl
define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(OUT_DIR)/10_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach corner {ss ff} {
  read_spef -corner $corner $::env(OUT_DIR)/11_eco_input.spef
}

# Slack before
set reports $::env(OUT_DIR)/reports
set summary [open $reports/11_eco_summary.txt w]
proc report_slack {summary label} {
  set setup [worst_slack -max -corner ss]
  set hold [worst_slack -min -corner ff]
  set setup_ends [llength [find_timing_paths -path_delay max -corner ss -slack_max $::env(ECO_SETUP_MARGIN_PS) \
    -group_path_count 100000 -endpoint_path_count 1]]
  set hold_ends [llength [find_timing_paths -path_delay min -corner ff -slack_max $::env(ECO_HOLD_MARGIN_PS) \
    -group_path_count 100000 -endpoint_path_count 1]]
  set line [format "%-28s setup SS %7.1f ps (%d endpoints under %s)   hold FF %6.1f ps (%d endpoints under %s)" \
    $label $setup $setup_ends $::env(ECO_SETUP_MARGIN_PS) $hold $hold_ends $::env(ECO_HOLD_MARGIN_PS)]
  puts $summary $line
  utl::report $line
}
report_slack $summary "func, before"
unset_case_analysis [get_ports scan_en]
report_slack $summary "scan_en free, before"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/11_eco_paths_before.txt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  >> $reports/11_eco_paths_before.txt

# The database as routed, without its filler cells, which would leave no
# site for a new cell
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells [llength [$block getInsts]]
remove_fillers
puts $summary "[expr {$cells - [llength [$block getInsts]]}] filler cells removed"

set guided 0
set before_masters {}
set before_places {}
set before_pins {}
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
  dict set before_pins [$net getName] [net_pins $net]
}
puts $summary "[dict size $before_pins] signal nets, $guided of them with global-route guides"

global_route -start_incremental

# Repair
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)

# Scan inputs in shift
# The functional SDC drops hold on the scan inputs, and shift times them from
# the mean arrival of their chain's clock.
foreach clock {clk_core clk_tx clk_pcie clk_rx} {
  foreach register [all_registers -cells -clock $clock] {
    set domain([get_full_name $register]) $clock
  }
}
foreach port [get_ports scan_in*] {
  foreach cell [get_cells -quiet -of_objects [get_fanout -flat -endpoints_only -from $port]] {
    if {[info exists domain([get_full_name $cell])]} {
      unset_path_exceptions -hold -from $port
      set_input_delay {*}[at_mean_arrival $domain([get_full_name $cell])] -min 0 $port
      break
    }
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]

# Legalize new and resized cells around the locked rest
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name]} {
    incr added
  } elseif {[dict get $before_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
dict for {name master} $before_masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set fences [lift_fences]
detailed_placement
set outside [restore_fences $fences]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$outside > 0} {
  utl::error FLW 99 "$outside fenced cells ended outside their channel after the ECO"
}
check_placement -verbose
puts $summary "$added cells added, $resized resized, $removed removed"

# Nets that lose their wires: a changed pin list, or a pin on a new, resized or moved cell
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $before_masters $inst_name]
          || [dict get $before_masters $inst_name] ne [[$inst getMaster] getName]
          || [dict get $before_places $inst_name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts $summary "[llength $rerouted] nets routed again"
set stream [open $reports/11_eco_rerouted.txt w]
foreach net $rerouted {
  puts $stream [$net getName]
}
close $stream
utl::report "[llength $rerouted] nets routed again"

# Incremental routing
global_route -end_incremental -verbose \
  -congestion_report_file $reports/11_eco_congestion.rpt
detailed_route -output_drc $reports/11_eco_drc.rpt \
  -or_seed 1 -save_guide_updates -drc_report_iter_step 5 -verbose 1

# Fill and checks
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins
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
  utl::error FLW 90 "$unrouted nets have no wires after the ECO's routing"
}
utl::teeStringBegin
report_design_area
puts $summary [string trim [utl::teeStringEnd]]
write_stage 11_eco

# Slack after, on a new extraction of the written database. Extraction
# rewrites the wires in memory only, once the database is on disk.
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/11_eco_output.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(OUT_DIR)/11_eco_output.spef
}
report_slack $summary "func, after"
unset_case_analysis [get_ports scan_en]
report_slack $summary "scan_en free, after"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/11_eco_paths_after.txt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  >> $reports/11_eco_paths_after.txt
close $summary
