# Spare cells on the release 1.2 database
# Each cluster of the plan goes on free sites inside its window, where only
# filler cells stood, so no start cell moves. Only the fillers under a spare
# are removed; the tie nets and the clock nets that gain a spare flop are the
# only nets that lose their wires before the incremental route.
source flow/common.tcl
read_db $::env(SPARES_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(OUT_DIR)/reports
set summary [open $reports/12_spares_summary.txt w]
puts $summary "# Written by flow/spares.tcl"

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

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Plan
set clusters {}
set cluster_cells {}
set tie_count 0
set tie_master_name ""
set stream [open $::env(SPARES_PLAN)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  switch -glob [lindex $fields 0] {
    spare_* {
      if {[llength $fields] != 8} {
        utl::error FLW 130 "spare plan: cannot read line: $line"
      }
      lappend clusters $fields
    }
    cell {
      lappend cluster_cells [lrange $fields 1 2]
    }
    tie {
      lassign $fields - tie_count tie_master_name
    }
    default {
      utl::error FLW 130 "spare plan: cannot read line: $line"
    }
  }
}
close $stream
if {[llength $clusters] == 0 || [llength $cluster_cells] == 0 || $tie_count < 1} {
  utl::error FLW 131 "spare plan $::env(SPARES_PLAN) has no clusters, cells or ties"
}

# The start database
set before_places {}
foreach inst [$block getInsts] {
  if {![is_filler [$inst getMaster]]} {
    dict set before_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
set before_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Fillers are indexed once; a window reads only its own
set filler_index {}
set tile [microns 10.8]
foreach inst [$block getInsts] {
  if {[is_filler [$inst getMaster]]} {
    set box [$inst getBBox]
    dict lappend filler_index [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}] $inst
  }
}
proc window_runs {x1 y1 x2 y2} {
  global filler_index tile
  set fillers {}
  for {set i [expr {$x1 / $tile - 1}]} {$i <= $x2 / $tile} {incr i} {
    for {set j [expr {$y1 / $tile - 1}]} {$j <= $y2 / $tile} {incr j} {
      if {[dict exists $filler_index $i,$j]} {
        foreach inst [dict get $filler_index $i,$j] {
          set box [$inst getBBox]
          if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2
              && ![dict exists $::taken [$inst getName]]} {
            lappend fillers [list [$box yMin] [$box xMin] [$box xMax] $inst]
          }
        }
      }
    }
  }
  set runs {}
  set last {}
  foreach filler [lsort -integer -index 1 [lsort -integer -index 0 $fillers]] {
    lassign $filler y x_min x_max inst
    if {[llength $last] > 0 && [lindex $last 0] == $y && [lindex $last 2] == $x_min} {
      lset last 2 $x_max
    } else {
      if {[llength $last] > 0} {
        lappend runs $last
      }
      set last [list $y $x_min $x_max]
    }
  }
  if {[llength $last] > 0} {
    lappend runs $last
  }
  return $runs
}

# Fillers under a placed spare, which no later cluster may use
proc take_fillers {placements} {
  global filler_index tile
  foreach placement $placements {
    lassign $placement inst_name master x y
    set x_end [expr {$x + [$master getWidth]}]
    for {set i [expr {$x / $tile - 1}]} {$i <= $x_end / $tile} {incr i} {
      set key $i,[expr {$y / $tile}]
      if {![dict exists $filler_index $key]} {
        continue
      }
      foreach inst [dict get $filler_index $key] {
        set box [$inst getBBox]
        if {[$box yMin] == $y && [$box xMin] < $x_end && [$box xMax] > $x} {
          dict set ::taken [$inst getName] $inst
        }
      }
    }
  }
}
set taken {}

# Sites for every cell of every cluster, nearest the target first
set placements {}
foreach cluster $clusters {
  lassign $cluster name unit reason target_x target_y window clock_net clock_root
  lassign $window wx1 wy1 wx2 wy2
  set runs [window_runs [microns $wx1] [microns $wy1] [microns $wx2] [microns $wy2]]
  set target_x [microns $target_x]
  set target_y [microns $target_y]
  set members {}
  foreach cell $cluster_cells {
    lappend members [list ${name}_[lindex $cell 0] [lindex $cell 1]]
  }
  for {set index 0} {$index < $tie_count} {incr index} {
    lappend members [list ${name}_tie$index $tie_master_name]
  }
  foreach member $members {
    lassign $member inst_name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 132 "spare plan: no master $master_name"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    set best_cost {}
    set run_index 0
    foreach run $runs {
      lassign $run y x_min x_max
      if {$x_max - $x_min >= $width} {
        set x [expr {$target_x - $width / 2}]
        set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
        set x [expr {max($x_min, min($x, $x_max - $width))}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $run_index $x $y]
          set best_cost $cost
        }
      }
      incr run_index
    }
    if {[llength $best] == 0} {
      utl::error FLW 133 "$name: no free run of [to_microns $width] um left in window $window"
    }
    lassign $best run_index x y
    lassign [lindex $runs $run_index] - x_min x_max
    set runs [lreplace $runs $run_index $run_index]
    if {$x - $x_min > 0} {
      lappend runs [list $y $x_min $x]
    }
    if {$x_max - $x - $width > 0} {
      lappend runs [list $y [expr {$x + $width}] $x_max]
    }
    lappend placements [list $inst_name $master $x $y $name $unit $clock_net]
  }
  take_fillers [lrange $placements end-[expr {[llength $members] - 1}] end]
}

