# Cells of the release 1.2 database, for the spare cell plan
source flow/common.tcl
read_db $::env(SPARES_START_ODB)
set block [ord::get_db_block]

# Clock root of a net: the port reached back through buffers and inverters,
# or "gated" behind a clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "-"
    }
    set master [[$driver getInst] getMaster]
    if {[string match "ICG*" [$master getName]]} {
      return "gated"
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return "-"
    }
    set net $next
  }
  return "-"
}

set output [open $::env(SPARES_CELLS) w]
puts $output "# Written by flow/spares_cells.tcl from $::env(SPARES_START_ODB)"
puts $output "# instance\tcell\tx_um\ty_um\tregister\tclock_net\tclock_root"
set roots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [format %.3f [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  set y [format %.3f [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set register [regexp {^(DFF|SDF)} [$master getName]]
  set clock_net -
  set root -
  if {$register} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      set clock_net [$net getName]
      if {![dict exists $roots $clock_net]} {
        dict set roots $clock_net [clock_root $net]
      }
      set root [dict get $roots $clock_net]
    }
  }
  puts $output [join [list [$inst getName] [$master getName] $x $y $register $clock_net $root] \t]
}
close $output
