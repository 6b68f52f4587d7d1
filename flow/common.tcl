# Kit, threads and parasitics shared by every OpenROAD stage
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}

proc microns {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Names in odb keep the Verilog escapes; this compares them as written in the RTL
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc set_flow_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

  # The kit estimates clock wires at 51 ohm/um; our trees run on M5 and up.
  set_wire_rc -clock -layer M5
}

# Extraction takes via resistance from the technology, which has none, so
# the kit's RC settings give it, in ohms per cut.
proc set_via_resistance {} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set vias 0
  foreach {- layer kohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $stream]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
  close $stream
  if {$vias == 0} {
    utl::error FLW 98 "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
}

# Any SDC object that matches nothing stops the stage, so a renamed port or
# register cannot silently drop a constraint.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set misses [regexp -all -inline -line {^.*not found.*$} $text]
  if {[llength $misses] > 0} {
    utl::error FLW 2 "$sdc names [llength $misses] objects that match nothing"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks
  set text [utl::teeStringEnd]
  if {[regexp {Warning: There (is|are) \d+} $text] || [regexp -nocase {unconstrained} $text]} {
    utl::error FLW 3 "check_setup found problems in the constraints"
  }
}

# Every supply pin of every instance must sit on VDD or VSS
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$open < 10} {
          utl::warn FLW 4 "[plain_name $inst]/[[$iterm getMTerm] getName] is not on $expected"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 5 "$open supply pins are not on their supply net"
  }
}

# Neither the global placer nor the legalizer copes with the channel fences
# (GPL-0302 with a negative density, then divergence; legalization slowed
# from seconds to over 15 minutes). We lift the fences around both steps and
# pull their cells into the channel, inset by a margin, beforehand.
proc lift_fences {} {
  set fences {}
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set members {}
    foreach group [$region getGroups] {
      set members [concat $members [$group getInsts]]
      odb::dbGroup_destroy $group
    }
    lappend fences [list [$region getName] [$region getRegionType] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc pull_into_fences {fences margin} {
  set inset [microns $margin]
  foreach fence $fences {
    lassign $fence name type x1 y1 x2 y2 members
    foreach inst $members {
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max($x, $x1 + $inset), $x2 - $inset - $width)}]
      set y [expr {min(max($y, $y1 + $inset), $y2 - $inset - $height)}]
      $inst setLocation $x $y
    }
  }
}

proc restore_fences {fences} {
  set block [ord::get_db_block]
  set outside 0
  foreach fence $fences {
    lassign $fence name type x1 y1 x2 y2 members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
      set box [$inst getBBox]
      if {[$inst isPlaced] && ([$box xMin] < $x1 || [$box yMin] < $y1 ||
                               [$box xMax] > $x2 || [$box yMax] > $y2)} {
        incr outside
      }
    }
  }
  return $outside
}

proc write_stage {name} {
  write_db $::env(OUT_DIR)/$name.odb
}
