# Cazorla-PTS: PCIe tunnel scheduler

`pts` is the PCIe tunnel scheduler of a USB4 v2 dock controller. In the
120/40 Gb/s asymmetric mode it owns the 40 Gb/s return direction of one
port: it takes 256-bit PCIe flit beats from the PCIe adapter, keeps every
flit in a banked SRAM queue buffer until the far end acknowledges it,
replays by go-back-N on timeout, coalesces owed acknowledgments per hop, and
sends 128-bit words to the PHY, interleaved with isochronous display packets
by a calendar and deficit round robin. It is SystemVerilog taken to ASAP7 at
937.5 MHz by our own Yosys and OpenROAD flow, one flat level of about 51,000
placed instances and 23 SRAM macros (BANK_COUNT 5).

Six releases stand, each a commit built and signed off in a run:

| release | commit | run | what it is |
|---|---|---|---|
| 1.0 | 8916029 | 12 | the block |
| 1.1 | c25f62a | 13 | a configuration write clears any of the five status counters, a functional ECO on the routed 1.0 database |
| 1.2 | 48e5c9e | 14 | no new function or cell: the build repeats, and the documents give the ready outputs after each reset as the RTL behaves |
| 1.3 | 0f96db4 | 15 | 832 spare cells in 64 clusters added to the 1.2 database as a placement ECO |
| 1.4 | c0679dc | 17 | rxt_event_ready waits for the deferred-ack table clear after rst_core_n, a metal-only ECO on three spares of 1.3 |
| 1.5 | 6f9076c | 18 | a tx reset drops every packet that the framer holds, and every replay starts from ACK_QUANTUM as it stands, a metal-only ECO on two spares and a tie cell of 1.4 |

Each change after 1.0 leaves the RTL and flow of the releases before it as
they are. An RTL and testbench change is a patch in `eco/` that make
applies to a copy (`eco/counter_clear/` for 1.1, `eco/event_ready/` on top
of it for 1.4, `eco/flush_replay/` on top of that for 1.5), and each ECO is
a scripted stage on the database before it, with a sign-off configuration
of its own (`signoff/pts_counter_clear.toml`, `signoff/pts_spares.toml`,
`signoff/pts_event_ready.toml`, `signoff/pts_flush_replay.toml`): the same
locked limits, a [frozen] table against its start and the goals that the
specification set before its run. Releases 1.4 and 1.5 change only the
metal layers M1 to M4 and the vias V1 to V3 of the release before. Their
stage (`eco/metal.mk`) moves the pins listed in the fix's
`connections.txt` and routes the changed nets in a scratch copy of the
design in which every other net is held. In 1.5 two flit inputs of the
framer go to a spare tie cell, a spare inverter gives tx_flush to the third
descriptor stage, and a spare OR2 holds the scheduler's replay_turn at 0
outside replay mode: ten nets, no cell added, moved or resized.

![Release 1.5: the spares that it used in red, their new wires in magenta, the spares of 1.4 in orange, the free spares in blue, run 18](runs/pts_flush_replay.png)

On a clean checkout, `make signoff` builds 1.0 to its database, then the
1.1 ECO, the spares, the 1.4 fix and the 1.5 fix, and runs the signoff
command and the project's own checks on each of the five databases, each
beside the next one's build, so that no two routing stages run together.
Run 18 did the same steps from a clean checkout with an empty build folder,
by hand and in the same order, starting at 0b48bf8 and pulling the 1.5
commits before the 1.4 stage, whose scripts had become the shared
metal-only stage. The 1.0, 1.1, 1.3 and 1.4 databases came out byte for
byte as in run 17 (the 1.4 one from the shared scripts), and SIGNOFF PASS
came on all five configurations with the locked limits as they now stand,
with all own checks passed on 1.0, 1.1, 1.3 and 1.5 (those of 1.4 were
not run again; they passed on the same database in run 17). Release 1.5 then
passed its `--release` run at its record commit 6f9076c, and `make
flush-handoff` wrote its package with the spare list.
The release note ([doc/release.rst](doc/release.rst)) gives the packages'
manifests and the known limits, and the integration notes
([doc/integration.rst](doc/integration.rst)) tell chip integration how to
use the block and its spares. SRAM timing, power and IR figures rest on
the kit's typical-only macro views and are estimates.

