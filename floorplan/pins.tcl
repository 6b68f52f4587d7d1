# Pins: the four wide interfaces on the south edge in their frozen order
set die [$block getDieArea]
set die_ux [to_microns [$die xMax]]
set die_uy [to_microns [$die yMax]]

set south_pins {}
set stream [open floorplan/pin_order.txt]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend south_pins "$bus\[$bit\]"
    }
  } elseif {[regexp {^\w+$} $line]} {
    lappend south_pins $line
  } else {
    utl::error FLW 30 "pin_order.txt: cannot read '$line'"
  }
}
close $stream

set north_pins {clk_core clk_tx rst_core_n rst_tx_n scan_en test_mode}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_pins "scan_in\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_pins "scan_out\[$bit\]"
}
set west_pins {clk_rx rst_rx_n}
set east_pins {clk_pcie rst_pcie_n}

# Every port has exactly one side
set placed [concat $south_pins $north_pins $west_pins $east_pins]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [string map {\\ {}} [$bterm getName]]
}
foreach pin $placed {
  if {[lsearch -exact $ports $pin] < 0} {
    utl::error FLW 31 "pin $pin is not a port of pts"
  }
}
foreach port $ports {
  if {[lsearch -exact $placed $port] < 0} {
    utl::error FLW 32 "port $port has no side"
  }
}

# South pins sit on M5 tracks (0.048 um pitch, 0.012 um offset)
set south_count [llength $south_pins]
set south_span [expr {($south_count - 1) * $::env(SOUTH_PIN_PITCH)}]
if {$south_span > $die_ux - 2 * $::env(CORE_MARGIN)} {
  utl::error FLW 33 [format "%d south pins at %.3f um need %.2f um, the edge has %.2f um" \
    $south_count $::env(SOUTH_PIN_PITCH) $south_span [expr {$die_ux - 2 * $::env(CORE_MARGIN)}]]
}

proc place_row {pins layer start pitch fixed vertical} {
  set position $start
  foreach pin $pins {
    if {$vertical} {
      place_pin -pin_name $pin -layer $layer -location [list $position $fixed] \
        -pin_size {0.024 0.288} -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $fixed $position] \
        -pin_size {0.288 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

set start [expr {0.012 + 0.048 * round((($die_ux - $south_span) / 2 - 0.012) / 0.048)}]
place_row $south_pins M5 $start $::env(SOUTH_PIN_PITCH) 0 1

set north_span [expr {([llength $north_pins] - 1) * $::env(NORTH_PIN_PITCH)}]
set start [expr {0.012 + 0.048 * round((($die_ux - $north_span) / 2 - 0.012) / 0.048)}]
place_row $north_pins M5 $start $::env(NORTH_PIN_PITCH) $die_uy 1

# Side clocks low on the west and east edges, on M4 tracks
set start [expr {0.012 + 0.048 * round(($::env(SIDE_PIN_OFFSET) - 0.012) / 0.048)}]
place_row $west_pins M4 $start $::env(SIDE_PIN_PITCH) 0 0
place_row $east_pins M4 $start $::env(SIDE_PIN_PITCH) $die_ux 0
