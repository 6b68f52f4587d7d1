# Floorplan and scan targets of pts, checked on a placed database

# Targets of the plan
set target_utilization 53.0
set utilization_tolerance 1.0
set target_aspect 1.4
set aspect_tolerance 0.02
set min_channel 14.0
set south_pin_count 557
set chain_count 16
set clock_ports {clk_core clk_tx clk_pcie clk_rx}
set signal_top_layer M7
set supply_layers {M8 M9}
set north_pins {clk_core clk_tx rst_core_n rst_tx_n scan_en test_mode}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set west_pins {clk_rx rst_rx_n}
set east_pins {clk_pcie rst_pcie_n}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs, each replaceable through the environment
set odb_file [setting CHECK_ODB build/pts/6_place_detail.odb]
set build_dir [file dirname $odb_file]
set synth_file [setting CHECK_SYNTH $build_dir/1_synth.v]
set instances_file [setting CHECK_INSTANCES $build_dir/1_synth.instances.txt]
set config_file [setting CHECK_CONFIG flow/config.mk]
set pin_order_file [setting CHECK_PIN_ORDER floorplan/pin_order.txt]

# One line per check. A check that cannot run is a miss.
set misses 0
proc result {name passed text} {
  if {$passed} {
    puts [format "PASS  %-12s %s" $name $text]
  } else {
    puts [format "FAIL  %-12s %s" $name $text]
    incr ::misses
  }
}

proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc some {items {count 4}} {
  set shown [lrange $items 0 [expr {$count - 1}]]
  if {[llength $items] > $count} {
    lappend shown "and [expr {[llength $items] - $count}] more"
  }
  return [join $shown ", "]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Make variables as written in the flow settings; the last assignment wins
proc read_make_settings {path} {
  set values [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s*(:=|\?=|=)\s*(.*?)\s*$} $line -> name kind value]} {
      dict set values $name [regsub {\s*#.*$} $value {}]
    }
  }
  close $stream
  return $values
}

proc number_setting {settings name} {
  if {![dict exists $settings $name]} {
    error "$name is not set in $::config_file"
  }
  set value [dict get $settings $name]
  if {![string is double -strict $value]} {
    error "$name = '$value' is not a number"
  }
  return $value
}

# Database
if {![file exists $odb_file]} {
  result database 0 "$odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result database 0 "$odb_file holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set settings [dict create]
if {[file exists $config_file]} {
  set settings [read_make_settings $config_file]
}

# Utilization
# Counted as the flow sizes the core: standard cells and macros of the
# synthesized netlist over the core area.
run_check utilization {
  set planned [number_setting $settings CORE_UTILIZATION]
  set stream [open $synth_file]
  set text [read $stream]
  close $stream
  set area 0.0
  set counted 0
  set db [ord::get_db]
  foreach {whole master_name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $text] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr counted
  }
  if {$counted == 0} {
    error "no library cell found in $synth_file"
  }
  set percent [expr {100.0 * $area / ($core_width * $core_height)}]
  set passed [expr {abs($percent - $target_utilization) <= $utilization_tolerance && abs(100.0 * $planned - $target_utilization) < 1e-6}]
  result utilization $passed [format "%.2f%% of a %.2f x %.2f um core from %d synthesized cells and macros (target %.0f +- %.0f, CORE_UTILIZATION %s)" \
    $percent $core_width $core_height $counted $target_utilization $utilization_tolerance $planned]
}

# Outline
run_check outline {
  set planned [number_setting $settings CORE_ASPECT]
  set aspect [expr {$core_width / $core_height}]
  set passed [expr {$core_width > $core_height && abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance && $planned == $target_aspect}]
  result outline $passed [format "core %.2f x %.2f um, %.3f:1 long edge on the south side (target %.1f:1 within %.0f%%, CORE_ASPECT %s)" \
    $core_width $core_height $aspect $target_aspect [expr {100 * $aspect_tolerance}] $planned]
}