A clean build repeats with this machine's tools. The mirroring pass
after detailed placement chooses between equal moves by the memory
addresses of the nets, and in the old stage those followed the 8-thread
repair before it, so runs 12 and 13 parted by one cell. The pass now runs
in a session of its own that reads the saved placement
(`flow/place_mirror.tcl`). Run 14 built the block twice from clean
checkouts, and both builds gave the same database at every stage that both
built. Build A gave run 13's 1.0 database (`9f5d1769...`) and run 13's 1.1
database (`30010cad...`), so release 1.2 carries release 1.1's layout.
Run 12's databases can't be rebuilt (run 14 record). The spares stage,
pinned at 4 threads, gave the same database twice in run 15.

## Targets and results

The 1.0 figures are from run 12, a clean checkout of 8916029, the 1.1
figures from run 13, whose release run was at c25f62a, the 1.2 figures
from run 14 at 48e5c9e, the 1.3 figures from run 15, the 1.4 figures
from run 17 at 39292bc, and the 1.5 figures from run 18. Release 1.2's database is release 1.1's, and run
14 measured every figure again: all but the testbench's came out the same.
Release 1.3's database is release 1.2's with the spares, release 1.4's
is release 1.3's with its fix's wires, and release 1.5's is release 1.4's
with its fix's wires, and every target was measured again on each. The source
column names the signoff command's report, the project's own checks or the
flow.

