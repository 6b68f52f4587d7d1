# Bad input for scripts/handoff_timing.tcl: a hand-off SDC must not source
# a file, here the port budget helper that the flow's own SDC uses
create_clock -name clk_core -period 1066.6666 [get_ports {clk_core}]
source /opt/signoff/sdc.tcl
set_input_delay 530 -clock [get_clocks {clk_core}] [get_ports {disp_pkt_valid}]
set_output_delay 530 -clock [get_clocks {clk_core}] [get_ports {disp_pkt_ready}]
