# Skew schedule: reading the file and measuring clock arrivals

proc read_schedule {file} {
  set groups {}
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([-+]?\d+)\s+(\S.*)$} $line -> name pattern pin clock offset reason]} {
      close $handle
      error "$file:$number: expected group, instances, clock pin, clock, offset and reason"
    }
    lappend groups [dict create name $name pattern $pattern pin $pin clock $clock \
      offset [expr {int($offset)}] reason $reason]
  }
  close $handle
  if {[llength $groups] == 0} {
    error "$file holds no group"
  }
  return $groups
}

# Clock pins of a group as "instance/pin" in odb terms
proc group_iterms {group} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match [dict get $group pattern] [plain_name $inst]]} {
      set iterm [$inst findITerm [dict get $group pin]]
      if {$iterm ne "NULL"} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Latest rising arrival at a clock pin in ps; -1 when the pin has none
proc clock_arrival {pin {min_max max}} {
  set value [get_property $pin arrival_${min_max}_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return -1
  }
  return $value
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers of one clock that no group names
proc unscheduled_pins {clock groups} {
  set scheduled {}
  foreach group $groups {
    foreach iterm [group_iterms $group] {
      dict set scheduled [[$iterm getInst] getName] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $scheduled [$inst getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Delay buffers in front of load_pins until the sinks' mean (or latest)
# arrival reaches the target, one stage at a time
proc build_delay {load_pins sinks target prefix {statistic mean}} {
  set step $::env(CTS_DELAY_STEP_PS)
  for {set stage 0} {$stage < $::env(CTS_MAX_DELAY_STAGES)} {incr stage} {
    set arrivals {}
    foreach pin $sinks {
      lappend arrivals [clock_arrival $pin]
    }
    set value [expr {$statistic eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [mean $arrivals]}]
    if {$target - $value < $step / 2.0} {
      break
    }
    set box [[sta::sta_to_db_pin [lindex $load_pins 0]] getBBox]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $load_pins \
      -location [list [to_microns [$box xCenter]] [to_microns [$box yCenter]]] \
      -buffer_name ${prefix}_$stage -net_name ${prefix}_$stage
    estimate_parasitics -placement
  }
  return [list $stage $value]
}