| target | specification | release 1.0 (run 12) | release 1.1 (run 13) | release 1.2 (run 14) | release 1.3 (run 15) | release 1.4 (run 17) | release 1.5 (run 18) | source |
|---|---|---|---|---|---|---|---|---|
| setup, func mode, SS / TT / FF, 5% OCV, extracted | met | +24.6 / +237.3 / +292.3 ps | +22.7 / +237.9 / +293.3 ps | +22.7 / +237.9 / +293.3 ps | +23.3 / +237.9 / +293.3 ps | +23.2 / +237.9 / +293.4 ps | +23.2 / +237.7 / +293.4 ps | signoff |
| hold, func mode, SS / TT / FF | met | +27.8 / +16.9 / +10.0 ps | +28.1 / +17.0 / +10.0 ps | +28.1 / +17.0 / +10.0 ps | +28.2 / +16.3 / +6.3 ps | +28.2 / +16.2 / +6.3 ps | +28.2 / +16.2 / +6.3 ps | signoff |
| setup and hold, shift mode at 100 MHz | met | +5172 ps at SS, +10.0 ps at FF | +5177 ps at SS, +10.0 ps at FF | +5177 ps at SS, +10.0 ps at FF | +5176 ps at SS, +6.3 ps at FF | +5176 ps at SS, +6.3 ps at FF | +5176 ps at SS, +6.3 ps at FF | signoff |
| slew, capacitance, port buffers | Liberty and SDC limits | met | met | met | met | met | met | signoff |
| PHY words per 1000 clk_tx cycles | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | signoff |
| ingress beats per 1000 clk_pcie cycles | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | signoff |
| testbench runs, RTL and gate level | all pass | 18 bench items, 24 of 24 gate level | 18 bench items (with overlapping resets and counter_clear), 24 of 24 gate level | 18 bench items (all 1.0 trials, counter_clear, table-clear trials), 24 of 24 gate level | 18 bench items (with the idle-link replays), 24 of 24 gate level | 18 bench items (the 1.4 ready window in reset_each, reset_min and reset_fifo), 24 of 24 gate level | 18 bench items (tx_flush and replay_share chained in), 24 of 24 gate level | signoff |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | 100%, 100% in control | 100%, 100% in control | 100%, 100% in control | 100%, 100% in control | 100%, 100% in control | signoff |
| line and branch coverage | 90% | 99.6% and 98.8% | 99.8% and 99.1% | 99.6% and 98.8% | 99.8% and 99.1% | 99.8% and 99.1% | 100% and 99.3% | signoff |
| equivalence of the layout with the synthesized RTL | proved | proved | proved against the patched RTL's netlist | proved against the patched RTL's netlist | proved against the 1.1 netlist | proved against the 1.4 netlist | proved against the 1.5 netlist | signoff |
| unchanged since 1.0: ports, pins, pin order, outline, clock tree, placement | frozen | \- | 7 of 7, 255 removed gates listed | 7 of 7, as 1.1 | 7 of 7 against 1.2, the netlist too, the spares excepted | 7 of 7 against 1.3, the base layers too and V4 to M9 unchanged, nothing excepted | 7 of 7 against 1.4, the base layers too and V4 to M9 unchanged, nothing excepted | signoff |
| ECO goals: cells added, nets rerouted | at most 360, at most 1,500 | \- | 318, 1,339 | 318, 1,339 (the 1.1 database) | 960, 413 (goals at most 960 and 1,146); 0 moved, removed or resized | 0, 7 (goals 0 and at most 7); 0 moved, removed or resized | 0, 10 (goals 0 and at most 10); 0 moved, removed or resized | signoff |
| spare cells, tied, open, out of scan, in their windows | the plan in the specification | \- | \- | \- | 832 spares and 128 ties in 64 clusters, 1.5% of logic area | 829 free, 3 used by the fix | 827 free, 5 used by the two fixes, and one tie cell | own checks |
| die area | at most 42,926 um2 | 42,925 um2 (242.352 x 177.120 um) | 42,925 um2 | 42,925 um2 | 42,925 um2 | 42,925 um2 | 42,925 um2 | signoff |
| placed instances | about 50,000 | 51,122 (6,866 taps) at placement; 47,804 logic cells routed | 47,845 logic cells routed | 47,845 logic cells routed | 48,805 logic cells routed (960 new) | 48,805 logic cells routed (none new) | 48,805 logic cells routed (none new) | flow, signoff |
| starting utilization, outline | 53% at 1.4:1 | 52.4%, core 233.7 x 168.5 um (1.387:1); 56.8% routed | 52.4%; 56.8% routed | 52.4%; 56.8% routed | 52.4%; 57.1% routed | 52.4%; 57.1% routed | 52.4%; 57.1% routed | own checks |
| pins | 557 on the south edge in the frozen order | 557, order checked in the placed design and in every view | the same, and frozen | the same, and frozen | the same, and frozen | the same, and frozen | the same, and frozen | own checks, handoff |
| SLVT share | at most 25% of cells | 1.13% | 1.13% | 1.13% | 1.11% | 1.11% | 1.11% | own checks |
| insertion delay at SS | at most 350 ps | clk_core 280.4, clk_tx 243.4, clk_pcie 180.5, clk_rx 138.7 ps | 280.8, 243.8, 180.5, 138.8 ps | 280.8, 243.8, 180.5, 138.8 ps | 274.7, 243.7, 180.8, 140.8 ps | 274.7, 243.7, 180.8, 140.8 ps | 274.7, 243.7, 180.8, 140.9 ps | own checks |
| skew, unscheduled flops and clk_core/clk_tx boundary | at most 80 ps | 63.2 ps worst domain at SS, 41.2 ps boundary at FF | 61.8 ps at SS, 41.1 ps boundary at FF | 61.8 ps at SS, 41.1 ps boundary at FF | 55.7 ps at SS, 40.5 ps boundary at FF | 55.7 ps at SS, 40.5 ps boundary at FF | 55.7 ps at SS, 40.5 ps boundary at FF | own checks |
| scheduled offsets, SS and FF | within 20 ps | SRAM mean -75.7 against -75 at SS, worst pin 14.8 ps off; -54.8 against -50.8 at FF | -76.8 against -75, worst pin 13.8 ps off; -55.7 against -50.8 at FF; merge, grant, deficit within 10.9 ps | -76.8 against -75, worst pin 13.8 ps off; -55.7 against -50.8 at FF; merge, grant, deficit within 10.9 ps | -76.1 against -75, worst pin 14.5 ps off; -54.9 against -50.8 at FF; merge, grant, deficit within 11.0 ps | -76.1 against -75, worst pin 14.5 ps off; -54.9 against -50.8 at FF; merge, grant, deficit within 11.0 ps | -76.1 against -75, worst pin 14.5 ps off; -54.9 against -50.8 at FF; merge, grant, deficit within 11.0 ps | own checks |
| hold-buffer area | under 10% | 3.07% (2,964 buffers) | 3.04% (2,942 buffers) | 3.04% (2,942 buffers) | 3.00% (2,942 buffers) | 3.00% (2,942 buffers) | 3.00% (2,942 buffers) | own checks |
| scan shift through all 16 chains | passes | 9,125 flops in order | 9,125 flops in order | 9,125 flops in order | 9,125 flops in order, spare flops in no chain | 9,125 flops in order, spare flops in no chain | 9,125 flops in order, spare flops in no chain | own checks |
| no control output unknown after reset | passes | RTL and routed netlist | RTL and routed netlist | RTL and routed netlist | RTL and routed netlist | RTL and routed netlist | RTL and routed netlist | own checks |
| static IR drop at SS | at most 3% per rail | 1.44% (9.1 mV) | 1.44% (9.1 mV) | 1.44% (9.1 mV) | 1.44% (9.1 mV) | 1.44% (9.1 mV) | 1.44% (9.1 mV) | signoff |
| DRC, LVS | no error beyond a stock block's | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | signoff |
| routing | no marker | no marker | no marker | no marker | no marker | no marker | no marker | signoff |
| power at the workload | none set | 140.6 mW at SS, 125.6 mW in the macros | 140.6 mW, 125.6 mW in the macros | 140.6 mW, 125.6 mW in the macros | 140.7 mW, 125.6 mW in the macros | 140.7 mW, 125.6 mW in the macros | 140.7 mW, 125.6 mW in the macros | signoff |

