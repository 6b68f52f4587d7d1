# Setup repair at SS, legal placement and the placement reports
source flow/common.tcl
read_db $::env(OUT_DIR)/5_scan_stitch.odb
set block [ord::get_db_block]

read_constraints $::env(SDC_FUNC)
check_constraints
set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(OCV_DERATE)}]
set_flow_rc
set_dont_use $::env(DONT_USE)

# The stitched scan nets are new since the last electrical repair
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# scan_en is held at 0 in the functional SDC, so repair leaves its net with
# every scan flop on one driver. Lift the case for one electrical repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS)

# Repair buffers on nets to the north pins land on the macros, up to 130 um
# from the nearest row and outside the legalizer's search window. We drop
# them just south of the macro above them first.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set over 0
  set bottom ""
  foreach box $macro_boxes {
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set over 1
    }
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
  }
  if {$over} {
    $inst setLocation $x [expr {$bottom - [[$inst getMaster] getHeight]}]
    incr moved
  }
}
utl::report "moved $moved cells off the macros"

# A few fenced cells get pushed out by their neighbours; pull them back in
# and legalize again, a second legalization takes seconds.
set fences [lift_fences]
pull_into_fences $fences 1.08
detailed_placement -max_displacement {60 60}
for {set round 0} {$round < 4} {incr round} {
  set outside [restore_fences $fences]
  if {$outside == 0} {
    break
  }
  utl::report "$outside fenced cells outside their channel, legalizing again"
  set fences [lift_fences]
  pull_into_fences $fences 2.16
  detailed_placement
}
if {$outside > 0} {
  utl::error FLW 70 "$outside fenced cells ended outside their channel"
}

# Legalization moves the fenced cells and the cells pushed off the macros,
# which cost the worst clk_core paths over 100 ps. Repair once more on the
# legal placement and legalize only what the repair changed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS)
set fences [lift_fences]
detailed_placement
set outside [restore_fences $fences]
if {$outside > 0} {
  utl::error FLW 71 "$outside fenced cells ended outside their channel after the last repair"
}
# optimize_mirroring runs in flow/place_mirror.tcl, a session of its own: its
# result follows where the allocator put the nets and cells, and here the
# repair buffers were made after multi-threaded work.
write_stage 6_place_legal