# Fillers under the spares go
dict for {name inst} $taken {
  odb::dbInst_destroy $inst
}
puts $summary "[dict size $taken] filler cells removed under the spares"

global_route -start_incremental

# Spares and ties
set spare_list {}
set tie_list {}
set clock_nets {}
set tie_nets {}
set cluster_insts {}
foreach placement $placements {
  lassign $placement inst_name master x y cluster unit clock_net
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 134 "cannot create $inst_name"
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend cluster_insts $cluster $inst
}
foreach cluster $clusters {
  lassign $cluster name unit reason target_x target_y window clock_net clock_root
  set ties {}
  set spares {}
  foreach inst [dict get $cluster_insts $name] {
    if {[regexp {_tie\d+$} [$inst getName]]} {
      set net [odb::dbNet_create $block [regsub {_tie(\d+)$} [$inst getName] {_lo\1}]]
      [$inst findITerm L] connect $net
      lappend ties [list $inst $net]
      lappend tie_nets $net
      lassign [$inst getLocation] x y
      lappend tie_list [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [to_microns $x]] [format %.3f [to_microns $y]] $name $unit [$net getName] -]
    } else {
      lappend spares $inst
    }
  }

  # Spares from west to east share the ties, also from west to east, in
  # equal parts; the flop's clock goes to its planned net
  set inputs 0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK} && [$mterm getName] ne "CLK"} {
        incr inputs
      }
    }
  }
  set share [expr {($inputs + [llength $ties] - 1) / [llength $ties]}]
  set ties [lsort -command {apply {{a b} {expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}}}} $ties]
  set spares [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $spares]
  set tie_index 0
  set load 0
  foreach inst $spares {
    set tie_names {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        set net [$block findNet $clock_net]
        if {$net eq "NULL"} {
          utl::error FLW 135 "$name: no clock net $clock_net"
        }
        $iterm connect $net
        dict set clock_nets $clock_net $net
        continue
      }
      if {$load >= $share} {
        incr tie_index
        set load 0
      }
      set net [lindex $ties $tie_index 1]
      $iterm connect $net
      incr load
      lappend tie_names [$net getName]
    }
    lassign [$inst getLocation] x y
    lappend spare_list [list [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [to_microns $x]] [format %.3f [to_microns $y]] $name $unit \
      [join [lsort -unique $tie_names] ,] [expr {[$inst findITerm CLK] ne "NULL" ? $clock_net : "-"}]]
  }
}
global_connect
check_supply_pins

set spares_added [llength $spare_list]
puts $summary "$spares_added spare cells and [llength $tie_nets] tie cells added in [llength $clusters] clusters"
puts $summary "[dict size $clock_nets] clock nets gain a spare flop"

# Legality, and nothing of the start moved
check_placement -verbose
set moved 0
dict for {name place} $before_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $place ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 136 "$moved cells of the start database moved or went"
}

# Nets that lose their wires: new tie nets and clock nets with a new sink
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
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $summary "[llength $rerouted] nets routed again"
set stream [open $reports/12_spares_rerouted.txt w]
puts $stream "# Written by flow/spares.tcl"
foreach net $rerouted {
  puts $stream [$net getName]
}
close $stream

# Incremental routing
global_route -end_incremental -verbose \
  -congestion_report_file $reports/12_spares_congestion.rpt
detailed_route -output_drc $reports/12_spares_drc.rpt \
  -or_seed 1 -save_guide_updates -drc_report_iter_step 5 -verbose 1

# Fill the rest of each gap, and checks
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
  utl::error FLW 137 "$unrouted nets have no wires after routing the spares"
}
check_antennas -report_file $reports/12_spares_antennas.txt

# The spare list for the hand-off
set stream [open $::env(OUT_DIR)/spares.txt w]
puts $stream "# Written by flow/spares.tcl: spare cells of pts, release 1.3"
puts $stream "# instance\tcell\tx_um\ty_um\tcluster\tunit\ttie_nets\tclock_net"
foreach spare [concat $spare_list $tie_list] {
  puts $stream [join $spare \t]
}
close $stream

utl::teeStringBegin
report_design_area
puts $summary [string trim [utl::teeStringEnd]]
close $summary
write_stage 12_spares
