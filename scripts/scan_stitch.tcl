# Scan chains of pts: 16 chains, each in one clock domain, ordered by location.
# Chains are shared among the domains in proportion to their flops, so chain
# lengths stay close. A synchronizer's first stage is always followed by its
# own second stage, so it feeds nothing but that flop in either mode.
set block [ord::get_db_block]
set chain_count 16
set clock_ports {clk_core clk_tx clk_pcie clk_rx}

# Domain of a clock pin, traced back through buffers, inverters and clock gates
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [string map {\\ {}} [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Synchronizer instances from the synthesis instance list
set sync_prefixes {}
set stream [open $::env(OUT_DIR)/1_synth.instances.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^sync_2ff\$pts\.(\S+)$} [string trim $line] -> path]} {
    lappend sync_prefixes "$path."
  }
}
close $stream

# Scan flops by domain. A synchronizer pair is one unit, stage1 then stage2.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [plain_name $inst] $inst
  }
}

set units [dict create]
set flop_counts [dict create]
foreach port $clock_ports {
  dict set units $port {}
  dict set flop_counts $port 0
}
set paired [dict create]
set pair_count 0
dict for {name inst} $flops {
  if {[dict exists $paired $name]} {
    continue
  }
  set members [list $inst]
  foreach prefix $sync_prefixes {
    if {[string first $prefix $name] != 0} {
      continue
    }
    set local [string range $name [string length $prefix] end]
    if {[regexp {^stage1_q(\[\d+\])?_reg$} $local -> index]} {
      set partner "${prefix}stage2_q${index}_reg"
      if {![dict exists $flops $partner]} {
        utl::error FLW 60 "synchronizer stage $name has no second stage $partner"
      }
      lappend members [dict get $flops $partner]
      dict set paired $partner 1
      incr pair_count
    } elseif {[regexp {^stage2_q(\[\d+\])?_reg$} $local]} {
      set members {}
    }
  }
  if {[llength $members] == 0} {
    continue
  }

  set domain [clock_domain [$inst findITerm CLK]]
  if {[lsearch -exact $clock_ports $domain] < 0} {
    utl::error FLW 61 "cannot trace the clock of $name to a clock port (got '$domain')"
  }
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y $members]
  dict incr flop_counts $domain [llength $members]
}
if {$pair_count != [dict size $paired]} {
  utl::error FLW 62 "synchronizer pairing is inconsistent"
}
set stitched [expr {[dict size $flops]}]
set counted 0
foreach port $clock_ports {
  incr counted [dict get $flop_counts $port]
}
if {$counted != $stitched} {
  utl::error FLW 63 "$stitched scan flops but $counted in chains: a second stage lost its first"
}

# Chains per domain: one each, the rest to whichever domain has the longest
# chains at the time
set chains_of [dict create]
foreach port $clock_ports {
  if {[dict get $flop_counts $port] == 0} {
    utl::error FLW 64 "domain $port has no scan flops"
  }
  dict set chains_of $port 1
}
for {set spare [expr {$chain_count - [llength $clock_ports]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length -1
  foreach port $clock_ports {
    set length [expr {double([dict get $flop_counts $port]) / [dict get $chains_of $port]}]
    if {$length > $longest_length} {
      set longest $port
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Serpentine walk over rows of 10.8 um, cut into equal pieces
set band [microns 10.8]
set chains {}
foreach port $clock_ports {
  set ordered [lsort -command [list apply {{band a b} {
    set row_a [expr {[lindex $a 1] / $band}]
    set row_b [expr {[lindex $b 1] / $band}]
    if {$row_a != $row_b} {
      return [expr {$row_a < $row_b ? -1 : 1}]
    }
    set sign [expr {$row_a % 2 == 0 ? 1 : -1}]
    return [expr {$sign * ([lindex $a 0] - [lindex $b 0])}]
  }} $band] [dict get $units $port]]

  set pieces [dict get $chains_of $port]
  set total [dict get $flop_counts $port]
  set taken 0
  set piece 0
  set current {}
  foreach unit $ordered {
    set members [lindex $unit 2]
    # Cut where this piece reaches its share of the domain's flops
    set share [expr {round(double($total) * ($piece + 1) / $pieces)}]
    if {[llength $current] > 0 && $taken + [llength $members] > $share && $piece < $pieces - 1} {
      lappend chains [list $port $current]
      set current {}
      incr piece
    }
    lappend current {*}$members
    incr taken [llength $members]
  }
  lappend chains [list $port $current]
}
if {[llength $chains] != $chain_count} {
  utl::error FLW 65 "built [llength $chains] chains, expected $chain_count"
}

# Stitch: scan_in[c] -> SI ... QN -> SI ... QN -> buffer -> scan_out[c]
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 66 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(OUT_DIR)/scan_chains.txt w]
puts $report "# Written by scripts/scan_stitch.tcl. SDFH flops have only QN, so every stage"
puts $report "# inverts: a bit shifted in enters the first flop inverted at each step."
set index 0
foreach chain $chains {
  lassign $chain domain members
  set scan_in [port_net $block "scan_in\[$index\]"]
  set scan_out [port_net $block "scan_out\[$index\]"]

  # The RTL ties scan_out low; drop that driver
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }

  set previous $scan_in
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set last [lindex $members end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $index domain $domain length [llength $members] in scan_in\[$index\] out scan_out\[$index\]"
  foreach inst $members {
    puts $report "  [plain_name $inst]"
  }
  incr index
}
close $report
global_connect

foreach chain $chains {
  lassign $chain domain members
  lappend lengths($domain) [llength $members]
}
foreach port $clock_ports {
  utl::report "scan chains in $port: $lengths($port)"
}