# Macros: box, orientation and the side that carries the signal pins
set macro_info [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set x_sum 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x_sum [expr {$x_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  set side none
  if {$pin_count > 0} {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set side [expr {$x_sum / $pin_count < $middle ? "west" : "east"}]
  }
  dict set macro_info [plain [$inst getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] $side]
}

# Rows, and hard placement blockages
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# True when no cell can be placed in the box: hard blockages cover it, or what
# they leave holds no row. Slivers narrower than a site (macro widths are off
# the site grid) hold no cell and are ignored.
proc blocked {x1 y1 x2 y2} {
  if {$x2 <= $x1 || $y2 <= $y1} {
    return 1
  }
  set pieces [list [list $x1 $y1 $x2 $y2]]
  foreach blockage $::hard_blockages {
    lassign $blockage bx1 by1 bx2 by2
    set left {}
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      if {$bx2 <= $px1 || $bx1 >= $px2 || $by2 <= $py1 || $by1 >= $py2} {
        lappend left $piece
        continue
      }
      if {$py1 < $by1} { lappend left [list $px1 $py1 $px2 $by1] }
      if {$by2 < $py2} { lappend left [list $px1 $by2 $px2 $py2] }
      set ly1 [expr {max($py1, $by1)}]
      set ly2 [expr {min($py2, $by2)}]
      if {$px1 < $bx1} { lappend left [list $px1 $ly1 $bx1 $ly2] }
      if {$bx2 < $px2} { lappend left [list $bx2 $ly1 $px2 $ly2] }
    }
    set pieces $left
  }
  set site [expr {0.054 * $::dbu}]
  foreach piece $pieces {
    lassign $piece px1 py1 px2 py2
    foreach row $::row_boxes {
      lassign $row rx1 ry1 rx2 ry2
      if {min($px2, $rx2) - max($px1, $rx1) >= $site && min($py2, $ry2) - max($py1, $ry1) >= $site} {
        return 0
      }
    }
  }
  return 1
}

# Nearest obstacle west or east of a macro within its rows: another macro or the core edge
proc neighbour {name direction} {
  lassign [dict get $::macro_info $name] x1 y1 x2 y2
  if {$direction eq "east"} {
    set best [list core [$::core xMax] $y1 $y2]
  } else {
    set best [list core [$::core xMin] $y1 $y2]
  }
  dict for {other box} $::macro_info {
    lassign $box ox1 oy1 ox2 oy2
    if {$other eq $name || $oy2 <= $y1 || $oy1 >= $y2} {
      continue
    }
    if {$direction eq "east" && $ox1 >= $x2 && $ox1 < [lindex $best 1]} {
      set best [list $other $ox1 [expr {max($y1, $oy1)}] [expr {min($y2, $oy2)}]]
    }
    if {$direction eq "west" && $ox2 <= $x1 && $ox2 > [lindex $best 1]} {
      set best [list $other $ox2 [expr {max($y1, $oy1)}] [expr {min($y2, $oy2)}]]
    }
  }
  return $best
}

# Keep-outs: inside the core, no overlap, a channel on the pin side and a
# blocked gap between the backs of neighbouring macros
run_check keepouts {
  if {[llength $macros] == 0} {
    error "the database has no macros"
  }
  set problems {}
  set names [dict keys $macro_info]
  foreach name $names {
    lassign [dict get $macro_info $name] x1 y1 x2 y2 orient side
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend problems "$name outside the core"
    }
  }
  for {set i 0} {$i < [llength $names]} {incr i} {
    lassign [dict get $macro_info [lindex $names $i]] ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
      lassign [dict get $macro_info [lindex $names $j]] bx1 by1 bx2 by2
      if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
        lappend problems "[lindex $names $i] overlaps [lindex $names $j]"
      }
    }
  }
  set narrowest ""
  foreach name $names {
    lassign [dict get $macro_info $name] x1 y1 x2 y2 orient side
    foreach direction {west east} {
      lassign [neighbour $name $direction] other edge low high
      if {$direction eq "east"} {
        set gap [um [expr {$edge - $x2}]]
        set gap_box [list $x2 $low $edge $high]
      } else {
        set gap [um [expr {$x1 - $edge}]]
        set gap_box [list $edge $low $x1 $high]
      }
      if {$direction eq $side} {
        if {$gap < $min_channel && $other ne "core"} {
          set words [format "%s and %s face each other across %.2f um" {*}[lsort [list $name $other]] $gap]
          if {$words ni $problems} {
            lappend problems $words
          }
        }
        if {$other ne "core" && ($narrowest eq "" || $gap < [lindex $narrowest 0])} {
          set narrowest [list $gap $name]
        }
      } elseif {$other ne "core" && $gap > 0 && $gap < $min_channel && ![blocked {*}$gap_box]} {
        set words [format "%.2f um gap between %s and %s holds rows and no hard blockage" $gap {*}[lsort [list $name $other]]]
        if {$words ni $problems} {
          lappend problems $words
        }
      }
    }
  }
  if {$narrowest eq ""} {
    lappend problems "no two macros face each other across a channel"
    set narrowest {0 none}
  }
  set text [format "%d macros inside the core, none overlapping, %d hard blockages, narrowest channel %.2f um at %s (at least %.0f)" \
    [llength $names] [llength $hard_blockages] [lindex $narrowest 0] [lindex $narrowest 1] $min_channel]
  if {[llength $problems]} {
    set text "[llength $problems] problems: [some $problems]"
  }
  result keepouts [expr {[llength $problems] == 0}] $text
}

