# Bad input for the constraint check: disp_pkt_start is not a port of pts
# expect FLW-0002
create_clock -name clk_core -period [expr {3200.0 / 3}] [get_ports clk_core]
set_input_delay -clock clk_core 530 [get_ports disp_pkt_start]
