# Sign-off settings that every release of pts shares
include = "signoff/pts.limits.toml"

# clk_tx is clk_core divided by three in the PHY, and both start at time zero,
# so the timer checks the paths between them like any other synchronous path.
related_clocks = [["clk_core", "clk_tx"]]

# Modes, functional first
[[mode]]
name = "func"
sdc = ["sdc/pts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pts_shift.sdc"]

# SRAMs from the kit. Its fakeram models OR the write data into the word and
# fakeram7_128x64 ships only a stub, so simulation uses our own models.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement, so the synthesized netlist has scan_out tied low and scan_in unread"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_tx_n"]
to = ["u_tx_reset.stage1_q_reg", "u_tx_reset.stage2_q_reg"]
modes = ["func"]
reason = "rst_tx_n clears the tx reset synchronizer asynchronously, and it releases the reset after two clk_tx edges"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n"]
to = ["u_tx_reset.stage1_q_reg", "u_tx_reset.stage2_q_reg"]
modes = ["shift"]
reason = "test_mode bypasses no reset synchronizer, so shift keeps the functional reset structure"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_tx_n", "rst_pcie_n", "rst_rx_n"]
to = ["u_core_reset.stage_q[0]_reg", "u_tx_reset_core.stage_q[0]_reg", "u_pcie_ingress.u_port_sync.stage1_q_reg", "u_rx_events.u_port_sync.stage1_q_reg", "u_display_in.u_port_sync.stage1_q_reg", "u_pcie_ingress.u_fifo.u_wr_run_sync.stage1_q_reg", "u_pcie_ingress.u_fifo.u_rd_run_sync.stage1_q_reg", "u_rx_events.u_fifo.u_wr_run_sync.stage1_q_reg", "u_rx_events.u_fifo.u_rd_run_sync.stage1_q_reg"]
gated_by = [
  "u_pcie_ingress.beat_valid_q_reg", "u_pcie_ingress.u_fifo.wr_bin_q[*]_reg", "u_pcie_ingress.u_fifo.wr_gray_q[*]_reg", "u_pcie_ingress.u_fifo.u_rd_gray_sync.stage2_q[*]_reg",
  "u_pcie_ingress.u_fifo.u_wr_run_sync.stage2_q_reg", "u_pcie_ingress.u_fifo.u_wr_peer_sync.stage2_q_reg",
  "u_rx_events.event_valid_q_reg", "u_rx_events.u_fifo.wr_bin_q[*]_reg", "u_rx_events.u_fifo.wr_gray_q[*]_reg", "u_rx_events.u_fifo.u_rd_gray_sync.stage2_q[*]_reg",
  "u_rx_events.u_fifo.u_wr_run_sync.stage2_q_reg", "u_rx_events.u_fifo.u_wr_peer_sync.stage2_q_reg",
  "u_display_in.pkt_valid_q_reg", "u_display_in.wr_ptr_q[*]_reg", "u_display_in.rd_ptr_q[*]_reg",
  "u_core_reset.stage2_q_reg", "u_tx_reset_core.stage2_q_reg",
]
reason = "the core reset delay lines, the port ready registers and both sides of each FIFO take the reset pins as a level through their own two-stage synchronizers. A port's ready synchronizer is also cleared, in its own clock, while the FIFO behind it has no room, so the registers of that room count are listed as its clear. Synthesis merges the top bit of the binary write pointer into the Gray one, so the Gray pointer is listed too."

[[crossing]]
scheme = "synchroniser"
from = ["u_pcie_ingress.u_fifo.wr_gray_q[*]_reg", "u_pcie_ingress.u_fifo.rd_gray_q[*]_reg", "u_rx_events.u_fifo.wr_gray_q[*]_reg", "u_rx_events.u_fifo.rd_gray_q[*]_reg"]
gated_by = [
  "u_pcie_ingress.u_fifo.u_wr_run_sync.stage2_q_reg", "u_pcie_ingress.u_fifo.u_wr_peer_sync.stage2_q_reg",
  "u_pcie_ingress.u_fifo.u_rd_run_sync.stage2_q_reg", "u_pcie_ingress.u_fifo.u_rd_peer_sync.stage2_q_reg",
  "u_rx_events.u_fifo.u_wr_run_sync.stage2_q_reg", "u_rx_events.u_fifo.u_wr_peer_sync.stage2_q_reg",
  "u_rx_events.u_fifo.u_rd_run_sync.stage2_q_reg", "u_rx_events.u_fifo.u_rd_peer_sync.stage2_q_reg",
]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer on the other side. Each pointer synchronizer is cleared in its own clock while both FIFO sides have stopped, as its side's run flag and the synchronized peer flag show, so those registers are listed as its clear. From release 1.4 the event FIFO's read-side run flag also waits for the deferred-ack table clear."

[[crossing]]
scheme = "synchroniser"
from = ["u_pcie_ingress.u_fifo.u_wr_run_sync.stage2_q_reg", "u_pcie_ingress.u_fifo.u_rd_run_sync.stage2_q_reg", "u_rx_events.u_fifo.u_wr_run_sync.stage2_q_reg", "u_rx_events.u_fifo.u_rd_run_sync.stage2_q_reg"]
reason = "each FIFO side tells the other that it runs through a two-stage synchronizer, so both clear and reopen together"

[[crossing]]
scheme = "qualified"
from = ["u_pcie_ingress.u_fifo.mem_q[*][*]_reg", "u_rx_events.u_fifo.mem_q[*][*]_reg"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and stay unchanged until the read pointer passes them"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["rxt_event_data[48]", "rxt_event_data[49]", "rxt_event_data[50]", "rxt_event_data[51]", "rxt_event_data[52]", "rxt_event_data[53]", "rxt_event_data[54]", "rxt_event_data[55]", "rxt_event_data[56]", "rxt_event_data[57]", "rxt_event_data[58]", "rxt_event_data[59]"]
reason = "no event kind has a field in bits 59:48, and the interface says that unused event bits are ignored"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode stays on the interface for chip-level test control, but scan shift is the only test mode and no logic of this block needs it"