# Macro orientation: left of a pair MY with pins east, right R0 with pins
# west, and the pins facing a channel
run_check orientation {
  if {[llength $macros] == 0} {
    error "the database has no macros"
  }
  set problems {}
  dict for {name box} $macro_info {
    lassign $box x1 y1 x2 y2 orient side
    if {!($orient eq "MY" && $side eq "east" || $orient eq "R0" && $side eq "west")} {
      lappend problems "$name $orient with pins $side"
      continue
    }
    lassign [neighbour $name $side] other edge
    set room [um [expr {$side eq "east" ? $edge - $x2 : $x1 - $edge}]]
    if {$room < $min_channel} {
      lappend problems [format "%s has its pins %.2f um from %s" $name $room \
        [expr {$other eq "core" ? "the core edge" : $other}]]
    }
  }
  set mirrored 0
  dict for {name box} $macro_info {
    incr mirrored [expr {[lindex $box 4] eq "MY"}]
  }
  set text "[llength $macros] macros, $mirrored MY with pins east, [expr {[llength $macros] - $mirrored}] R0 with pins west"
  if {[llength $problems]} {
    set text "[llength $problems] wrong: [some $problems]"
  }
  result orientation [expr {[llength $problems] == 0}] $text
}

# Pin sides and the south order
proc pin_side {bterm} {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  return inside
}

run_check pins {
  set wanted {}
  set stream [open $pin_order_file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend wanted "$bus\[$bit\]"
      }
    } elseif {[regexp {^\w+$} $line]} {
      lappend wanted $line
    } else {
      close $stream
      error "cannot read '$line' in $pin_order_file"
    }
  }
  close $stream

  set problems {}
  if {[llength $wanted] != $south_pin_count} {
    lappend problems "$pin_order_file lists [llength $wanted] pins, not $south_pin_count"
  }
  set south {}
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain [$bterm getName]]
    if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend problems "$name unplaced"
      continue
    }
    set side [pin_side $bterm]
    dict set sides $name $side
    if {$side eq "south"} {
      lappend south [list [expr {[[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]}] $name]
    }
  }
  set order [lmap pair [lsort -integer -index 0 $south] {lindex $pair 1}]
  if {$order ne $wanted} {
    for {set index 0} {$index < max([llength $order], [llength $wanted])} {incr index} {
      if {[lindex $order $index] ne [lindex $wanted $index]} {
        lappend problems "south pin [expr {$index + 1}] from the west is [lindex $order $index], the order wants [lindex $wanted $index]"
        break
      }
    }
  }

  # North pins near the middle of the edge, side pins on the lower quarter
  set die_width [expr {[$die xMax] - [$die xMin]}]
  set die_height [expr {[$die yMax] - [$die yMin]}]
  foreach {side names} [list north $north_pins west $west_pins east $east_pins] {
    foreach name $names {
      if {![dict exists $sides $name]} {
        lappend problems "$name missing"
        continue
      }
      if {[dict get $sides $name] ne $side} {
        lappend problems "$name on the [dict get $sides $name] edge, not $side"
        continue
      }
      set box [[$block findBTerm $name] getBBox]
      if {$side eq "north"} {
        set where [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
        if {$where < 0.25 * $die_width || $where > 0.75 * $die_width} {
          lappend problems [format "%s at %.1f um, outside the middle half of the north edge" $name [um $where]]
        }
      } else {
        set where [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
        if {$where > 0.25 * $die_height} {
          lappend problems [format "%s at %.1f um, above the lower quarter of the %s edge" $name [um $where] $side]
        }
      }
    }
  }
  set planned [concat $wanted $north_pins $west_pins $east_pins]
  foreach name [dict keys $sides] {
    if {$name ni $planned} {
      lappend problems "port $name is not in the plan"
    }
  }
  set text "[llength $order] south pins in the order of $pin_order_file, [llength $north_pins] north, [llength $west_pins] west, [llength $east_pins] east"
  if {[llength $problems]} {
    set text "[llength $problems] problems: [some $problems 3]"
  }
  result pins [expr {[llength $problems] == 0}] $text
}

# Routing layers: signals up to M7 in the flow settings and the database,
# M8 and M9 only in the supply grid
run_check layers {
  set tech [ord::get_db_tech]
  set top [$tech findLayer $signal_top_layer]
  set top_level [$top getRoutingLevel]
  set problems {}
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
      lappend problems "$name is not set in $config_file"
    }
  }
  if {![llength $problems]} {
    set lowest [$tech findLayer [dict get $settings MIN_ROUTING_LAYER]]
    set highest [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
    if {$lowest eq "NULL" || $highest eq "NULL"} {
      lappend problems "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] are not layers of the kit"
    } elseif {[$highest getRoutingLevel] != $top_level || [$lowest getRoutingLevel] > $top_level} {
      lappend problems "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend problems "pin [plain [$bterm getName]] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set supply_seen [dict create]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$shape isVia]} {
          continue
        }
        if {$supply} {
          dict set supply_seen [$layer getName] 1
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend problems "special wire of [$net getName] on [$layer getName]"
        }
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $supply_seen $layer]} {
      lappend problems "no supply straps on $layer"
    }
  }
  set text "signals on $signal_top_layer and below, supply straps on [join [lsort [dict keys $supply_seen]] {, }]"
  if {[dict exists $settings MAX_ROUTING_LAYER]} {
    set text "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], supply straps on [join [lsort [dict keys $supply_seen]] {, }]"
  }
  if {[llength $problems]} {
    set text "[llength $problems] problems: [some $problems 3]"
  }
  result layers [expr {[llength $problems] == 0}] $text
}

