# Functional ECO on the routed and filled database
# The plan from flow/eco_cones.py adds the changed registers' new cones and
# reconnects their inputs. The gates that then drive nothing are removed,
# only new cells are legalized, and only the nets whose pins changed lose
# their wires before the incremental route.
source flow/common.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(OUT_DIR)/reports
set summary [open $reports/10_patch_summary.txt w]
puts $summary "# Written by flow/eco_patch.tcl"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# The database before, without its filler cells
remove_fillers
set before_masters {}
set before_places {}
set before_pins {}
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# Plan
proc plan_net {reference} {
  global block new_nets
  if {[regexp {^new:(.+)$} $reference -> name]} {
    if {![info exists new_nets($name)]} {
      set new_nets($name) [odb::dbNet_create $block $name]
    }
    return $new_nets($name)
  }
  if {[regexp {^net:(.+)$} $reference -> name]} {
    set net [$block findNet $name]
  } elseif {[regexp {^pin:(.+):([^:]+)$} $reference -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 110 "plan: no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
  } elseif {[regexp {^port:(.+)$} $reference -> name]} {
    set net [[$block findBTerm $name] getNet]
  } else {
    utl::error FLW 111 "plan: cannot read $reference"
  }
  if {$net eq "NULL"} {
    utl::error FLW 112 "plan: $reference has no net in the database"
  }
  return $net
}

set new_insts {}
set old_nets {}
set endpoints 0
set stream [open $::env(ECO_PLAN)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name source
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 113 "plan: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend new_insts $inst
    }
    pin {
      lassign $fields - name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 114 "plan: $name has no pin $pin"
      }
      $iterm connect [plan_net $reference]
    }
    endpoint {
      lassign $fields - name pin reference
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 115 "plan: no register $name"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend old_nets $old
        $iterm disconnect
      }
      $iterm connect [plan_net $reference]
      incr endpoints
    }
    default {
      utl::error FLW 116 "plan: cannot read line: $line"
    }
  }
}
close $stream
global_connect
puts $summary "[llength $new_insts] cells added for $endpoints changed register inputs"

# Gates that drive nothing any more, back through their inputs
set removed {}
set worklist $old_nets
while {[llength $worklist] > 0} {
  set worklist [lassign $worklist net]
  if {[catch {$net getName}] || [net_loads $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"
      || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|TAP)} [$master getName]]} {
    continue
  }
  set idle 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {[net_loads $pin_net] > 0} {
        set idle 0
      }
    } else {
      lappend inputs $pin_net
    }
  }
  if {!$idle} {
    continue
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  lappend worklist {*}$inputs
}
set dangling 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dangling
  }
}
puts $summary "[llength $removed] cells removed that drove nothing, $dangling empty nets removed"
set stream [open $reports/10_patch_removed.txt w]
puts $stream "# Written by flow/eco_patch.tcl"
puts $stream [join $removed \n]
close $stream

# New cells start at the mean of the placed cells on their nets
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach round {1 2 3 4} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced] && ![[$other_inst getMaster] isBlock]} {
          lassign [pin_centre $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    utl::error FLW 117 "[$inst getName] has no placed cell on any net"
  }
}

# Legalize the new cells around the locked rest
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set fences [lift_fences]
detailed_placement
set outside [restore_fences $fences]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$outside > 0} {
  utl::error FLW 118 "$outside fenced cells ended outside their channel"
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name] && [dict get $before_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 119 "$moved cells of the start database moved"
}

# Nets that lose their wires: a changed pin list, or a pin on a new cell
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    lappend rerouted $net
  }
}

# The router finds new access points on every cell that a changed net
# reaches, and stopped with DRT-1231 on the scan-enable pin of a counter
# flop whose D net alone had changed. The other signal nets of those cells
# lose their wires too; clock nets keep theirs.
set neighbours {}
foreach net $rerouted {
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
        dict set neighbours [$other_net getName] $other_net
      }
    }
  }
}
set changed_count [llength $rerouted]
set changed_names [lmap net $rerouted {$net getName}]
dict for {name net} $neighbours {
  if {$name ni $changed_names} {
    lappend rerouted $net
  }
}
puts $summary "$changed_count nets with changed pins, [expr {[llength $rerouted] - $changed_count}] more on the same cells"
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $summary "[llength $rerouted] nets routed again"
set stream [open $reports/10_patch_rerouted.txt w]
puts $stream "# Written by flow/eco_patch.tcl"
foreach net $rerouted {
  puts $stream [$net getName]
}
close $stream
utl::report "[llength $rerouted] nets routed again"

# Incremental routing
global_route -end_incremental -verbose \
  -congestion_report_file $reports/10_patch_congestion.rpt
detailed_route -output_drc $reports/10_patch_drc.rpt \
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
  utl::error FLW 120 "$unrouted nets have no wires after the patch's routing"
}
utl::teeStringBegin
report_design_area
puts $summary [string trim [utl::teeStringEnd]]
close $summary
write_stage 10_patch
