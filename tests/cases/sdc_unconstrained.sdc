# Bad input for the constraint check: clocks only, so every output is unconstrained
# expect FLW-0003
create_clock -name clk_core -period [expr {3200.0 / 3}] [get_ports clk_core]
create_clock -name clk_tx -period 3200 [get_ports clk_tx]
create_clock -name clk_pcie -period 2000 [get_ports clk_pcie]
create_clock -name clk_rx -period [expr {6400.0 / 3}] [get_ports clk_rx]
