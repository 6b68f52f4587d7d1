# Hand-off views of the final database, one view per session
set outputs $::env(VIEW_OUTPUTS)
foreach path $outputs {
  file delete -force $path
}

# Extracted parasitics for the timing views. Placement estimates are only for
# trying the views on an unrouted database, and the Liberty says so.
proc read_parasitics {} {
  if {$::env(VIEW_PARASITICS) eq "placement"} {
    utl::warn FLW 100 "timing views from placement estimates, not from extraction"
    set_flow_rc
    estimate_parasitics -placement
  } else {
    read_spef $::env(VIEW_PARASITICS)
  }
}

switch $::env(VIEW) {
  def {
    read_db $::env(FINAL_ODB)
    write_def [lindex $outputs 0]
  }

  lef {
    read_db $::env(FINAL_ODB)

    # Clock ports
    # The netlist leaves every port a signal, so the LEF would say USE SIGNAL
    # on the clocks. They are marked here, in this session only, and the
    # database on disk keeps its types.
    foreach clock {clk_core clk_tx clk_pcie clk_rx} {
      set port [[ord::get_db_block] findBTerm $clock]
      if {$port eq "NULL"} {
        utl::error FLW 107 "$::env(FINAL_ODB) has no port $clock"
      }
      $port setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers [lindex $outputs 0]
  }

  netlist {
    read_db $::env(FINAL_ODB)

    # Taps, fill and decap have only supply pins, so the plain netlist leaves them out
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {$signals == 0} {
          lappend physical [$master getName]
        }
      }
    }
    lassign $outputs plain supplies
    write_verilog -remove_cells $physical $plain
    write_verilog -include_pwr_gnd $supplies
  }

  spef {
    read_db $::env(FINAL_ODB)

    # Unrouted nets
    # The extractor skips an unrouted net with at most a warning, so a partly
    # routed database would give a SPEF that silently lacks those nets.
    set unrouted 0
    set signal_nets 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      incr signal_nets
      if {[$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    if {$unrouted > 0} {
      utl::error FLW 101 "$unrouted of $signal_nets signal nets in $::env(FINAL_ODB) have no detailed routing"
    }

    # The kit has one set of RC rules, so this SPEF serves every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set output [lindex $outputs 0]
    write_spef $output.written

    # Header date
    # write_spef puts the time of writing in *DATE and has no option to leave
    # it out. We replace the line with VIEW_DATE, so the same database always
    # gives the same SPEF.
    set written [open $output.written r]
    set file [open $output w]
    fconfigure $written -translation binary
    fconfigure $file -translation binary
    set dated 0
    while {!$dated && [gets $written line] >= 0} {
      if {[string match {\*DATE *} $line]} {
        set line "*DATE \"$::env(VIEW_DATE)\""
        set dated 1
      }
      puts $file $line
      if {[string match {\*NAME_MAP*} $line]} {
        break
      }
    }
    fcopy $written $file
    close $written
    close $file
    file delete $output.written
    if {!$dated} {
      utl::error FLW 108 "write_spef gave $output no *DATE line ahead of the name map"
    }
  }

  sdc {
    source flow/common.tcl
    read_db $::env(FINAL_ODB)
    read_parasitics
    set ::clock_tree_built 1
    read_constraints sdc/pts_$::env(VIEW_MODE).sdc
    set output [lindex $outputs 0]
    write_sdc -no_timestamp $output

    # Derates on objects
    # write_sdc lists per-cell derates in the order of a table keyed by the
    # cells' addresses in memory, so the three SRAM derates come out in a
    # different order from one session to the next. We sort each run of such
    # lines by its object, keeping early ahead of late as written.
    set file [open $output r]
    set lines [split [read $file] \n]
    close $file
    lappend lines {}
    set ordered {}
    set group {}
    set sorted 0
    foreach line $lines {
      if {[regexp {^set_timing_derate .*(\[get_\w+ .*\])$} $line -> object]} {
        lappend group [list $object $line]
        continue
      }
      foreach entry [lsort -index 0 $group] {
        lappend ordered [lindex $entry 1]
      }
      incr sorted [llength $group]
      set group {}
      lappend ordered $line
    }
    set file [open $output w]
    puts -nonewline $file [join [lrange $ordered 0 end-1] \n]
    close $file
    utl::info FLW 109 "sorted $sorted derate lines on objects in $output"
  }

  lib {
    # One corner per session. With several corners loaded, the fast model
    # takes the slow clock-to-output and hides hold misses at the top.
    set corner [string toupper $::env(VIEW_CORNER)]
    set libs $::env(LIBS_$corner)
    set ::env(LIBS_SS) {}
    source flow/common.tcl
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $::env(FINAL_ODB)
    read_parasitics

    # No driving cells
    # The model's arcs are indexed by input slew, and the top puts its own
    # driver in front of each port. A driving cell here would count that
    # driver twice, on every arc from a clock port too, and make hold at the
    # top look better than it is. We drop every set_driving_cell while the
    # SDC is read.
    set ::dropped_drivers 0
    rename ::set_driving_cell {}
    proc ::set_driving_cell {args} {
      incr ::dropped_drivers
    }
    set ::clock_tree_built 1
    read_constraints sdc/pts_func.sdc
    utl::info FLW 102 "dropped $::dropped_drivers set_driving_cell commands of sdc/pts_func.sdc"
    set_propagated_clock [all_clocks]

    set output [lindex $outputs 0]
    write_timing_model -library_name pts_[string tolower $corner] -cell_name pts $output

    # Supply pins and area
    # The model writer gives VDD and VSS as signal inputs and the cell area
    # as the sum of the instances, with no semicolon after it. The supplies
    # become pg_pins on a voltage map, and the area becomes the die's.
    set file [open $output r]
    set text [read $file]
    close $file
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
      utl::error FLW 105 "$output has no nom_voltage"
    }
    set die [[ord::get_db_block] getDieArea]
    set area [format %.3f [expr {[to_microns [$die dx]] * [to_microns [$die dy]]}]]
    set edits 0
    incr edits [regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text]
    incr edits [regsub {\n(\s*)area : [0-9.]+ *\n} $text "\n\\1area : $area;\n" text]
    foreach {supply type} {VDD primary_power VSS primary_ground} {
      incr edits [regsub "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
        "pg_pin (\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
    }
    if {$edits != 4} {
      utl::error FLW 106 "$output: $edits of the 4 supply and area edits matched"
    }
    set file [open $output w]
    puts -nonewline $file $text
    close $file

    if {$::env(VIEW_PARASITICS) eq "placement" && [file exists $output]} {
      set file [open $output r]
      set text [read $file]
      close $file
      set file [open $output w]
      puts $file "/* Estimate: placement parasitics, not extracted. Not for hand-off. */"
      puts -nonewline $file $text
      close $file
    }
  }

  default {
    utl::error FLW 103 "unknown view $::env(VIEW)"
  }
}

foreach path $outputs {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 104 "$path is missing or empty"
  }
  puts "wrote $path ([file size $path] bytes)"
}
