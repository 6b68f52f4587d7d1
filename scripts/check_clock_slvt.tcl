# Share of SLVT cells among the logic cells
source scripts/clock_session.tcl
set limit $::env(SLVT_LIMIT_PCT)

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $limit}] slvt [format "%d of %d cells, %.2f %% (limit %s %%)" $slvt $cells $share $limit]
finish
