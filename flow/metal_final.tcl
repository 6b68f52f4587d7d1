# Release 1.4: checks of the spliced database, the spare list with the
# used spares marked, and the stage's database
source flow/common.tcl
read_db $::env(OUT_DIR)/13_splice.odb
set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports

# Every net with two pins or more has wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "unrouted: [$net getName]"
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 152 "$unrouted nets have no wires after the splice"
}
check_antennas -report_file $reports/13_event_antennas.txt

# The new path, with placement parasitics only, as a first look; the
# signoff command times it from the extracted layout
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc
estimate_parasitics -placement
report_checks -through [get_nets eco_table_clear_done] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/13_event_path.txt
report_checks -through [get_nets eco_table_clear_done] -path_delay min -format full_clock_expanded \
  -digits 1 >> $reports/13_event_path.txt

# Spare list of release 1.3 with a state column: free, or the release
# whose fix took the cell
set used {}
set stream [open $::env(OUT_DIR)/spares_used.txt]
while {[gets $stream line] >= 0} {
  if {![string match "#*" $line] && $line ne ""} {
    dict set used $line 1
  }
}
close $stream
set input [open $::env(EVENT_SPARE_LIST)]
set output [open $::env(OUT_DIR)/spares.txt w]
puts $output "# Written by flow/event_final.tcl: spare cells of pts, release 1.4"
puts $output "# instance\tcell\tx_um\ty_um\tcluster\tunit\ttie_nets\tclock_net\tstate"
set marked 0
while {[gets $input line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  set name [lindex $fields 0]
  if {[dict exists $used $name]} {
    set ties {}
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match "spare_*_lo*" [$net getName]]} {
        lappend ties [$net getName]
      }
    }
    lset fields 6 [expr {[llength $ties] > 0 ? [join [lsort -unique $ties] ,] : "-"}]
    lappend fields "used 1.4"
    incr marked
  } else {
    lappend fields free
  }
  puts $output [join $fields \t]
}
close $input
close $output
if {$marked != [dict size $used]} {
  utl::error FLW 153 "[dict size $used] spares used, $marked found in $::env(EVENT_SPARE_LIST)"
}

write_stage 13_event