Worst func-mode paths by class on the 1.1 database
(`scripts/report_path_classes.tcl`), setup at SS: into the SRAMs +22.7 ps
(ack unit to the replay macro's address), grant +35.6 ps, out of the merge
stage +300.0 ps, into it +322.9 ps, status counters +58.8 ps, deficit
counters +366.1 ps, from the SRAMs +439.1 ps. Hold at FF: worst +10.0 ps,
deficit +10.0 ps, status counters +11.5 ps, into the SRAMs +11.2 ps. On
run 13's 1.0 database the same classes were +24.1, +35.6, +300.5, +337.5,
+78.9, +365.6 and +438.7 ps, and +9.9 ps worst hold (run 13 record).

## What is closed and what is open

Closed after release 1.5, in the testbench only (no RTL, layout or release
changed):

- Every coalesced-ack word that reaches the PHY must have bits 127:48 and
  31:24 at 0, the bits outside hop, count and seq. The check is in the
  bench that the bench patches of 1.1, 1.4 and 1.5 build on, so the
  signoff command's bench and mutant runs of all four function
  configurations carry it. The bad input `bench_cack_zero_bits` (bit 24
  set by the deferred-ack unit) fails the owed trial on the 1.0 RTL in
  `tb-selftest` and on the 1.5 RTL in `tb-selftest-flush`.

Closed in release 1.5:

- A tx reset drops every packet that the framer holds. Display packets,
  coalesced acks and configuration responses granted before rst_tx_n are
  lost, as the interface has always said, so a configuration read taken
  during the reset is answered once, and never beside a response that was
  granted before it. The framer clears every descriptor stage on the tx
  flush, not only those that hold a flit.
- Every go-back-N replay starts from ACK_QUANTUM as it stands. The
  scheduler holds replay_turn at 0 outside replay mode, so a replay no
  longer waits behind an ack-requester share counted from an earlier
  ACK_QUANTUM (646 to 648 core cycles late on 1.4 in the bench, 6 to 11
  on 1.5).
- The bench's trials tx_flush and replay_share, with a bound check on the
  replay deficit in our RTL runs, fail on the 1.4 RTL and on two bad
  inputs (`tb-selftest-flush`).
- The second metal-only fix on the spares: spare_23_inv, spare_35_or2 and
  the tie cell spare_23_tie1, ten nets, no cell added, removed, moved or
  resized. The GDS differs from 1.4 only on M1, V1, M2, V2, M3, V3 and M4
  (`make flush-layers`). The 1.4 stage's scripts became the shared
  metal-only stage (`eco/metal.mk`, `flow/metal_*`), which rebuilt the
  1.4 database byte for byte in run 18.
- The locked size limit is the planned 50,000 placed instances, and every
  configuration signed off in run 18 passed it (the synthesized netlists
  hold 40,583 to 42,918 cells, against a bar of 75,000).
- The documents' gaps and statements that were not true of release 1.4:
  decisions at every word boundary, the calendar in rst_tx_n, SEQ_NEXT
  reads, numbering after a link re-enable, ACK_QUANTUM 0, REPLAY_COUNT,
  replays and link_enable, field bits, the zero bits of one-word packets,
  overlapping reset windows, the free-running sweep timer, in-order slot
  release, the 1.4 event ready in the integration notes, clocks stopped in
  reset, the skew schedule as built, and the coalesced-ack FIFO depth.

Closed in release 1.4:

- rxt_event_ready after rst_core_n waits for the deferred-ack table
  clear. The event FIFO's read side opens only once the clear has ended,
  at clk_core edge 266 or 267 after the release, and ready rises at the
  fourth or fifth clk_rx edge after that, 288 to 292 ns after the release.
  No event is taken while the table clears, so an owed ack can no longer
  be applied after an event taken later, which was open since release 1.2.
  The 1.4 bench holds ready to that window in reset_each, reset_min and
  the overlapping-reset trials, with an owed ack offered at the first high
  edge, and `tb-selftest-event` shows the check failing on the 1.3 RTL and
  on ready one clk_rx edge early or late.
- The first metal-only fix on the spares: three of them (spare_50_inv,
  spare_50_buf, spare_04_and2) and one moved flop input, with no cell
  added, removed, moved or resized. The GDS differs from release 1.3 only
  on M1, V1, M2, V2, M3, V3 and M4 (`make event-layers`), `make
  event-check-spares` runs the spare check with the three marked used,
  and the package's spare list marks them ``used 1.4``.
- The table clear reaches clk_rx through the existing crossing from the
  read side's run flag into `u_wr_peer_sync`, so the block has no new
  crossing. The Gray pointer synchronizers' clears are now listed under
  the crossing's gated_by, since that flag also carries the clear.
- "replayed seq 2266 was never sent" in `bench_display_ready_late` came
  from the reference model: a flit cut by a reset before its first word
  left was hidden only when a new flit showed the gap, not when a replay
  showed it first. The model now hides it in both cases.
- `make signoff` builds each release and signs it off beside the next
  one's build, so no two routing stages run together, and run 17 built and
  signed off all four releases from a clean checkout in one run.

Closed in release 1.3:

- Spare cells for a metal-only fix: 64 clusters of a DFFHQNx2 flop and
  twelve gates (XOR2, NAND2, NOR2, AO22, AOI21, OAI21, BUFx4, AO21, OA21,
  AND2, OR2, INV), 832 cells and 1.5% of the logic area, spread by unit and
  denser at the configuration registers, the five status counters, the
  scheduler's deficit and calendar state and the ack unit. Their inputs are
  tied low through two TIELO cells a cluster, their outputs are open, and
  each spare flop is clocked from the nearest ungated clock net of its unit,
  so a fix that uses it leaves the clock tree alone. The stage moved no
  cell and removed only the fill under the spares. `make check-spares`
  holds the routed database to the plan and the spare list, which the
  package carries, and fails on eight bad inputs (run 15 record).
- The testbench reaches the scheduler's replay-mode branch again with
  replays on an idle link, and the ready windows after a reset fail on
  bad inputs above their upper bounds as well as below their lower ones.

Closed in release 1.2:

- A clean build repeats. The mirroring pass runs in a session of its own,
  and the ECO plan takes its ports in sorted order. Two clean builds at
  `THREADS=8`, at different machine loads, agreed through global route,
  and one of them gave run 13's databases of 1.0 and 1.1 and its views,
  but for the SPEF's date line (run 14 record). Allocator probes of every stage through global route,
  the fill and the ECO extraction moved only the mirroring pass.
- The ready outputs after each reset: the interface document and the
  specification give, for every port and every reset, the clock edge at
  which ready rises and what a transfer taken before the logic behind the
  port has cleared waits for. The documents of 1.0 and 1.1 said that
  rxt_event_ready stays low until the deferred-ack table is clear, which
  the RTL did not do before 1.4. `reset_min` runs rst_core_n
  alone in mid-traffic with events through the table clear and holds every
  ready to its window, with three bad inputs in `tb-selftest`.
- The 1.1 bench runs every 1.0 trial: its config item runs counter_clear
  after the config trial. Our RTL runs of it check the clear edge of
  FLIT_DROP_COUNT, READ_DROP_COUNT and REPLAY_COUNT through a bound check,
  with two more bad inputs in `tb-selftest-eco`. `make ci` runs both
  self-tests.

Closed in release 1.1:

- The five status counters clear on a write, with the clear at the edge
  where every register write lands, and an event at that edge counted
  after it. The `counter_clear` trial checks each counter cleared in
  mid-traffic, an event at the clear edge, a clear after saturation and
  ignored writes to ID and IN_FLIGHT, and fails on the 1.0 RTL, on a
  counter that ignores its clear and on a clear that drops the event at its
  edge (`tb-selftest-eco`).
- The ECO path: patches in `eco/`, a copy that make patches and
  synthesizes, the changed registers' cones copied into the routed
  database, and a [frozen] table that the signoff command checks (ports,
  pins, pin order, outline, clock tree, and placement with the 255 removed
  gates listed).
- Resets that overlap: `reset_min` also runs 255 trials in which two to four
  resets of minimum length overlap and release in every order with traffic,
  with the last release swept across each core cycle of a clk_pcie and a
  clk_rx transfer into clk_core. All pass on 1.0 and 1.1.
- Hand-off views repeat byte for byte from one database: the GDS headers
  carry no date, the SPEF's date is the commit's, and the SDC derates are
  sorted. Both 1.1 view writes in run 13 gave equal hashes (run 13
  record). The LEF gives the four clocks USE CLOCK.

Open, with their causes (details in the release note):

- The clear-edge check of FLIT_DROP_COUNT, READ_DROP_COUNT and
  REPLAY_COUNT reaches inside the RTL, which the signoff command's bench
  may not do. It runs in our own RTL runs only, not on the netlists, and
  only EVENT_DROP_COUNT and STALE_ACK_COUNT are lined up with the clear
  from the ports.
- The mirroring pass still depends on the allocator, so another C library
  or OpenROAD build may give another, equally legal placement.
- SRAM timing, power and IR drop rest on the kit's typical-only fakeram
  views, and the fakeram GDS cells are empty. The chip must merge real
  SRAM layout.
- The LEF blocks M1 to M9 over the whole outline, so the chip routes
  nothing over the block. The Liberty views cover func mode only and carry
  no power data.
- Stopping clk_rx alone while rst_rx_n is low cannot show mutant 7: the
  read side always sees its own reset flag at least one clk_core edge
  before the write side's, and the state at reopening is the same. The
  mutant is caught only with clk_core stopped. In 1.4 the read side stays
  closed through the table clear, so `reset_fifo` also stops clk_core with
  rst_rx_n released after the clear, which catches it.
- In a simulation without delays the late ends of the 1.4 ready window
  (clk_rx edge 5, clk_core edge 267) never occur, so only the bad input
  `bench_event_ready_late` shows that end. In the bench clk_rx is exactly
  twice the clk_core period, so its phases are the offsets that the trial
  sets. The order of an owed ack against a configuration write is not
  visible at the ports, so the bench checks the order of owed acks on one
  hop only. While the bench holds an owed ack back for the first high
  edge after a reset, it offers no other event for about two clk_rx
  edges.
- The 1.1 bench's counter_clear trial can reach its clears with only three
  replays counted, which trips its own bench-fault check. It did so only
  in 1.4 development runs; the 1.4 bench waits until every counter has
  counted 8, and the 1.1 patch was left as released.
- The scan shift simulation has no delays beyond 10 ps at each flop, so it
  shows chain order and connection only. Shift timing is the signoff
  command's shift mode.
- A spare flop that a fix uses is a register that scan cannot load or
  observe, since the spare flops have no scan input. Hold at FF fell from
  +10.0 to +6.3 ps in 1.3, because the 58 clock nets that gained a spare
  flop were routed again.
- The 1.4 stage routes the changed nets with every other net held as
  special wiring, against which the router does not check corner
  spacing. The stage's own round of the router's checker catches such
  markers (three in the trial) and routes again around them, and the
  signoff command's routing and DRC checks are the final word.
- The scheduler's lines 183 and 184 (an ack already waiting at an empty
  replay decision) are still not reached, nor three branches that were not
  reached before, and a mutant that removed the replay-mode branch that
  the idle-link replays reach would survive, since the order of a replay
  and an ack is free at the ports.
