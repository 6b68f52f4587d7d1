# Metal-only fix: checks of the spliced database, the spare list with the
# used spares marked, and the stage's database
source flow/common.tcl
set step $::env(METAL_STEP)
set stage $::env(METAL_STAGE)
set release $::env(METAL_RELEASE)
read_db $::env(OUT_DIR)/${step}_splice.odb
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
check_antennas -report_file $reports/${stage}_antennas.txt

# The new path, with placement parasitics only, as a first look; the
# signoff command times it from the extracted layout
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_flow_rc
estimate_parasitics -placement
set paths [open $reports/${stage}_path.txt w]
close $paths
foreach net $::env(METAL_PATH_NETS) {
  report_checks -through [get_nets $net] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/${stage}_path.txt
  report_checks -through [get_nets $net] -path_delay min -format full_clock_expanded \
    -digits 1 >> $reports/${stage}_path.txt
}

# Spare list with a state column: free, or the release whose fix took the
# cell. The release 1.3 list has no state yet; a later list keeps its own.
set used {}
set stream [open $::env(OUT_DIR)/spares_used.txt]
while {[gets $stream line] >= 0} {
  if {![string match "#*" $line] && $line ne ""} {
    dict set used $line 1
  }
}
close $stream
set input [open $::env(METAL_SPARE_LIST)]
set output [open $::env(OUT_DIR)/spares.txt w]
puts $output "# Written by flow/metal_final.tcl: spare cells of pts, release $release"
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
    if {[llength $fields] == 9 && [lindex $fields 8] ne "free"} {
      utl::error FLW 154 "$name is [lindex $fields 8] already"
    }
    lset fields 8 "used $release"
    incr marked
  } elseif {[llength $fields] == 8} {
    lappend fields free
  }
  puts $output [join $fields \t]
}
close $input
close $output
if {$marked != [dict size $used]} {
  utl::error FLW 153 "[dict size $used] spares used, $marked found in $::env(METAL_SPARE_LIST)"
}

write_stage $stage
