# pts functional mode (ps, fF)

# clk_core
# Written as an exact third of 3.2 ns. A rounded 1066.7 ps drifts 0.1 ps per
# clk_tx cycle and leaves a tx-to-core path with 0.1 ps.
set core_period [expr {3200.0 / 3}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 32 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_tx
# Both clocks start at time zero, so every third clk_core edge meets a clk_tx
# edge and core-to-tx paths are timed against one core period.
create_clock -name clk_tx -period 3200 [get_ports clk_tx]
set_clock_uncertainty -setup 96 [get_clocks clk_tx]
set_clock_uncertainty -hold 10 [get_clocks clk_tx]

# clk_pcie
create_clock -name clk_pcie -period 2000 [get_ports clk_pcie]
set_clock_uncertainty -setup 60 [get_clocks clk_pcie]
set_clock_uncertainty -hold 10 [get_clocks clk_pcie]

# clk_rx
create_clock -name clk_rx -period [expr {6400.0 / 3}] [get_ports clk_rx]
set_clock_uncertainty -setup 64 [get_clocks clk_rx]
set_clock_uncertainty -hold 10 [get_clocks clk_rx]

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

# Test pins held in functional mode
# Scan shift has its own mode, so scan_en and test_mode are tied off here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load on every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# PCIe adapter
set pcie_inputs [get_ports {pcie_beat_data[*] pcie_beat_queue[*] pcie_beat_first pcie_beat_valid}]
set pcie_clock [at_mean_arrival clk_pcie]
set_input_delay {*}$pcie_clock -max 800 $pcie_inputs
set_input_delay {*}$pcie_clock -min 0 $pcie_inputs
set_output_delay {*}$pcie_clock -max 800 [get_ports pcie_beat_ready]
set_output_delay {*}$pcie_clock -min 0 [get_ports pcie_beat_ready]

# display
set display_inputs [get_ports {disp_pkt_data[*] disp_pkt_valid}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 530 $display_inputs
set_input_delay {*}$core_clock -min 0 $display_inputs
set_output_delay {*}$core_clock -max 530 [get_ports disp_pkt_ready]
set_output_delay {*}$core_clock -min 0 [get_ports disp_pkt_ready]

# receive transport
set receive_inputs [get_ports {rxt_event_data[*] rxt_event_valid}]
set rx_clock [at_mean_arrival clk_rx]
set_input_delay {*}$rx_clock -max 960 $receive_inputs
set_input_delay {*}$rx_clock -min 0 $receive_inputs
set_output_delay {*}$rx_clock -max 960 [get_ports rxt_event_ready]
set_output_delay {*}$rx_clock -min 0 [get_ports rxt_event_ready]

# PHY
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_header[*] phy_tx_first phy_tx_valid}]
set tx_clock [at_mean_arrival clk_tx]
set_output_delay {*}$tx_clock -max 1760 $phy_outputs
set_output_delay {*}$tx_clock -min 0 $phy_outputs

# Resets
# rst_tx_n clears its reset synchronizer asynchronously, and every reset pin
# feeds synchronizers as data (core reset delay lines, port ready registers,
# FIFO run flags). The pins have no clock of their own. The zero delay on
# each pin's own clock only gives the timer a clocked start. We bound them by
# one core period, the shortest clock here, and drop removal and hold because
# every synchronizer releases the reset on its own clock.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_tx 0 [get_ports rst_tx_n]
set_input_delay -clock clk_pcie 0 [get_ports rst_pcie_n]
set_input_delay -clock clk_rx 0 [get_ports rst_rx_n]
set reset_pins [get_ports {rst_core_n rst_tx_n rst_pcie_n rst_rx_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Scan ports
# Every chain stays in one clock domain, so a scan port belongs to the clock of
# the flop at its end of the chain.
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

# Only shift data uses scan_in and scan_out, and the shift mode times them.
# With scan_en at 0 no flop takes its scan input, so a stitched scan port gets a
# zero delay on its chain's clock, only so that the timer sees a clocked start
# or end, and is then bounded like the reset pins with hold dropped. Ports of
# chains that are not stitched yet reach no flop and get nothing.
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_input [get_ports scan_in[$chain]]
  set clock [chain_clock [get_fanout -flat -endpoints_only -from $scan_input]]
  if {$clock ne ""} {
    set_input_delay -clock $clock 0 $scan_input
    set_max_delay $core_period -ignore_clock_latency -from $scan_input
    set_false_path -hold -from $scan_input
  }
  set scan_output [get_ports scan_out[$chain]]
  set clock [chain_clock [get_fanin -flat -startpoints_only -to $scan_output]]
  if {$clock ne ""} {
    set_output_delay -clock $clock 0 $scan_output
    set_max_delay $core_period -ignore_clock_latency -to $scan_output
    set_false_path -hold -to $scan_output
  }
}

# PCIe ingress FIFO
# Write side in clk_pcie, read side in clk_core, joined by Gray pointers through
# two-stage synchronizers. Data words are read only once the synchronized
# pointer covers them. One core period bounds the skew between pointer bits and
# the age of a data word, and hold means nothing between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pcie] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pcie] -to [get_clocks clk_core]
# The read pointer and the read side's run flag return to clk_pcie through
# their own synchronizers, bounded the same way to keep pointer bits together.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pcie]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pcie]

# Receive event FIFO
# Same structure as the PCIe FIFO, written in clk_rx and read in clk_core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Its read pointer and the read side's run flag go back to clk_rx through
# synchronizers, bounded by one core period as well.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
