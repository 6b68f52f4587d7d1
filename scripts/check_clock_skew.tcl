# Skew among the unscheduled registers of each clock, and across the
# clk_core to clk_tx boundary
source scripts/clock_session.tcl
set limit $::env(SKEW_LIMIT_PS)

foreach clock $clocks {
  set arrivals [pin_arrivals [unscheduled_pins $clock $schedule]]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  verdict [expr {$skew <= $limit}] skew [format "%s: %d registers, %.1f ps (limit %d)" \
    $clock [llength $arrivals] $skew $limit]
}

# Boundary registers: every clk_tx register and the clk_core registers
# that launch to or capture from one
set tx_pins [all_registers -clock clk_tx -clock_pins]
set core_registers {}
foreach cell [all_registers -clock clk_core -cells] {
  dict set core_registers [get_full_name $cell] 1
}

# A path lists the clock tree ahead of its launch register, so we take the
# first pin that belongs to a clk_core register
set core_pins {}
foreach {from to} {clk_core clk_tx clk_tx clk_core} {
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [concat [[$path_end path] pins] [$path_end pin]] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $core_registers [get_full_name $cell]]} {
        set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        dict set core_pins [get_full_name $clock_pin] $clock_pin
        break
      }
    }
  }
}
set core_pins [dict values $core_pins]
if {[llength $core_pins] == 0} {
  verdict 0 skew "no clk_core register meets a clk_tx register"
} else {
  set arrivals [pin_arrivals [concat $tx_pins $core_pins]]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  verdict [expr {$skew <= $limit}] skew [format "clk_core/clk_tx boundary: %d + %d registers, %.1f ps (limit %d)" \
    [llength $core_pins] [llength $tx_pins] $skew $limit]
}
finish
