# Macro legality: inside the core, on the site and track grid, no overlap
set core [$block getCoreArea]
set site_width [microns 0.054]
set track_step [microns 0.048]
set row_step [microns 0.27]
set problems 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 40 "macro $name is not fixed ([$inst getPlacementStatus])"
    incr problems
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 41 "macro $name lies outside the core"
    incr problems
  }
  # The pin edge faces a channel and must meet its rows
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  if {($pin_edge - [$core xMin]) % $site_width != 0 ||
      [$box yMin] % $track_step != 0 || ([$box yMin] - [$core yMin]) % $row_step != 0} {
    utl::warn FLW 42 "macro $name is off the site, row or M4 track grid"
    incr problems
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      utl::warn FLW 43 "macros [plain_name [lindex $macros $i]] and [plain_name [lindex $macros $j]] overlap"
      incr problems
    }
  }
}

if {$problems > 0} {
  utl::error FLW 44 "$problems macro placement problems"
}
utl::report "[llength $macros] macros legal"