# Scan chains
# A chain runs from scan_in[k] through SI pins to scan_out[k], across any
# buffers that repair put on it.
proc chain_sinks {net} {
  set found {}
  set waiting [list $net]
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [plain [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend waiting [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

run_check scan {
  set reset_prefixes {}
  set sync_prefixes {}
  set stream [open $instances_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(reset_sync|reset_delay)\$pts\.(\S+)$} [string trim $line] -> module path]} {
      lappend reset_prefixes "$path."
    } elseif {[regexp {^sync_2ff\$pts\.(\S+)$} [string trim $line] -> path]} {
      lappend sync_prefixes "$path."
    }
  }
  close $stream
  if {![llength $reset_prefixes]} {
    error "$instances_file lists no reset_sync or reset_delay instance"
  }

  set problems {}
  set chained_resets {}
  set lengths {}
  set domains [dict create]
  set chained [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] missing"
      continue
    }
    set net [$input getNet]
    set flops {}
    set ended 0
    while {!$ended} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        lappend problems "chain $chain splits or stops after [llength $flops] flops ([llength $sinks] scan loads)"
        break
      }
      lassign [lindex $sinks 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends on $item"
        }
        set ended 1
        continue
      }
      if {[dict exists $chained [$item getId]]} {
        lappend problems "chain $chain loops or meets another chain at [plain [$item getName]]"
        break
      }
      dict set chained [$item getId] $chain
      lappend flops $item
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain stops at [plain [$item getName]]"
        break
      }
    }
    if {!$ended} {
      continue
    }
    if {![llength $flops]} {
      lappend problems "chain $chain is not stitched"
      continue
    }
    lappend lengths [llength $flops]

    set clocks {}
    set previous ""
    foreach flop $flops {
      set name [plain [$flop getName]]
      set source [clock_source $flop]
      if {$source ni $clocks} {
        lappend clocks $source
      }
      foreach prefix $reset_prefixes {
        if {[string first $prefix $name] == 0} {
          lappend chained_resets "chain $chain holds reset synchronizer flop $name"
        }
      }
      # A synchronizer's first stage may feed only its own second stage
      if {$previous ne ""} {
        foreach prefix $sync_prefixes {
          if {[string first $prefix $previous] == 0 && [regexp {stage1_q} [string range $previous [string length $prefix] end]]} {
            if {[string first $prefix $name] != 0} {
              lappend problems "chain $chain follows synchronizer stage $previous with $name"
            }
          }
        }
      }
      set previous $name
    }
    foreach prefix $sync_prefixes {
      if {$previous ne "" && [string first $prefix $previous] == 0 && [regexp {stage1_q} [string range $previous [string length $prefix] end]]} {
        lappend problems "chain $chain ends on synchronizer stage $previous"
      }
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $clock_ports} {
      lappend problems "chain $chain spans clocks {$clocks}"
    } else {
      dict incr domains [lindex $clocks 0]
    }
  }

  # Every scan flop sits in exactly one chain
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getId]]} {
      incr loose
    }
  }
  if {$loose} {
    lappend problems "$loose scan flops in no chain"
  }
  set problems [concat $problems $chained_resets]
  if {![llength $lengths]} {
    set lengths 0
  }
  set text [format "%d chains of %d to %d flops, %s; no reset synchronizer chained" $chain_count \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [join [lmap {clock count} $domains {string cat "$count on $clock"}] {, }]]
  if {[llength $problems]} {
    set text "[llength $problems] problems: [some $problems 3]"
  }
  result scan [expr {[llength $problems] == 0}] $text
}

if {$misses} {
  puts "check_floorplan: $misses of 7 checks failed on $odb_file"
  exit 1
}
puts "check_floorplan: all 7 checks passed on $odb_file"