- With ACK_QUANTUM 2 and REPLAY_TIMEOUT 2089, three ack-requester words
  reach the PHY ahead of the first replayed flit, the third from the
  normal-mode decision already under way at the timeout, so the bench
  allows ACK_QUANTUM + 1 at the port. Its bound on the first replayed flit
  (69 core cycles) is loose against the 6 to 11 measured. tx_flush lowers
  rst_tx_n at one sub-cycle position against clk_tx only.
- deficit_replay_ack keeps its value outside replay mode and its decrement
  has no floor. It is read only after a load in the same replay, which the
  bound check holds in our RTL runs. The NOR2 that the 1.5 fix bypassed
  (`u_framer.g_2239`) stays placed with its output open.
- The deferred-ack protocol model holds its sweep timer while a step
  waits, where the RTL drops the step, so the model never shows a dropped
  step.
- The bench checks the configuration response word's data, address and
  tag, but not that bits 127:56 are 0, so a fault that set one of them
  would pass every test.

The runs and their records are in [runs/runs.rst](runs/runs.rst).
`runs/signoff.csv` holds the main figures of the five configurations,
written by `--record` runs: 1.0, 1.1, 1.3 and 1.5 in run 18 (the first
three came out as run 17 wrote them) and 1.4 in run 17, and the next whole
run is compared against it.

