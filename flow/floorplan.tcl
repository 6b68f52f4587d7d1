# Floorplan: outline, macros, fences, pins, taps and power grid
source flow/common.tcl

read_verilog $::env(OUT_DIR)/1_synth.v
link_design pts
set block [ord::get_db_block]

# Area at the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of 1.4:1 at the starting utilization, long edge south. The width is a
# multiple of 0.432 um (sites and M5 tracks), the height of 2.16 um (rows and
# M4 tracks), so macros snapped to those steps sit on rows and tracks.
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_width [expr {0.432 * ceil(sqrt($core_area * $::env(CORE_ASPECT)) / 0.432)}]
set core_height [expr {2.16 * ceil($core_width / $::env(CORE_ASPECT) / 2.16)}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source floorplan/macros.tcl
source floorplan/regions.tcl
source floorplan/pins.tcl

# Taps; tapcell also cuts the rows around the macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y $::env(ROW_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

# tapcell leaves some taps and endcaps on row pieces that it cuts away around
# the macros afterwards, so we remove every tap that no row holds.
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} {
    continue
  }
  set box [$inst getBBox]
  set held 0
  if {[dict exists $rows_at [$box yMin]]} {
    foreach span [dict get $rows_at [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        set held 1
        break
      }
    }
  }
  if {!$held} {
    odb::dbInst_destroy $inst
    incr stray
  }
}
utl::report "removed $stray taps outside the rows"

source floorplan/pdn.tcl

source floorplan/check_macros.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Report
set report [open $::env(OUT_DIR)/reports/2_floorplan.txt w]
puts $report "# Written by flow/floorplan.tcl"
puts $report [format "%-30s %s" "BANK_COUNT" $::env(BANK_COUNT)]
puts $report [format "%-30s %.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-30s %.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-30s %.1f um2" "standard cell area" $cell_area]
puts $report [format "%-30s %.1f um2" "macro area" $macro_area]
puts $report [format "%-30s %.1f %%" "utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-30s %.3f um" "macro row width" $row_width]
puts $report [format "%-30s %.3f um" "macro row margin" [expr {$core_width - $row_width}]]
puts $report [format "%-30s %.3f um" "macro row height" $row_height]
puts $report [format "%-30s %.3f um" "south pin span" $south_span]
puts $report [format "%-30s %d" "south pins" $south_count]
close $report

write_stage 2_floorplan
