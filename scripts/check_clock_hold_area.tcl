# Area of the hold buffers against the area of the logic cells
source scripts/clock_session.tcl
set limit $::env(HOLD_AREA_LIMIT_PCT)

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  # The resizer names every hold buffer hold<N>
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$share < $limit}] hold_area [format "%d hold buffers, %.1f of %.1f um2, %.2f %% (limit %s %%)" \
  $hold_count $hold_area $cell_area $share $limit]
finish
