# Metal-only fix: the router's checker over the changed nets of the spliced
# database. In the scratch route the held nets are special wiring, against
# which the router does not check corner spacing, so a marker between a
# changed net and another shape becomes a routing blockage for the next
# round.
source flow/common.tcl
set step $::env(METAL_STEP)
read_db $::env(OUT_DIR)/${step}_splice.odb
set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports
set round $::env(METAL_ROUND)

set changed {}
set stream [open $::env(OUT_DIR)/changed_nets.txt]
while {[gets $stream line] >= 0} {
  if {![string match "#*" $line] && $line ne ""} {
    dict set changed $line 1
  }
}
close $stream

# Boxes around the changed nets' wire segments, 1 um wide each side and
# merged where they overlap. The checker's memory grows with the area that
# it checks, 25 GB for one box around all of the wires.
set margin [microns 1.0]
set boxes {}
dict for {name -} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last eq ""} {
        set last [list $x $y]
      }
      lassign $last x0 y0
      lappend boxes [list [expr {min($x0, $x) - $margin}] [expr {min($y0, $y) - $margin}] \
        [expr {max($x0, $x) + $margin}] [expr {max($y0, $y) + $margin}]]
      set last [list $x $y]
    }
  }
}
if {[llength $boxes] == 0} {
  utl::error FLW 160 "no changed net has wires"
}
proc overlap {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
        [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    set joined 0
    for {set index 0} {$index < [llength $result]} {incr index} {
      set other [lindex $result $index]
      if {[overlap $box $other]} {
        lset result $index [list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
          [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $box
    }
  }
  set boxes $result
}

# Long straight runs make long boxes; each is checked in pieces of 20 um
set pieces {}
set piece [microns 20.0]
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  for {set x $x1} {$x < $x2} {incr x $piece} {
    for {set y $y1} {$y < $y2} {incr y $piece} {
      lappend pieces [list $x $y [expr {min($x + $piece + $margin, $x2)}] [expr {min($y + $piece + $margin, $y2)}]]
    }
  }
}
set text ""
set index 0
foreach box $pieces {
  incr index
  set file $reports/${step}_check_${round}_$index.rpt
  drt::check_drc -box $box -output_file $file -marker_name metal_check_$index
  set report [open $file]
  append text [read $report]
  close $report
}
puts "[llength $pieces] boxes checked"

# Markers between a changed net and another shape, from the report. A
# marker with only one source is one of the bare checker's own false
# markers at its tile edges.
set found 0
set stream [open $::env(OUT_DIR)/blockages.txt a]
foreach {- type sources x1 y1 x2 y2 layer_name} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
  set names [lmap source $sources {regsub {^[a-z]+:} $source {}}]
  set ours [lmap name $names {expr {[dict exists $changed $name] ? $name : [continue]}}]
  if {[llength $ours] == 0 || [llength $names] < 2} {
    continue
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spacing [$layer getSpacing]
  puts $stream "$layer_name [expr {[microns $x1] - $spacing}] [expr {[microns $y1] - $spacing}]\
    [expr {[microns $x2] + $spacing}] [expr {[microns $y2] + $spacing}] [join $names ,]"
  puts "marker: $type on $layer_name between [join $names { and }]"
  incr found
}
set markers [regexp -all {violation type:} $text]
if {[regexp -all {srcs:} $text] != $markers} {
  utl::error FLW 162 "unreadable markers in $reports/${step}_check_${round}_*.rpt"
}
close $stream
puts "METAL_CHECK round $round: $found markers on the changed nets"
set stream [open $::env(OUT_DIR)/check_$round.txt w]
puts $stream $found
close $stream