## RTL freeze

The RTL is frozen as of commit 3c3764b (BANK_COUNT 5). An RTL change from
here on needs a reason from a report, a review or a failing test, named in
its commit. One change was made after freeze:

| commit | change | reason |
|---|---|---|
| 4811a7e | a QUEUE_QUANTUM written below 16 is used as 16, and reads back as written | the calendar test with quanta 0 and 1 failed: "queue 2 sent 0 flits of 147, QUEUE_QUANTUM 0 acts as 16 and gives 6" |

Release 1.1's change leaves `rtl/` as it is. It stands in
`eco/counter_clear/rtl.patch` (a write to FLIT_DROP_COUNT,
EVENT_DROP_COUNT, READ_DROP_COUNT, REPLAY_COUNT or STALE_ACK_COUNT clears
that counter), because firmware that polls the counters could not measure
a rate once one had saturated, and only rst_core_n cleared them. Releases
1.4 and 1.5 are patches on top of it in the same way
(`eco/event_ready/rtl.patch`, `eco/flush_replay/rtl.patch`), each for a
fault that a failing bench trial shows on the release before.

## Building and testing

The test command, which `.ci/run` runs on a clean checkout:

    $ make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on
`signoff/pts.toml`, `signoff/pts_counter_clear.toml`,
`signoff/pts_event_ready.toml` and `signoff/pts_flush_replay.toml` (the
patched copies of the RTL and testbench), and beside them the bench
self-tests (`tb-selftest`, `tb-selftest-eco`, `tb-selftest-event`,
`tb-selftest-flush`) and our RTL runs of the 1.1 and 1.5 benches with
their bound checks (`make ci-bench`), and the flow through
detailed placement, then the flow's own bad-input checks, `signoff run
--early` on the placed database, and `scripts/check_floorplan.tcl` with
its bad inputs. It took 38 minutes (2264 s) on a clean checkout of
99bc9fe with an empty HOME on an idle machine. The four function runs and
the flow ended within the first 11 minutes, and the rest is the 24 bench
builds of `ci-bench`, one after another on four cores, at about 2 minutes
each since they compile at -O0 (`TB_OPT` in `tb/bench.mk`). The spares checks and the
metal-only stages need the routed databases, so they run in `make
signoff`, not in CI.

The release, outside CI, on a clean checkout with an empty build folder:

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
    make flush-signoff-command SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
    make flush-handoff HANDOFF_RUN="run 18"

The first line writes the main figures of the five configurations to
`runs/signoff.csv`, which is committed before the `--release` run, since
the signoff command compares a release run with the record and does not
record in one. It took 3 hours 56 minutes for four configurations in run
17. Run 18 ran its steps by hand in the same order (release note, Release
1.5): 3 hours 35 minutes from the clean checkout to the 1.5 database.

`make signoff` builds every 1.0 stage through its ECO stage (one database
a stage under `build/pts/`) and the 1.0 views, then runs the signoff
command on `signoff/pts.toml` and the own checks (`check-floorplan`,
`check-clocks`, `scan-shift`, `four-state` and `four-state-netlist`, each
with its bad-input target) beside the 1.1 build under
`build/pts_counter_clear/`: `make eco-source` (patched copies), the same
synthesis script, `flow/eco_cones.py` and `flow/eco_patch.tcl` (the patch
and its incremental route, `10_patch.odb`), and the 1.0 ECO stage's
scripts on that database (`repair/11_eco.odb`). It writes the 1.1 views and
runs the signoff command and the own checks on 1.1 beside the spares stage
(`flow/spares.tcl` on the 1.1 database, `build/pts_spares/12_spares.odb`,
with `spares.txt` and the pictures), then writes the 1.3 views and runs the
signoff command and the own checks, `check-spares` with its bad inputs
among them, on 1.3, beside the 1.4 stage (`make event`, the metal-only
stage of `eco/metal.mk`: `flow/metal_patch.tcl` on the 1.3 database with
`eco/event_ready/connections.txt`, then rounds of `flow/metal_hold.py`,
`flow/metal_route.tcl`, `flow/metal_splice.py` and `flow/metal_check.tcl`,
and `flow/metal_final.tcl`, giving `build/pts_event_ready/13_event.odb`,
`spares.txt` with the used spares marked, and the picture). The 1.4 views,
signoff command and own checks, `event-check-spares` and `event-layers`
among them, run beside the 1.5 stage (`make flush`, the same stage with
`eco/flush_replay/connections.txt` on the 1.4 database, giving
`build/pts_flush_replay/14_flush.odb`). Last come the 1.5 views, signoff
command and own checks, `flush-check-spares` and `flush-layers` among
them. No two routing stages run at once, and only one
signoff run runs beside a route. In run 14 the 1.0 build to its views took 1 hour 48
minutes on a machine shared with a second build and testbench work (53
minutes in detailed routing at 22.9 GB, 37 in the ECO stage at 26.5 GB),
the 1.1 patch 36 minutes and its timing repair 30, beside the 1.0 sign-off
run. The spares stage took 44 minutes at 4 threads and 23.7 GB in its run
15 trial. `make handoff` (1.0), `make eco-handoff` (1.1) and
`make spares-handoff` (1.3, with `spares.txt`), `make event-handoff`
(1.4, with its `spares.txt`) and `make flush-handoff` (1.5, with its
`spares.txt`) collect the views of the
database that the last sign-off run judged, with a manifest, and stop
unless that run passed. `make spares-plan` writes the committed cluster
table `eco/spares/clusters.txt` again from a start database.
`make handoff-selftest`, `make -f tb/bench.mk tb-selftest` and
`make eco-source && make -f tb/bench.mk tb-selftest-eco` show the port,
read-back and bench checks failing on their bad inputs in `tests/cases/`.

Other targets: `make place`, `make cts`, `make route_global`,
`make route_detail`, `make final`, `make eco`, `make gds`, `make eco-patch`,
`make eco-repair`, `make eco-views`, `make spares`, `make spares-views`,
`make check-spares` (`SPARES_USED` lists the spares that a fix took),
`make event`, `make event-views`, `make event-check-spares`, `make
event-layers` (the GDS layers that differ from 1.3), `make flush`, `make
flush-views`, `make flush-check-spares`, `make flush-layers` (against
1.4),
`make check-clocks` (`CLOCK_CHECK_ODB`
and `CLOCK_CHECK_SPEF` pick the database), `make model` (the Murphi
protocol models, outside CI), and `make -f tb/bench.mk tb-all` for quick
bench runs (`TB_DESIGN=build/pts_counter_clear/src/design.json` for 1.1,
`build/pts_event_ready/src/design.json` for 1.4, after `make event-source`,
`build/pts_flush_replay/src/design.json` for 1.5, after `make
flush-source`).

## Tools

The project needs these installed tools and does not install them:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  design off.
- Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with
  its Python module, and the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME/platforms/asap7`, whose cell Verilog models the scan shift and
  four-state simulations use.
- `rumur` (Debian package) for `make model` only.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| models/ | behavioural models of the three SRAM macros |
| tb/ | reference model and self-checking testbench |
| protocol/ | Murphi models of the link protocol and the deferred-ack pipeline |
| sdc/ | constraints for the func and shift modes |
| flow/, floorplan/, scripts/ | the flow, one script per stage, the hand-off package and the project's own checks |
| signoff/ | sign-off configurations of 1.0, 1.1, 1.3, 1.4 and 1.5, their shared settings and the locked limits |
| doc/ | specification, interface, units, protocol models, implementation, integration notes, design review, release note |
| runs/ | run table and records |
| eco/ | ECOs: the patches of release 1.1 and the registers that it changes, the spare cluster table of 1.3, the patches and pin moves of 1.4 and 1.5, and the metal-only stage |
| tests/cases/ | bad inputs that the project's own checks must reject |
