# ECO on the routed database
# Timing is repaired on extracted parasitics at SS and FF. Only new and
# resized cells move, and only their nets and the nets that the router left
# with a violation lose their wires.
set libs_ss $::env(LIBS_SS)
set ::env(LIBS_SS) {}
source flow/common.tcl
source flow/skew_schedule.tcl
source /opt/signoff/sdc.tcl
define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(OUT_DIR)/9_route_detail.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set reports $::env(OUT_DIR)/reports
report_worst_slack -max > $reports/9_eco_before.txt
report_worst_slack -min >> $reports/9_eco_before.txt
report_tns >> $reports/9_eco_before.txt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# SRAM offsets
# Extracted clock wires are faster than the tree stage's estimate, and the
# SRAM branch comes out up to 21 ps early. A macro that is more than one
# delay step early gets another stage in front of its own buffer.
set schedule [read_schedule $::env(SKEW_SCHEDULE)]
foreach group $schedule {
  if {[dict get $group name] eq "sram"} {
    set sram_group $group
  }
}
set arrivals {}
foreach pin [unscheduled_pins clk_core $schedule] {
  lappend arrivals [clock_arrival $pin]
}
set target [expr {[mean $arrivals] + [dict get $sram_group offset]}]
set step $::env(CTS_DELAY_STEP_PS)
foreach iterm [group_iterms $sram_group] {
  set pin [iterm_pin $iterm]
  set early [expr {$target - [clock_arrival $pin]}]
  if {$early > $step} {
    set name [string map {. _ [ _ ] _} [plain_name [$iterm getInst]]]
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [get_pins sram_clock_buffer_$name/A] \
      -location [list [to_microns [$box xCenter]] [to_microns [$box yCenter]]] \
      -buffer_name sram_delay_eco_$name -net_name sram_delay_eco_$name
    utl::report [format "%s: %.1f ps early against %.1f, one delay stage added" [get_full_name $pin] $early $target]
  }
}

# Port buffers
# The stitch connects scan_in straight to the first SI, so a port can meet
# a flop with no buffer between them.
set buffer_master [get_lib_cells */$::env(ECO_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    lappend loads [iterm_pin $iterm]
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set port [string map {\\ {} [ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins $loads \
      -location [list [to_microns [$box xCenter]] [to_microns [$box yCenter]]] \
      -buffer_name port_buffer_$port -net_name port_buffer_$port
    utl::report "[$bterm getName]: buffer added"
  }
}

# Repair
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -skip_pin_swap -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)

# Scan inputs in shift
# The functional SDC drops hold on the scan inputs. Shift times them from the
# mean clock arrival, so they get that budget here for one more hold repair.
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
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]

# Cells that kept their master stay where they are
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::report "[llength $changed] cells new or resized"
set fences [lift_fences]
detailed_placement
restore_fences $fences
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets routed again: those of changed cells, and those in a routing violation
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set stream [open $reports/9_route_detail_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $stream]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 91 "routing violation on $name, which is not a net of the database"
  }
  dict set touched [$net getName] $net
}
close $stream
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "[dict size $touched] nets routed again"

# A fresh session has no global routes, and incremental routing from there
# left 7,293 nets with guides that miss their pins. The whole design is
# routed globally again, and the detailed router keeps the wires it finds.
global_route
detailed_route -output_drc $reports/9_eco_drc.rpt -or_seed 1 -save_guide_updates -verbose 1
global_connect
check_supply_pins

write_stage 9_eco
