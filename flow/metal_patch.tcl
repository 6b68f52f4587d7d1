# Metal-only fix: pin moves on the database before it. No cell is added,
# removed, moved or resized; the changed nets lose their wires and are
# routed by flow/metal_route.tcl.
source flow/common.tcl
read_db $::env(METAL_START_ODB)
set step $::env(METAL_STEP)
set release $::env(METAL_RELEASE)
set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports
file mkdir $reports

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 140 "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 141 "$name has no pin $pin"
  }
  return $iterm
}

proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

# Start state
set before_pins {}
set before_places {}
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Moves, with every net taken from the start database before any change. A
# spare whose output becomes a source, such as a tie cell, counts as used.
set moves {}
set spares_used {}
set stream [open $::env(METAL_CONNECTIONS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3} {
    utl::error FLW 142 "unreadable line in $::env(METAL_CONNECTIONS): $line"
  }
  lassign $line name pin target
  set iterm [find_iterm $name $pin]
  if {[string index $target 0] eq "+"} {
    set net_name [string range $target 1 end]
  } else {
    set source [find_iterm {*}[split $target /]]
    if {[$source getNet] eq "NULL"} {
      utl::error FLW 143 "$target is on no net"
    }
    set net_name [[$source getNet] getName]
    set source_name [lindex [split $target /] 0]
    if {[string match spare_* $source_name] && $source_name ni $spares_used} {
      lappend spares_used $source_name
    }
  }
  lappend moves [list $iterm $net_name]
}
close $stream

foreach move $moves {
  lassign $move iterm net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {[dict exists $before_pins $net_name]} {
      utl::error FLW 144 "$net_name went during the patch"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  set inst_name [plain_name [$iterm getInst]]
  if {[string match spare_* $inst_name] && $inst_name ni $spares_used} {
    lappend spares_used $inst_name
  }
}

# Nothing but connections changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_places $name] ||
      [dict get $before_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 145 "$name was added, moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $before_places]} {
  utl::error FLW 146 "the patch changed the number of cells"
}

# Changed nets: every net whose pins differ from the start, new nets too
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
# A changed net is routed again from scratch on the fix's layers, so its
# start wires must lie on them too, or a held layer would change
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach layer [wire_layers [$net getWire]] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $top_level} {
      utl::error FLW 147 "[$net getName] has wires on $layer, above $::env(METAL_TOP_LAYER)"
    }
  }
}

set stream [open $::env(OUT_DIR)/changed_nets.txt w]
puts $stream "# Written by flow/metal_patch.tcl: nets whose pins the release $release fix changes"
foreach net $changed {
  puts $stream [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $stream

set stream [open $::env(OUT_DIR)/spares_used.txt w]
puts $stream "# Written by flow/metal_patch.tcl: spare cells that the release $release fix uses"
foreach name $spares_used {
  puts $stream $name
}
close $stream

set stream [open $reports/${step}_patch.txt w]
puts $stream "[llength $moves] pin moves, [llength $spares_used] spare cells used: [join $spares_used {, }]"
puts $stream "[llength $changed] changed nets:"
foreach net $changed {
  puts $stream "  [$net getName]: [net_pins $net]"
}
close $stream

write_db $::env(OUT_DIR)/${step}_patch.odb
write_def $::env(OUT_DIR)/${step}_patch.def
