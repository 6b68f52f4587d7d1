# Sign-off limits of the PCIe tunnel scheduler (level pts), from its specification.
# Timing targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
kind = "block"
kit = "asap7"

# Planned size: about 50,000 placed instances.
cells = 50000

[limits]
ir_drop_pct = 3

# Signals route on M1 to M7; M8 and M9 carry the power grid.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged at the slow corner, with each SRAM counted at its full-rate power.
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# Functional clocks. Setup uncertainty is 3% of each period; hold uncertainty is 10 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.066667
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name = "clk_pcie"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 2.133334
uncertainty_ns = [0.010, 0.064]

# Scan shift at 100 MHz on every clock port.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Every port is driven and loaded as by a neighbouring block.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Interface budgets in functional mode, each on its own clock.
[[timing.port]]
name = "pcie_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "rxt_*"
modes = ["func"]
input_ns = [0.0, 0.96]
output_ns = [0.0, 0.96]

[[timing.port]]
name = "phy_*"
modes = ["func"]
output_ns = [0.0, 1.76]

# Scan shift at 100 MHz: the tester's budget, 40% of the shift period, on every port that is timed.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput, from the sustained workload of the testbench: the PHY gets a packet word in every
# clk_tx cycle while traffic waits, and PCIe ingress takes a beat in every clk_pcie cycle of a
# burst that fits the free buffer.
[[goal]]
figure = "bench_tx_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min = 1000

# Outline at RTL freeze: 53% starting utilization at 1.4:1 from the frozen netlist gives a die of
# 242.352 x 177.120 um.
[[goal]]
figure = "die_area_um2"
max = 42926
