# Spare cells of the routed database against the plan and the spare list
# CHECK_CASE, when set, names a Tcl file that breaks the database in memory
# first, for the check's bad inputs. CHECK_USED, when set, lists the spares
# that a metal-only fix took, whose pins are then the fix's.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set faults {}
proc fault {text} {
  lappend ::faults $text
}

# Plan: cluster windows, planned clocks and the cells of one cluster
set windows {}
set clocks {}
set functions {}
set tie_count 0
set stream [open $::env(CHECK_PLAN)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  switch -glob [lindex $fields 0] {
    spare_* {
      lassign $fields name unit reason x y window clock_net clock_root
      dict set windows $name [lmap value $window {expr {round($value * $dbu)}}]
      dict set clocks $name $clock_net
    }
    cell {
      dict set functions [lindex $fields 1] [lindex $fields 2]
    }
    tie {
      set tie_count [lindex $fields 1]
    }
    default {
      puts "FAIL  spares: cannot read plan line: $line"
      exit 1
    }
  }
}
close $stream
if {[dict size $windows] == 0 || [dict size $functions] == 0 || $tie_count == 0} {
  puts "FAIL  spares: the plan $::env(CHECK_PLAN) has no clusters, cells or ties"
  exit 1
}

# Spare list: instance, cell, x, y, cluster, unit, tie nets, clock net, and
# from release 1.4 on a state (free, or "used" and the release)
set listed {}
set marked_used {}
set stream [open $::env(CHECK_LIST)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] ni {8 9} || ([llength $fields] == 9 && ![regexp {^(free|used \S+)$} [lindex $fields 8]])} {
    puts "FAIL  spares: cannot read spare list line: $line"
    exit 1
  }
  dict set listed [lindex $fields 0] $fields
  if {[string match "used *" [lindex $fields 8]]} {
    dict set marked_used [lindex $fields 0] 1
  }
}
close $stream

# Spares that a later metal-only fix took, one instance a line
set used {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
  set stream [open $::env(CHECK_USED)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    dict set used [string trim $line] 1
  }
  close $stream
}

# Registers in scan chains
set chained {}
set stream [open $::env(CHECK_SCAN_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set chained $name 1
  }
}
close $stream
if {[dict size $chained] == 0} {
  puts "FAIL  spares: $::env(CHECK_SCAN_CHAINS) lists no scan registers"
  exit 1
}

# Every planned cell of every cluster, and nothing more, is in the database
set found {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    dict set found [$inst getName] $inst
  }
}
set expected {}
dict for {cluster window} $windows {
  dict for {function master} $functions {
    dict set expected ${cluster}_$function $master
  }
  for {set index 0} {$index < $tie_count} {incr index} {
    dict set expected ${cluster}_tie$index TIELOx1_ASAP7_75t_L
  }
}
dict for {name master} $expected {
  if {![dict exists $found $name]} {
    fault "$name is planned but not in the database"
  } elseif {[[[dict get $found $name] getMaster] getName] ne $master} {
    fault "$name is [[[dict get $found $name] getMaster] getName], planned $master"
  }
  if {![dict exists $listed $name]} {
    fault "$name is missing from the spare list"
  }
}
dict for {name inst} $found {
  if {![dict exists $expected $name]} {
    fault "$name is in the database but not in the plan"
  }
}
dict for {name fields} $listed {
  if {![dict exists $found $name]} {
    fault "$name is listed but not in the database"
  }
}
dict for {name flag} $used {
  if {![dict exists $found $name]} {
    fault "$name is listed as used but not in the database"
  }
  if {[dict exists $listed $name] && [llength [dict get $listed $name]] == 9 && ![dict exists $marked_used $name]} {
    fault "$name is listed as used but marked free in the spare list"
  }
}
dict for {name flag} $marked_used {
  if {![dict exists $used $name]} {
    fault "$name is marked used in the spare list but not listed as used"
  }
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

set spare_count 0
set tie_cells 0
dict for {name inst} $found {
  if {![regexp {^(spare_\d+)_(.+)$} $name -> cluster function] || ![dict exists $windows $cluster]} {
    continue
  }
  set master [$inst getMaster]
  set is_tie [regexp {^tie\d+$} $function]

  # In its planned window, placed and on the listed spot
  set box [$inst getBBox]
  lassign [dict get $windows $cluster] x1 y1 x2 y2
  if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} {
    fault "$name lies outside the window of $cluster"
  }
  if {![$inst isPlaced]} {
    fault "$name is not placed"
  }
  if {[dict exists $listed $name]} {
    lassign [dict get $listed $name] - cell x y
    lassign [$inst getLocation] place_x place_y
    if {$cell ne [$master getName] || abs($x * $dbu - $place_x) > 1 || abs($y * $dbu - $place_y) > 1} {
      fault "$name is [$master getName] at [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}], listed as $cell at $x $y"
    }
  }

  # Out of every scan chain
  if {[dict exists $chained $name]} {
    fault "$name is in a scan chain"
  }

  if {$is_tie} {
    incr tie_cells
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL"} {
      fault "$name drives no net"
      continue
    }
    # A tie that a fix took may hold its inputs low too
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {$iterm ne [$inst findITerm L] && ![string match "${cluster}_*" $load] && ![dict exists $used $name]} {
        fault "tie [$net getName] of $cluster reaches $load/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      fault "tie [$net getName] of $cluster reaches a port"
    }
    continue
  }
  incr spare_count

  # A used spare keeps its cell and place; its pins are the fix's
  if {[dict exists $used $name]} {
    set tied 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK"
          && ($net eq "NULL" || ![string match "${cluster}_lo*" [$net getName]])} {
        set tied 0
      }
    }
    if {$tied} {
      fault "$name is listed as used, but every input is still tied"
    }
    continue
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]

    # Outputs open
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        fault "output $pin drives [$net getName]"
      }
      continue
    }

    # The flop's clock on its planned, ungated clock net
    if {[$mterm getName] eq "CLK"} {
      if {$net eq "NULL" || [$net getName] ne [dict get $clocks $cluster]} {
        fault "clock $pin is not on [dict get $clocks $cluster]"
      } elseif {[$net getSigType] ne "CLOCK"} {
        fault "clock $pin is on [$net getName], which is not a clock net"
      }
      continue
    }

    # Inputs on a tie cell of the same cluster, alone
    if {$net eq "NULL"} {
      fault "input $pin is open"
      continue
    }
    set drivers [driver_of $net]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
      fault "input $pin is on [$net getName], which has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
      continue
    }
    set driver [[lindex $drivers 0] getInst]
    if {![string match "TIE*" [[$driver getMaster] getName]] || ![string match "${cluster}_tie*" [$driver getName]]} {
      fault "input $pin is driven by [$driver getName] ([[$driver getMaster] getName]), not a tie of $cluster"
    }
  }
}

set planned [expr {[dict size $windows] * [dict size $functions]}]
if {[llength $faults] > 0} {
  foreach text [lrange $faults 0 19] {
    puts "  $text"
  }
  puts "FAIL  spares: [llength $faults] faults in $spare_count spare and $tie_cells tie cells"
  exit 1
}
puts "ok    spares: $spare_count spare cells of $planned planned ([dict size $used] used by a fix) and $tie_cells tie cells in [dict size $windows] clusters, inputs tied, outputs open, out of the scan chains, inside their windows"
