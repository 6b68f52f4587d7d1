# ECO on the routed and filled database, first step
# A driver whose net breaks the slew limit on extracted parasitics is swapped
# to its SLVT twin. The twin has the same footprint and pins, so no wire
# changes. In run 7 one INVx1 drove a 91 um net to 336 ps against 320.
# Extraction drops the router's patches from the database, so this session
# only writes the list of swaps, and flow/eco_apply.tcl makes them on a
# fresh copy.
source flow/common.tcl
read_db $::env(OUT_DIR)/10_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# The extractor does not annotate the timer, so its SPEF is read back
write_spef $::env(OUT_DIR)/11_eco_input.spef
read_spef $::env(OUT_DIR)/11_eco_input.spef

proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set reports $::env(OUT_DIR)/reports
set swapped 0
set swaps [open $::env(OUT_DIR)/11_eco_swaps.txt w]
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set name [[$inst getMaster] getName]
    if {![regsub {_75t_(L|R)$} $name {_75t_SL} twin]} {
      continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      utl::error FLW 95 "no SLVT twin $twin for [plain_name $inst]"
    }
    $inst swapMaster $master
    puts $swaps [list [$inst getName] $twin]
    utl::report "[plain_name $inst]: $name to $twin for $pin"
    incr swapped
  }
}
close $swaps
utl::report "$swapped drivers swapped"

report_check_types -max_slew -max_capacitance -violators > $reports/11_eco_slew.txt
set left [llength [slew_violators]]
if {$left > 0} {
  utl::warn FLW 96 "$left pins still over the slew limit after the swap"
}
