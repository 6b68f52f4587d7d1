# pts scan shift mode (ps, fF)

# Clocks
# The tester shifts at 100 MHz on all four clock ports, every one from time zero.
set shift_period 10000
foreach clock {clk_core clk_tx clk_pcie clk_rx} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only and is read at every corner, so the macros
# get 10% each way in place of the 5% above.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Test pins held in shift
# This mode is shift only, so scan_en and test_mode stay at 1 throughout.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load on every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budget from the mean clock arrival
source /opt/signoff/sdc.tcl
set tester_budget 4000
foreach clock {clk_core clk_tx clk_pcie clk_rx} {
  set arrival($clock) [at_mean_arrival $clock]
}

# PCIe adapter
set pcie_inputs [get_ports {pcie_beat_data[*] pcie_beat_queue[*] pcie_beat_first pcie_beat_valid}]
set_input_delay {*}$arrival(clk_pcie) -max $tester_budget $pcie_inputs
set_input_delay {*}$arrival(clk_pcie) -min 0 $pcie_inputs
set_output_delay {*}$arrival(clk_pcie) -max $tester_budget [get_ports pcie_beat_ready]
set_output_delay {*}$arrival(clk_pcie) -min 0 [get_ports pcie_beat_ready]

# display
set display_inputs [get_ports {disp_pkt_data[*] disp_pkt_valid}]
set_input_delay {*}$arrival(clk_core) -max $tester_budget $display_inputs
set_input_delay {*}$arrival(clk_core) -min 0 $display_inputs
set_output_delay {*}$arrival(clk_core) -max $tester_budget [get_ports disp_pkt_ready]
set_output_delay {*}$arrival(clk_core) -min 0 [get_ports disp_pkt_ready]

# receive transport
set receive_inputs [get_ports {rxt_event_data[*] rxt_event_valid}]
set_input_delay {*}$arrival(clk_rx) -max $tester_budget $receive_inputs
set_input_delay {*}$arrival(clk_rx) -min 0 $receive_inputs
set_output_delay {*}$arrival(clk_rx) -max $tester_budget [get_ports rxt_event_ready]
set_output_delay {*}$arrival(clk_rx) -min 0 [get_ports rxt_event_ready]

# PHY
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_header[*] phy_tx_first phy_tx_valid}]
set_output_delay {*}$arrival(clk_tx) -max $tester_budget $phy_outputs
set_output_delay {*}$arrival(clk_tx) -min 0 $phy_outputs

# Scan chains
# Every chain stays in one clock domain, so a scan port is timed on the clock of
# the flop at its end of the chain. Ports of chains that are not stitched yet
# reach no flop and get no delay.
foreach clock {clk_core clk_tx clk_pcie clk_rx} {
  foreach register [all_registers -cells -clock $clock] {
    set ::scan_domain([get_full_name $register]) $clock
  }
}
proc chain_clock {pins} {
  foreach cell [get_cells -quiet -of_objects $pins] {
    set name [get_full_name $cell]
    if {[info exists ::scan_domain($name)]} {
      return $::scan_domain($name)
    }
  }
  return ""
}

for {set chain 0} {$chain < 16} {incr chain} {
  set scan_input [get_ports scan_in[$chain]]
  set clock [chain_clock [get_fanout -flat -endpoints_only -from $scan_input]]
  if {$clock ne ""} {
    set_input_delay {*}$arrival($clock) -max $tester_budget $scan_input
    set_input_delay {*}$arrival($clock) -min 0 $scan_input
  }
  set scan_output [get_ports scan_out[$chain]]
  set clock [chain_clock [get_fanin -flat -startpoints_only -to $scan_output]]
  if {$clock ne ""} {
    set_output_delay {*}$arrival($clock) -max $tester_budget $scan_output
    set_output_delay {*}$arrival($clock) -min 0 $scan_output
  }
}

# Resets
# rst_tx_n clears its reset synchronizer asynchronously, and every reset pin
# feeds synchronizers as data. The pins have no clock of their own. The zero delay on each pin's own clock only gives
# the timer a clocked start. We bound them by one shift period and drop removal
# and hold, as in the functional mode.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_tx 0 [get_ports rst_tx_n]
set_input_delay -clock clk_pcie 0 [get_ports rst_pcie_n]
set_input_delay -clock clk_rx 0 [get_ports rst_rx_n]
set reset_pins [get_ports {rst_core_n rst_tx_n rst_pcie_n rst_rx_n}]
set_max_delay $shift_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Asynchronous FIFOs
# The PCIe and receive FIFOs cross into clk_core and back through two-stage
# synchronizers on functional paths, which no flop captures while scan_en is 1.
# They keep a bound of one shift period, and hold between trees that nothing
# balances against each other is dropped.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_pcie] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pcie] -to [get_clocks clk_core]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pcie]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pcie]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
