Release notes
=============

Release 1.5 mends two faults of the delivered function as a metal-only
change of release 1.4: a tx reset now drops every packet that the framer
holds, and every replay starts from ACK_QUANTUM as it stands. Release 1.4
made rxt_event_ready wait for the deferred-ack table clear after
rst_core_n, as a metal-only change of release 1.3 on three of its spare
cells. Release 1.3 added the spare cells to release 1.2, so that a fix
found after tape-out can be made in the metal layers alone. It changed no
function. Release 1.2 changed no function and no cell of release 1.1. It
made the build repeat, corrected what the documents said about the ready
outputs after a reset, and closed two test gaps of 1.1. Releases 1.4, 1.3,
1.2, 1.1 and 1.0 stand as they were released (their sections follow).

Release 1.5
-----------

Release 1.5 of ``pts`` is commit 6f9076c, built and signed off in
run 18. Its database is release 1.4's (``32bd218c...``) with nine pin
moves on two spare cells, a spare tie cell and four framer and scheduler
gates, and the wires of the ten nets that they change, made by the stage
``make flush`` from ``eco/flush_replay/connections.txt``. The plan is in
the specification (Metal-only fix of release 1.5).

What changed:

* A tx reset drops every packet that the framer holds. In 1.4 and earlier
  the descriptor stages dropped only flits on the tx flush, so a display
  packet, coalesced ack or configuration response granted shortly before
  rst_tx_n went out after the release, although its source had been
  popped. A configuration read taken during the reset was then answered
  as well, so two responses came out. The interface and the specification
  always said that such packets are lost, and 1.5 does that.
* Every go-back-N replay starts from ACK_QUANTUM as it stands. In 1.4 and
  earlier the scheduler's replay_turn and deficit_replay_ack kept their
  values from one replay to the next, so a replay could start behind the
  ack requester until a share counted from an earlier ACK_QUANTUM ran out,
  several hundred core cycles late. In 1.5 replay_turn is 0 outside replay
  mode.
* The RTL change is ``eco/flush_replay/rtl.patch`` on the 1.4 copy. In the
  layout, A1 of ``u_framer.g_2289`` and ``u_framer.g_2277`` moves to the
  tie net of spare_23_tie1, spare_23_inv gives tx_flush to D of
  ``u_framer.g_2240``, and spare_35_or2 gives replay_turn's QN OR
  replay_mode's QN to A of ``u_scheduler.g_1961``. No cell was added,
  removed, moved or resized.
* The GDS differs from release 1.4 on M1, V1, M2, V2, M3, V3 and M4 only
  (table below). ``spares.txt`` marks spare_23_tie1, spare_23_inv and
  spare_35_or2 ``used 1.5``.
* The bench has two new trials, ``tx_flush`` (after ``reset_fifo``) and
  ``replay_share`` (after ``replay``), and a bound check that ack_first
  reads only a deficit loaded in the same replay. ``tb-selftest-flush``
  shows them failing on the 1.4 RTL and on two bad inputs.
* The 1.4 stage's scripts became the shared metal-only stage
  (``eco/metal.mk``, ``flow/metal_*``), which both fixes run with their own
  settings. Run 18 rebuilt the 1.4 database with them, byte for byte.
* The locked size limit is the planned 50,000 placed instances, so a
  synthesized netlist may hold at most 75,000 cells. The 1.5 netlist holds
  42,918.

Run 18 took a clean checkout with an empty build folder and ran, in turn:

.. code-block:: text

   make eco; make eco-build; make spares-build; make event-build    (THREADS=8)
   make flush-build                                                 (THREADS=8)
   make signoff-base, eco-signoff-base, spares-signoff-base          (SIGNOFF_FLAGS=--record)
   make flush-signoff-base SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record
   make flush-signoff-command SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release  (at 6f9076c)
   make flush-handoff HANDOFF_RUN="run 18"                          (at 6f9076c)

The checkout started at 0b48bf8 and was moved to the 1.5 commits before the
1.4 stage. The four earlier databases are byte for byte those of run 17
(``9f5d1769...``, ``30010cad...``, ``50954949...``, ``32bd218c...``), the
1.4 one made by the shared stage's scripts, and the 1.5 database is
``ad95290e...``. The ``--release`` run at 6f9076c ended in ``SIGNOFF PASS pts_flush_replay:
30 passed; not applicable: antenna, rebuilt, levels, faults`` (frozen 17 of
17, goals 8 of 8, record 21 of 21), and ``make flush-handoff
HANDOFF_RUN="run 18"`` wrote the package with ``spares.txt``.

.. list-table:: Main figures, release 1.4 (run 17) and release 1.5 (run 18)
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - setup slack, func, SS / TT / FF
     - +23.2 / +237.9 / +293.4 ps
     - +23.2 / +237.7 / +293.4 ps
   * - hold slack, func, SS / TT / FF
     - +28.2 / +16.2 / +6.3 ps
     - the same
   * - shift mode at 100 MHz
     - +5176.5 ps setup at SS, +6.3 ps hold at FF
     - the same
   * - placed cells, cell area, utilization
     - 48,805, 7,160.4 um2, 57.1%
     - the same
   * - synthesized cells (the size check's count)
     - 42,723
     - 42,918
   * - signal wire, vias
     - 408,933 um, 537,189
     - 408,983 um, 537,275
   * - static IR drop at SS, power at the workload
     - 1.44%, 140.7 mW, estimates
     - the same, estimates
   * - DRC, LVS, routing, crossings
     - pass, pass, no marker, 8 of 8
     - the same
   * - mutants, coverage
     - 100% and 100% in control, 99.8% lines, 99.1% branches
     - 100% and 100% in control, 100% lines, 99.3% branches
   * - frozen against the start
     - against 1.3, nothing excepted
     - against 1.4: ports, pins, pin order, outline, placement, base
       layers and clock tree unchanged, V4 to M9 unchanged, nothing
       excepted
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 7
     - 0, 0, 0, 0; 10 (goals 0, 0, 0, 0 and at most 10)

The GDS layers of 1.5 against 1.4, from ``make flush-layers``:

.. list-table::
   :header-rows: 1

   * - layer (GDS number)
     - shapes in the XOR
     - area of the XOR (um2)
   * - M1 (19/0)
     - 29
     - 0.0115
   * - V1 (21/0)
     - 29
     - 0.0094
   * - M2 (20/0)
     - 76
     - 0.4859
   * - V2 (25/0)
     - 130
     - 0.0421
   * - M3 (30/0)
     - 87
     - 0.7482
   * - V3 (35/0)
     - 57
     - 0.0246
   * - M4 (40/0)
     - 27
     - 0.6238

Every other layer and the 154,188 cell instances of the top cell are the
same in both. The stage routed the ten nets in one round, with no marker
from the router's checker.

The 1.5 package
~~~~~~~~~~~~~~~

``make flush-handoff HANDOFF_RUN="run 18"`` wrote
``build/handoff/pts_flush_replay/pts/`` from the database that the release
run judged:

.. code-block:: text

   commit    6f9076cbf0f991ef1fa31bcf01ab296d6b34975c, tree clean
   database  build/pts_flush_replay/14_flush.odb, sha256 ad95290e1ff52bd9a62dff73bf80e6cbeb76ef04926655c849603965a7b6c71a

   pts.gds                         76502598  1ef7bd8e4aa57cf66e67df8d92dc5ed21e80b10fc63244700e50b5708eeda4cd
   pts.lef                            97956  fe7afef11315ffe480eab47164e4d5a8680609ed2dadc7dfedc187cbd3064338
   pts_ss.lib                        431021  ec2526665bdea3bf01a4ac3cbeb633e5b2899c6bfb2550407246f4ec848f034c
   pts_tt.lib                        430993  099d60fe66d5f3bc2971290824836edd487bc0f35aff4880a2bbad6e9dc88b3a
   pts_ff.lib                        431019  1b9619a58d523b4d01f458b4600981cbd7d65a84c9913a0f4720fea074dfdb7b
   pts.v                            6825307  41ba32d471d0bf7e12fc29ddebdc67fe71ba5c228c6d57ed9049b62a5cf9f060
   pts_pg.v                        15226634  54b345c82f25a3438351adac8b206ecf94d79c755d2c41bddbedc1d5d7fe40af
   pts.spef                        86295053  c47b25aa7641d82c076d75452074b60cbea5ff2ebdfae1367d6ecd6f512d02a2
   pts_func.sdc                      270466  a6394716eef03ed744173c3fd5bf918388512768d97b92625e1e32bfd73a1a49
   pts_shift.sdc                     275101  9c450ef574350cfaccbd2cd5af253d4557f24988dd2960c52c00b73145534ff4
   pin_order.txt                        328  872a60838229bfc688b1a975bb44aa80f48d5bcd2ecf68f838e1407b759c64ac
   skew_schedule.txt                    917  da4758f98acf2ba1f5e73966fb8fda2c7250dc31790612aa90d087c2eab7ab77
   check_clock_SS_schedule.log         1718  f7c2132c7996f1b54ad7e661f0668dd7a3c3a6d04f5c110f090e4b5f04e3bbd2
   check_clock_FF_schedule.log         1715  5f76de1aa0f6fac5ce54c90bc130e3668e1b9ace479d7c0a901702d34039ce55
   scan_chains.txt                   357089  2b8d70176aecd22cd04425f4a0802636a3ccb17b80d5b60f00040fd71cf183f5
   spares.txt                         88677  4b9762f0e5d42fe14720c7a27ce2e7f89e8d1bc31d2591facc19d1430dab2234

Known limits and open items of 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The known limits of 1.0 to 1.4 hold for 1.5. Open:

* At REPLAY_TIMEOUT 2089 three ack-requester words reach the PHY ahead of
  the first replayed flit with ACK_QUANTUM 2. The third comes from the
  normal-mode decision already under way when the timeout fires, so the
  bench allows ACK_QUANTUM + 1 words at the port, and only our bound
  check, which the signoff command's bench does not run, holds the replay
  decisions to ACK_QUANTUM.
* The bench's bound on the first replayed flit (69 core cycles) is loose
  against the 6 to 11 cycles measured. A start that is late but inside it
  is caught only by the word count.
* tx_flush lowers rst_tx_n at one sub-cycle position against clk_tx in
  every run, so other positions are not explored. The display-packet
  check of its first pass bites at five reset delays only.
* The reference model does not count, in REPLAY_COUNT, a timeout whose
  flits are all acknowledged before any resend, which the interface now
  documents. No run has shown the case.
* ``deficit_replay_ack`` still keeps its value outside replay mode, and
  its decrement has no floor, so a normal-mode ack grant that lands in a
  replay's first cycle can take a stale 0 to 255. replay_turn is 0 then,
  and the first replayed grant or ack visit loads the register before
  ack_first reads it, which the bound check holds in every run. The bench
  never drove such a landing on a stale 0.
* The NOR2 ``u_framer.g_2239`` stays placed and powered with its output
  open.
* The bench checks the configuration response word's data, address and
  tag, but not that bits 127:56 are 0, so a fault that set one of them
  would pass every test.

Release 1.4
-----------

Release 1.4 of ``pts`` is commit c0679dc, built and signed off with
releases 1.0, 1.1 and 1.3 in run 17, one ``make signoff`` from a clean
checkout with an empty build folder. Its database is release 1.3's
(``50954949...``) with pin moves on three spare cells and one flop and the
wires of the seven nets that they change, made by the stage ``make event``
from ``eco/event_ready/connections.txt``. The plan is in the specification
(Metal-only fix of release 1.4).

What changed:

* After rst_core_n, rxt_event_ready stays low until the deferred-ack table
  clear has ended. The event FIFO's read side opens two clk_core edges
  after the clear, at edge 266 or 267 after the release, and ready rises
  at the fourth or fifth clk_rx edge after that, 288 to 292 ns after the
  release. Every other port, every other reset and everything later than
  that stay as in 1.3. The interface document's ready table and the
  specification's Resets section give the new window. In 1.2 and 1.3 ready
  rose at clk_rx edge 4 to 7 and events were taken during the clear, with
  owed acks held to its end, so an owed ack could be applied after an event
  taken later.
* The RTL change is ``eco/event_ready/rtl.patch`` on the 1.1 copy: the
  FIFO's read-side run synchronizer takes the port reset AND
  table_clear_done, the complement of ``u_deferred_ack.init_active_q``.
  In the layout that is spare_50_inv (INVx2) and spare_50_buf (BUFx4)
  beside the flop and spare_04_and2 (AND2x2) beside the synchronizer.
* No cell was added, removed, moved or resized, fill and tie cells
  included. The GDS differs from release 1.3 on M1, V1, M2, V2, M3, V3 and
  M4 only (table below), so only those masks change. V4 and every layer above
  it, and every base layer, are as in 1.3.
* ``spares.txt`` in the package has a state column, with the three spares
  marked ``used 1.4``. ``make event-check-spares`` runs the spare check on
  the 1.4 database with those three listed as used.
* The table clear reaches clk_rx through the existing crossing from the
  read side's run flag into ``u_wr_peer_sync``. No crossing was added.
* The signoff configuration ``signoff/pts_event_ready.toml`` has the same
  locked limits, a [frozen] table against release 1.3 (ports, pins, pin
  order, outline, placement, base layers and clock tree, with V4 to M9
  under layers and no exception) and the goals that the specification set
  before the run.

Run 17 took a clean checkout of 39292bc with an empty build folder and
ran, in turn:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
   make event-signoff-command SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release   (at c0679dc)
   make event-handoff HANDOFF_RUN="run 17"                             (at c0679dc)

The first built and signed off all four releases in one run, each beside
the next one's build: ``SIGNOFF PASS pts: 28 passed``, ``SIGNOFF PASS
pts_counter_clear: 29 passed``, ``SIGNOFF PASS pts_spares: 29 passed`` and
``SIGNOFF PASS pts_event_ready: 29 passed``, each with its record row
written, and every own check passed on every database (10, 10, 12 and 13
checks). The databases are those of the earlier runs: 1.0
``9f5d1769...``, 1.1 ``30010cad...``, 1.3 ``50954949...``, and 1.4
``32bd218c...``, the same as its trial's. The record commit c0679dc
adds the 1.4 row to ``runs/signoff.csv``. The ``--release`` run at that
commit ended in ``SIGNOFF PASS pts_event_ready: 30 passed; not applicable:
antenna, rebuilt, levels, faults`` (frozen 17 of 17, goals, equivalence and
the record compared), and ``make event-handoff HANDOFF_RUN="run 17"`` wrote
the package with ``spares.txt``. Its LEF, pin order, skew schedule and scan
chains are byte for byte release 1.3's, and the package SDC read back with
the SPEF gives the signoff command's slack within 0.2 ps at every corner.

.. list-table:: Main figures, release 1.3 and release 1.4 (both run 17)
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - setup slack, func, SS / TT / FF
     - +23.3 / +237.9 / +293.3 ps
     - +23.2 / +237.9 / +293.4 ps
   * - hold slack, func, SS / TT / FF
     - +28.2 / +16.3 / +6.3 ps
     - +28.2 / +16.2 / +6.3 ps
   * - shift mode at 100 MHz
     - +5176.5 ps setup at SS, +6.3 ps hold at FF
     - the same
   * - insertion at SS, clk_core / clk_tx / clk_pcie / clk_rx
     - 274.7 / 243.7 / 180.8 / 140.8 ps
     - the same
   * - skew at SS (clk_core), boundary at FF
     - 55.7 ps, 40.5 ps
     - the same
   * - scheduled offsets, worst pin
     - 14.5 ps off at SS
     - the same
   * - hold buffers, SLVT share
     - 3.00% of cell area, 1.11% of cells
     - the same
   * - placed cells, cell area, utilization
     - 48,805, 7,160.4 um2, 57.1%
     - the same
   * - signal wire, vias
     - 408,727 um, 536,975
     - 408,933 um (+39 on M2, +96 on M3, +71 on M4, M5 and up
       unchanged), 537,189
   * - static IR drop at SS, power at the workload
     - 1.44%, 140.7 mW, estimates
     - the same, estimates
   * - DRC, LVS, routing, crossings
     - pass, pass, no marker, 8 of 8
     - the same
   * - mutants, coverage
     - 100% and 100% in control, 99.8% lines, 99.1% branches
     - the same figures on the 1.4 bench
   * - frozen against the start
     - against 1.2: unchanged but the spares
     - against 1.3: ports, pins, pin order, outline, placement, base
       layers and clock tree unchanged, V4 to M9 unchanged, nothing
       excepted
   * - cells added, removed, resized, moved; nets rerouted
     - 960, 0, 0, 0; 413
     - 0, 0, 0, 0; 7 (goals 0, 0, 0, 0 and at most 7)

The GDS layers of 1.4 against 1.3, from ``make event-layers``
(``scripts/gds_layer_diff.py`` on the two GDS files, the top cell's
shapes and its vias flattened):

.. list-table::
   :header-rows: 1

   * - layer (GDS number)
     - shapes in the XOR
     - area of the XOR (um2)
   * - M1 (19/0)
     - 31
     - 0.0123
   * - V1 (21/0)
     - 31
     - 0.0100
   * - M2 (20/0)
     - 104
     - 0.9101
   * - V2 (25/0)
     - 177
     - 0.0573
   * - M3 (30/0)
     - 126
     - 1.8978
   * - V3 (35/0)
     - 88
     - 0.0380
   * - M4 (40/0)
     - 44
     - 1.7486

Every other layer of the GDS is the same in both, 37 of them: the base
layers (well, fin, gate, gate cut, active, implants, LIG, LISD, V0 and the
threshold layers), the pin and label layers of M1, M2, M4, M5 and M9, V4 to
V8 and M5 to M9, and the boundary. So are the 154,188 cell instances of
the top cell, placements included. The masks that change are M1, V1, M2,
V2, M3, V3 and M4. The M1 and V1 changes are the via landings on the
spares' and the flop's pins.

Known limits and open items of 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The known limits of 1.0 to 1.3 hold for 1.4, but for the owed-ack order
after rst_core_n, which 1.4 closes, and the two 1.3 items that it answers:
a metal-only fix has now been made with the spares, and the cause of the
"replayed seq 2266 was never sent" message of ``bench_display_ready_late``
is known (the reference model learned of a flit cut before its first word
only from a new flit, not from a replay, and now does from both). Open:

* In a simulation without delays the late ends of the new ready window
  (clk_rx edge 5, clk_core edge 267) never occur. Only the bad input
  ``bench_event_ready_late`` shows that end of the check.
* The order of an owed ack against a configuration write or a far-end ack
  is not visible at the ports, so the bench checks the order of owed acks
  on one hop.
* The stage routes with every other net held as special wiring, against
  which the router does not check corner spacing. Its own rounds of the
  router's checker, and the signoff command's routing and DRC checks,
  stand in for that.
* The 1.1 bench's counter_clear trial can reach its clears with only three
  replays counted and then trips its own bench-fault check; this happened
  only in 1.4 development runs, and the 1.1 patch was left as released.

Release 1.3
-----------

Release 1.3 of ``pts`` is commit 0f96db4, built and signed off in run 15. It is release 1.2's database (the 1.1 function, ``30010cad...``) with
832 spare cells and 128 tie cells added as a placement ECO by
``flow/spares.tcl``. The plan is in the specification (Spare cells), and
``eco/spares/clusters.txt`` is its cluster table.

What changed:

* 64 clusters, each of DFFHQNx2, XOR2x2, NAND2x2, NOR2x2, AO22x2,
  AOI21x1, OAI21x1, BUFx4, AO21x2, OA21x2, AND2x2, OR2x2 and INVx2, with
  two TIELOx1 cells. 52 clusters are shared among the units by cell count
  and 12 stand beside the configuration registers, the five status
  counters, the scheduler's deficit and calendar registers and the ack
  unit. They take 1.5% of the logic cell area.
* Each cell went on free sites inside its cluster's window, where only
  fill stood. No start cell moved, and only the fill under a spare was
  removed (834 cells). Every spare input is tied low, every output is
  open, and the spare flops are out of the scan chains.
* Each spare flop's clock pin is on the clock net of the nearest ungated
  register of its unit (58 clock nets gain one or two sinks), so a
  metal-only change that uses one does not touch the clock tree.
* ``spares.txt`` in the package lists every spare and tie cell with its
  place, cluster, unit, tie nets and clock net. ``make check-spares``
  holds the routed database to the plan and the list, with eight bad
  inputs in ``make check-spares-selftest``, and takes the spares that a
  later fix used (``SPARES_USED``).
* The signoff configuration ``signoff/pts_spares.toml`` has the same
  locked limits, a [frozen] table against release 1.2 (ports, pins, pin
  order, outline, placement, netlist and clock tree, with the spares as
  the only exception) and the goals that the specification set before the
  run.
* The testbench reaches the scheduler's replay-mode branch again, with
  replays on an idle link in the replay run, and shows each ready window
  failing above its upper bound too (``bench_display_ready_late``,
  ``bench_pcie_ready_late``).

Run 15 took a clean checkout with the 1.0 and 1.1 build folders of run 14,
whose stage stamps matched it, so make rebuilt no 1.0 or 1.1 stage, and
ran, in turn:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
   make spares-signoff-command SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
   make spares-handoff HANDOFF_RUN="run 15"

The first ran the signoff command at 75e678d for 1.0 and at 79ffc07 for
1.1 and the spares, whose stamps and inputs were the same, and wrote the
record: ``SIGNOFF PASS pts: 28 passed``, ``SIGNOFF PASS
pts_counter_clear: 29 passed`` and ``SIGNOFF PASS pts_spares: 29
passed``, each with the record written, not compared. All ten own checks
passed on 1.0 and on 1.1. On the spares database the floorplan check's
self-test could not find the synthesized netlist in the spares folder, so
its cases read it as the check itself does since ed1035b, and the twelve
own checks then passed at 0f96db4, ``check-spares`` and its self-test
among them. The run stopped ``make signoff`` before its own step for the
spares and ran that step beside the signoff command by hand, to save time.
The spares stage ran as in its trial, at 4 threads, and gave the trial's
database, ``50954949...``.

The ``--release`` run at 0f96db4 ended in ``SIGNOFF PASS pts_spares: 30
passed; not applicable: antenna, rebuilt, levels, faults`` (frozen 7 of 7,
goals, equivalence and the record compared), and ``make spares-handoff
HANDOFF_RUN="run 15"`` wrote the package.

.. list-table:: Main figures, release 1.2 (run 14) and 1.3 (run 15)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup slack, func, SS / TT / FF
     - +22.7 / +237.9 / +293.3 ps
     - +23.3 / +237.9 / +293.3 ps
   * - hold slack, func, SS / TT / FF
     - +28.1 / +17.0 / +10.0 ps
     - +28.2 / +16.3 / +6.3 ps
   * - shift mode at 100 MHz
     - +5176.5 ps setup at SS, +10.0 ps hold at FF
     - +5176.5 ps setup at SS, +6.3 ps hold at FF
   * - insertion at SS, clk_core / clk_tx / clk_pcie / clk_rx
     - 280.8 / 243.8 / 180.5 / 138.8 ps
     - 274.7 / 243.7 / 180.8 / 140.8 ps
   * - skew at SS (clk_core), boundary at FF
     - 61.8 ps, 41.1 ps
     - 55.7 ps, 40.5 ps
   * - hold buffers, SLVT share
     - 3.04% of cell area, 1.13% of cells
     - 3.00%, 1.11%
   * - placed cells, cell area, utilization
     - 47,845, 7,047.5 um2, 56.8%
     - 48,805, 7,160.4 um2, 57.1%
   * - static IR drop at SS, power at the workload
     - 1.44%, 140.6 mW, estimates
     - 1.44%, 140.7 mW, estimates
   * - DRC, LVS, routing
     - pass, pass, no marker
     - pass, pass, no marker
   * - mutants, coverage
     - 100% and 100% in control, 99.6% lines, 98.8% branches
     - 100% and 100% in control, 99.8% lines, 99.1% branches
   * - frozen against 1.2
     - \-
     - ports, pins, pin order, outline, placement, netlist and clock tree
       unchanged, the spares excepted
   * - cells added, removed, resized, moved; nets rerouted
     - \-
     - 960, 0, 0, 0; 413 (goals at most 960, 0, 0, 0 and 1,146)

Hold at FF lost 3.7 ps, because the 58 clock nets that gained a spare flop
were routed again and their sinks' arrivals moved. Equivalence proved the
9,137 registers of the 1.1 netlist. The 64 spare flops drive nothing and
are outside every compared cone.

The 1.3 package
~~~~~~~~~~~~~~~

``make spares-handoff`` wrote ``build/handoff/pts_spares/pts/`` from the
database that the release run judged:

.. code-block:: text

   commit    0f96db49790359d09a324f1d2536a20b0cfc895e, tree clean
   database  build/pts_spares/12_spares.odb, sha256 5095494909400cbad060aa0fd0857c5c21d47043bad1895e2753b85bb4a3b6da

   pts.gds                         76468446  7f6a8967312074a035f7e5b8ecda428713b429c833dadf78836157036916c2df
   pts.lef                            97956  fe7afef11315ffe480eab47164e4d5a8680609ed2dadc7dfedc187cbd3064338
   pts_ss.lib                        431021  07d7dfeea6bfd7bc616841ff5e268fca0fcc985b71e7a54e7e12d579719e84d7
   pts_tt.lib                        430995  120ddb6e9b636eb12159321dd7eb4b30338e2c0174173138421833bea5cf4d83
   pts_ff.lib                        431021  80bbf79f14666e6d14385f0478216da7d454f539e19003192308b09a1580061a
   pts.v                            6825019  1cb9523e76deec6ac46266a04350f4be56017f53b53705f64b57045b6d032a61
   pts_pg.v                        15226346  f17bb3c893d57f69b9d3033d97a6d80f0ff3797760b9ed8c20a96ccc9961eb75
   pts.spef                        86232337  d4e9352a1e6b96c72ec532d062a38d5413c840eb79e1543a0dd47c56c278cfe5
   pts_func.sdc                      270994  ddd29fa5dd4e11bf874aae4f11925ef69c1913adf7229b056e2ba68527f46a22
   pts_shift.sdc                     275645  073c5dafba97fc33989cbe243afdfa4179ec6f51545809d1d8c50686e9499a35
   pin_order.txt                        328  872a60838229bfc688b1a975bb44aa80f48d5bcd2ecf68f838e1407b759c64ac
   skew_schedule.txt                    917  da4758f98acf2ba1f5e73966fb8fda2c7250dc31790612aa90d087c2eab7ab77
   check_clock_SS_schedule.log         1718  919e1b261fdfe5bc146aa8a282365b7d4db9f63985bc47ee5c2272d8d2500e2e
   check_clock_FF_schedule.log         1715  80495c6aa13766d50d09a3927a834d2e57b93738d8df5e7c632d8dd58ecef954
   scan_chains.txt                   357089  2b8d70176aecd22cd04425f4a0802636a3ccb17b80d5b60f00040fd71cf183f5
   spares.txt                         83897  4e89f13bd6098c3ddbd160fcc3a2cf806dcaef671cf6cc4fd26921c0ec64848d

Against the 1.2 package, the LEF, the pin order, the skew schedule and the
scan chains are the same files. ``spares.txt`` is new, and the package SDC
read back on the package netlist and SPEF gave the signoff command's worst
slacks within 0.3 ps at every mode and corner.

Known limits and open items of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The known limits of 1.0 to 1.2 hold for 1.3, but for the two test items
of 1.2 that 1.3 closed (the scheduler's replay-mode branch, and a ready
that rises late). Open:

* A spare flop that a fix uses adds a register that scan cannot load or
  observe.
* No metal-only fix has been made with the spares. ``SPARES_USED`` is
  shown failing on a bad input only.
* The scheduler's lines 183 and 184 and three branches are not reached,
  and a mutant that removed the replay-mode branch would survive, because
  the order of a replay and an ack is free at the ports.
* The bad input ``bench_display_ready_late`` also reports "replayed seq
  2266 was never sent" twice, in the overlapping-reset trials, and the
  cause in the planted copy was not traced.
* The 1.0 and 1.1 databases of run 15 are run 14's, kept by their stage
  stamps. Run 14 built them from a clean checkout.

Release 1.2
-----------

Release 1.2 of ``pts`` is commit 48e5c9e, built and signed off in run 14.
Its databases are those of release 1.1: the fixed flow rebuilt run 13's
1.0 database and, from it, run 13's 1.1 database byte for byte. Every view
of release 1.1's manifest came out with its hash again but the SPEF, whose
date line follows the commit that writes it, so release 1.2 carries the
same layout and views.

What changed:

* The mirroring pass after detailed placement runs in a session of its own
  that reads the saved legal placement (``flow/place_mirror.tcl``). Its
  choice between equal moves follows the addresses at which the nets lie
  in memory, and in the old stage those followed the 8-thread repair
  before it. ``flow/eco_cones.py`` takes the input ports in sorted order.
  The run 14 record gives the cause and the experiments.
* :doc:`interface` and :doc:`spec` give, for every port and every reset,
  the cycles from the release to ready rising and what a transfer taken
  before the logic behind the port has cleared waits for. The documents of
  1.0 and 1.1 said that ready stays low until the logic behind the port has
  cleared, while the RTL raised it once the FIFO behind the port was out of
  reset. The RTL is unchanged.
* ``reset_min`` runs rst_core_n alone at its minimum length in mid-traffic
  with events offered from the first clk_rx cycle after the release and
  through the deferred-ack table clear, and holds every ready to its window
  after a reset released alone. Three bad inputs in ``tb-selftest`` show it
  failing.
* The 1.1 bench runs every 1.0 trial again: its config item runs
  counter_clear after the config trial. Our RTL runs of it bind a check
  that a clear and an event of FLIT_DROP_COUNT, READ_DROP_COUNT or
  REPLAY_COUNT at one clk_core edge leave the counter at 1, with the bad
  inputs ``bench_clear_drops_flit`` and ``bench_clear_drops_replay``.
* ``make ci`` also runs the bench self-tests and the 1.1 bench with that
  check.

Run 14 took a clean checkout with an empty build folder and ran, in turn:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record    (at fe521c2 and e445239)
   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record    (at 48e5c9e)
   make eco-signoff-command SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release (at 48e5c9e)
   make eco-handoff HANDOFF_RUN="run 14"

The first built both releases' databases and was stopped after the 1.1
views, since the testbench had changed after it began. The second kept
every stage and judged both configurations with the new testbench:
``SIGNOFF PASS pts: 28 passed`` and ``SIGNOFF PASS pts_counter_clear: 29
passed``, with all ten own checks on both. The release run ended in
``SIGNOFF PASS pts_counter_clear: 30 passed; not applicable: antenna,
rebuilt, levels, faults`` (frozen 7 of 7, goals, equivalence and the record
compared). A second clean checkout built the stages through global
route beside the first, at other loads, and gave the same databases (run
14 record).

Every figure of the 1.1 configuration came out as in run 13 but the
testbench's: the bench items now hold every 1.0 trial, counter_clear and
the table-clear trials, and line and branch coverage are 99.6% and 98.8%
against 99.8% and 99.1% (one replay-mode branch of the scheduler is no
longer reached). Release 1.1's main figures, below, stand for 1.2.

The 1.2 package
~~~~~~~~~~~~~~~

``make eco-handoff`` wrote ``build/handoff/pts_counter_clear/pts/`` from
the database that the release run judged:

.. code-block:: text

   commit    48e5c9e0e84b84ffc18604ea839da5765b2044b0, tree clean
   database  build/pts_counter_clear/repair/11_eco.odb, sha256 30010cad48c8521a1f20556df2fea12f5100d4b2d7b9878a8ac0f4992f2e910c

   pts.gds                         75810470  9283e5c61509a40322d8bbcd07a35e7065709859b1dda06b32ddcbe80417e438
   pts.lef                            97956  fe7afef11315ffe480eab47164e4d5a8680609ed2dadc7dfedc187cbd3064338
   pts_ss.lib                        431025  5a25a00413f0958b597522196f5d474bab6f0bc8b6021010a2b34e749415c0e3
   pts_tt.lib                        431006  1e0398fe021bd9788b9638bfc6b6c3d068d5287173b1533a0cb3dc86a264823a
   pts_ff.lib                        431023  39d10903ccd0de749dc0308c8863d4de94d39eb9364f91356cacce4d6f520c2f
   pts.v                            6744649  ce4923ab14f60d6ff734d3d6cf6d2c365b2a9a76aa5bee6137af587616e276c3
   pts_pg.v                        15110130  f6ee075a5c7862e5a38bc47b9615c23d695c2dddd05cf13d508a17b8989b944f
   pts.spef                        85528326  85b720eb6c5421b7b382eb06e5d6cb41348653864b59174ae13f5a4857487d02
   pts_func.sdc                      271522  460cdfe9e2b9eca24b17fb15712d9460c199a24634f63c7b5a58c44c4299282d
   pts_shift.sdc                     276677  8c72509e1f641521561fb7b3c9336b76081f4aef7064829f7e300b224793c321
   pin_order.txt                        328  872a60838229bfc688b1a975bb44aa80f48d5bcd2ecf68f838e1407b759c64ac
   skew_schedule.txt                    917  da4758f98acf2ba1f5e73966fb8fda2c7250dc31790612aa90d087c2eab7ab77
   check_clock_SS_schedule.log         1717  8ad32cf37b4525f82393ddc1e023f436a54faae67c1fb110a5204ec400510d16
   check_clock_FF_schedule.log         1715  51b4675c7470fa898e2db68fa12491e3e3dffdb2da6285fb88c043ef408daac0
   scan_chains.txt                   357089  2b8d70176aecd22cd04425f4a0802636a3ccb17b80d5b60f00040fd71cf183f5

Against the 1.1 package, only three files differ. The SPEF differs in its
``*DATE`` line alone, and the two schedule logs in the line that gives the
thread count of the session that wrote them (8 here, 4 in run 13).

Known limits and open items of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The known limits of 1.0 and 1.1 below hold for 1.2, but for the items of
1.1 marked as replaced. Open:

* After rst_core_n, owed acks wait for the deferred-ack table clear while
  other events ahead of the second of them are decoded during it, so an
  owed ack can be applied after a configuration write or far-end ack that
  was taken after it, by up to one clear. Nothing is lost, and no transfer
  enters logic in reset. We judged it no fault; if the far end relies on
  that order, it needs an ECO of its own.
* The clear-edge check of FLIT_DROP_COUNT, READ_DROP_COUNT and
  REPLAY_COUNT reaches inside the RTL, so it runs in our RTL runs only, not
  in the signoff command's runs and not on the netlists.
* The mirroring pass still chooses by memory addresses. On this machine's
  tools the flow repeats; another C library or OpenROAD build may give
  another legal placement.
* The SPEF's ``*DATE`` line carries the commit date of the checkout that
  wrote it, so the package's SPEF hash repeats only from the same commit
  or with ``VIEWS_DATE`` set. Every other view repeats from the database.
* One replay-mode branch of the scheduler, which the 1.1 bench reached, is
  not reached by the 1.2 bench.
* The upper ends of the ready windows come from reading the RTL. No bad
  input shows a ready that rises late.

Release 1.1
-----------

Release 1.1 of ``pts`` is commit c25f62a, built and signed off in run 13.
A configuration write of any value to FLIT_DROP_COUNT, EVENT_DROP_COUNT,
READ_DROP_COUNT, REPLAY_COUNT or STALE_ACK_COUNT clears that counter, at
the clk_core edge at which every register write lands. An event counted at
that edge is counted after the clear, so the counter reads 1. ID and
IN_FLIGHT stay read-only. :doc:`interface` gives the edge of each counter
beside the 1.0 behaviour. Ports, pins, timing views' format and the
floorplan are unchanged.

The change was made as a functional ECO on the routed 1.0 database: the
RTL and testbench change is a patch in ``eco/counter_clear/``, the patched
copy goes through the same synthesis script, and ``flow/eco_patch.tcl``
copies the new cones of the 80 counter flops into the database (312 gates
in, 255 out), legalizes them with every other cell locked and routes the
changed nets incrementally. The 1.0 ECO stage's scripts then repaired
timing on a fresh extraction (6 hold buffers). The signoff command's
frozen check holds the ports, pins, pin order, outline, clock tree and
placement to the 1.0 database, with the 255 removed gates listed.

Run 13 took a clean checkout with an empty build folder and ran, in turn:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8                           (at 02b91bd, 1.0 alone)
   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record    (at 5e989a8, 1.0 and 1.1)
   make eco-signoff-command SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release (at c25f62a)
   make eco-own
   make eco-handoff HANDOFF_RUN="run 13"

The second step kept the 1.0 stages of the first, whose inputs had not
changed, and built the ECO on that database. Its verdicts were ``SIGNOFF
PASS pts: 28 passed`` and ``SIGNOFF PASS pts_counter_clear: 29 passed``,
with the record written, not compared. The release run ended in
``SIGNOFF PASS pts_counter_clear: 30 passed; not applicable: antenna,
rebuilt, levels, faults``. All ten own checks passed on both databases.

Run 13's 1.0 database is not run 12's. The mirroring pass after detailed
placement flipped 20,293 cells against 20,292, and the databases differ
from there on. It passed the same sign-off, and release 1.1 is the ECO on
it, so the 1.1 package does not descend from the 1.0 package's database.

.. list-table:: Main figures, run 13
   :header-rows: 1

   * - figure
     - 1.0 rebuilt
     - 1.1
   * - setup slack, func, SS / TT / FF
     - +24.1 / +237.9 / +293.3 ps
     - +22.7 / +237.9 / +293.3 ps
   * - hold slack, func, SS / TT / FF
     - +27.8 / +16.7 / +9.9 ps
     - +28.1 / +17.0 / +10.0 ps
   * - shift mode at 100 MHz
     - +5176.5 ps setup at SS, +9.9 ps hold at FF
     - +5176.5 ps setup at SS, +10.0 ps hold at FF
   * - placed cells, cell area
     - 47,782, 7,040.4 um2
     - 47,845, 7,047.5 um2
   * - static IR drop at SS, power at the workload
     - 1.44%, 140.6 mW, estimates
     - 1.44%, 140.6 mW, estimates
   * - mutants, coverage
     - 100% and 100% in control, 99.8% lines, 99.1% branches
     - 100% and 100% in control, 99.8% lines, 99.1% branches
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - \-
     - 318, 255, 0, 0; 1,339 (goals at most 360 and 1,500)

The 1.1 package
~~~~~~~~~~~~~~~

``make eco-handoff`` wrote ``build/handoff/pts_counter_clear/pts/`` from
the database that the release run judged:

.. code-block:: text

   commit    c25f62aab32982f302795544b9ff544811d7664b, tree clean
   database  build/pts_counter_clear/repair/11_eco.odb, sha256 30010cad48c8521a1f20556df2fea12f5100d4b2d7b9878a8ac0f4992f2e910c

   pts.gds                         75810470  9283e5c61509a40322d8bbcd07a35e7065709859b1dda06b32ddcbe80417e438
   pts.lef                            97956  fe7afef11315ffe480eab47164e4d5a8680609ed2dadc7dfedc187cbd3064338
   pts_ss.lib                        431025  5a25a00413f0958b597522196f5d474bab6f0bc8b6021010a2b34e749415c0e3
   pts_tt.lib                        431006  1e0398fe021bd9788b9638bfc6b6c3d068d5287173b1533a0cb3dc86a264823a
   pts_ff.lib                        431023  39d10903ccd0de749dc0308c8863d4de94d39eb9364f91356cacce4d6f520c2f
   pts.v                            6744649  ce4923ab14f60d6ff734d3d6cf6d2c365b2a9a76aa5bee6137af587616e276c3
   pts_pg.v                        15110130  f6ee075a5c7862e5a38bc47b9615c23d695c2dddd05cf13d508a17b8989b944f
   pts.spef                        85528326  70b42ca009ed49683b6512fbc41c02f410c40884ab4afb6082905b91da5f4775
   pts_func.sdc                      271522  460cdfe9e2b9eca24b17fb15712d9460c199a24634f63c7b5a58c44c4299282d
   pts_shift.sdc                     276677  8c72509e1f641521561fb7b3c9336b76081f4aef7064829f7e300b224793c321
   pin_order.txt                        328  872a60838229bfc688b1a975bb44aa80f48d5bcd2ecf68f838e1407b759c64ac
   skew_schedule.txt                    917  da4758f98acf2ba1f5e73966fb8fda2c7250dc31790612aa90d087c2eab7ab77
   check_clock_SS_schedule.log         1717  9f9d05d73ea39c6e4da822326da2c38dd1a5c4611c965e6931d838f2692c1423
   check_clock_FF_schedule.log         1715  7efab1b01c97907a1a5424dd12dcc340e19320009349751d834db29e1aa7d49a
   scan_chains.txt                   357089  2b8d70176aecd22cd04425f4a0802636a3ccb17b80d5b60f00040fd71cf183f5

Every view was written a second time from the same database and came out
with the same sha256. The GDS headers carry no date, the SPEF's date is
the commit date of the checkout that wrote it, the SDC's derates are in a
fixed order, and the LEF gives the four clocks USE CLOCK. Release 1.0's
package, below, was written before these changes, so its GDS, SPEF, SDC
and LEF hashes do not repeat from a new write. The package SDC read back
within 0.4 ps of the signoff command at every mode and corner.

Known limits and open items of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The known limits of 1.0 below hold for 1.1 too. The testbench now applies
resets that overlap and release at different times (``reset_min`` runs
255 such trials), and that item of 1.0 is closed. Open:

* The mirroring pass after detailed placement does not repeat under load,
  so a clean build of 1.0 need not give run 12's or run 13's database.
  Fixing it changes the 1.0 placement. The list of gates that the ECO
  removes rests on the 1.0 database and held for both.
  Replaced in 1.2: the pass runs in a session of its own, and run 14
  rebuilt run 13's 1.0 and 1.1 databases from clean checkouts.
* The specification says rxt_event_ready stays low after rst_core_n until
  the deferred-ack table is clear. The RTL raises it about 13 ns after the
  release, during a clear of about 273 ns, and owed acks wait at the head
  of the event FIFO. Nothing is lost, but document and RTL disagree.
  Replaced in 1.2: the documents give every ready after every reset as the
  RTL behaves, and ``reset_min`` checks it.
* The clear-edge case was lined up from the ports for EVENT_DROP_COUNT and
  STALE_ACK_COUNT only. FLIT_DROP_COUNT and REPLAY_COUNT count events with
  no fixed timing, and READ_DROP_COUNT never counts at the clear edge.
  Replaced in 1.2: clears of FLIT_DROP_COUNT and REPLAY_COUNT are written
  in a stream against frequent drops and replays, and our RTL runs bind a
  check that each counter reads 1 after an edge where clear and event meet
  (:doc:`spec`, section Verification).
* Two orderings depart from the event stream: a malformed event taken
  right behind a clearing write is cleared, and a far-end ack taken right
  ahead of it counts after the clear (:doc:`interface`).
* The 1.1 bench runs counter_clear in place of the second random seed,
  since the signoff command takes twelve bench items.
  Replaced in 1.2: the config item runs counter_clear after the config
  trial, so the twelve items run every 1.0 trial again.


Release 1.0
-----------

Release 1.0 of ``pts`` is commit 8916029, built and signed off in run 12.
A clean checkout of that commit, with an empty build folder, ran these
commands in turn:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8
   make signoff-command SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
   make handoff HANDOFF_RUN="run 12"

Both runs of the signoff command ended in ``SIGNOFF PASS pts: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, the second with
the release bars. All ten of the project's own checks passed, and
``make handoff`` passed its checks on the package. The record of the main
figures (``runs/signoff.csv``) was then written by
``signoff run signoff/pts.toml --record`` in a run of its own, since the
command does not record in a release run. The run 12 record gives
the details.

What is signed off
~~~~~~~~~~~~~~~~~~

The signoff command judged the routed, ECO-repaired and filled database
``11_eco.odb`` and its GDS in the func and shift modes at SS, TT and FF,
with extracted parasitics and 5% OCV. It covers the testbench on the RTL
and on both netlists, coverage and mutants, equivalence, clock-domain
crossings, setup and hold, port budgets, slew, capacitance and fanout,
placement, routing, the power grid and static IR drop, DRC and LVS, the
locked limits with the die-area goal, and the record of the main figures.
The project's own checks cover the floorplan and pin order, the clock
insertion, skew and schedule, the hold-buffer and SLVT shares, the scan
shift through all 16 chains and the four-state reset simulation, each with
its bad-input run. The README gives every target against its figure.

.. list-table:: Main figures, run 12
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +24.6 / +237.3 / +292.3 ps
   * - hold slack, func, SS / TT / FF
     - +27.8 / +16.9 / +10.0 ps
   * - shift mode at 100 MHz
     - +5172 ps setup at SS, +10.0 ps hold at FF
   * - die, core
     - 242.352 x 177.120 um (42,925 um2), 233.712 x 168.480 um
   * - logic cells routed, cell area
     - 47,804, 7,041.8 um2 (56.8% of the core with the macros)
   * - static IR drop at SS
     - 1.44% (9.1 mV), an estimate
   * - power at the workload, SS
     - 140.6 mW, 125.6 mW of it in the macros, an estimate
   * - mutants, coverage
     - 30 of 30 and 20 of 20 in control, 99.6% lines and 98.8% branches

The package
~~~~~~~~~~~

``make handoff`` wrote ``build/handoff/pts/`` from the database that the
release run judged. Its manifest lists each file with its size and sha256:

.. code-block:: text

   commit    89160294181022cf49d39227cd0e7839ede9d87b, tree clean
   database  build/pts/11_eco.odb, sha256 c330a9d9579b748914e4c935ef877e2f068deaab1171039c7ce093c5db836415

   pts.gds                         75366604  703b14c937cdfad9b099fc41405c5529a45eaaff68de7fbc48df654b122dd871
   pts.lef                            97960  b7a94860ae06d5c6f4fa9fbcb6829a3c7fc8a96c7b34a923297eacbed9fef544
   pts_ss.lib                        431017  22f3fe3ffbe99112512aca18ec5b23bf32933f66abbe378470a8befcfe099c38
   pts_tt.lib                        430983  ce9e87563796d1ff4cb0aa29b5a64892c99be29ac89e7885220c9f7a82d548a2
   pts_ff.lib                        431009  6f74bf2f1e28a25668ea60743c6260f7accb1023277cc02e1ff041a50789a771
   pts.v                            6719049  e55377c7e8c15de35386e44591e954e557aa8ad09a7ff24b7992409b8db2fdd3
   pts_pg.v                        15089731  5babd7472bd30ca771d0cb4ba08122d976ba8eb5ce39f24c582c58de34a26747
   pts.spef                        84870033  8a50f40de5bd768f3608bedcfca3972578965c4f1fd3520e3ce3002a47ef2154
   pts_func.sdc                      271714  3ac6733b9c1eeb11dee97d8e7bdce995ecd71c397a6c8b4ec898ed82eac4ff46
   pts_shift.sdc                     276661  71edaa6c3cb20cb064fbb290074b708d49df44600ff33f6835d9ca6eef8e2ec2
   pin_order.txt                        328  872a60838229bfc688b1a975bb44aa80f48d5bcd2ecf68f838e1407b759c64ac
   skew_schedule.txt                    917  da4758f98acf2ba1f5e73966fb8fda2c7250dc31790612aa90d087c2eab7ab77
   check_clock_SS_schedule.log         1716  3e277c5f04c1b3289ded2d28aba65a1549a26d9c915c281ed81429a0362a02df
   check_clock_FF_schedule.log         1715  0a3b22af7f52ec3207ddb4e81a61c55ee1f6711bf945ab68f9a1e52b863b7b73
   scan_chains.txt                   357089  2b8d70176aecd22cd04425f4a0802636a3ccb17b80d5b60f00040fd71cf183f5

The package SDC was read back in a session of its own for each mode and
corner, on the package netlist and SPEF with the kit's Liberty:

.. code-block:: text

   worst slack in ns, read back against the signoff command
   mode   corner      setup read   setup signoff       hold read    hold signoff
   func   SS           +0.024633       +0.024633       +0.027809       +0.027809
   func   TT           +0.237580       +0.237282       +0.016879       +0.016879
   func   FF           +0.292709       +0.292324       +0.009952       +0.009952
   shift  SS           +5.171973       +5.171973       +0.027809       +0.027809
   shift  TT           +5.323145       +5.323135       +0.016879       +0.016879
   shift  FF           +5.388422       +5.388539       +0.009952       +0.009952

Known limits
~~~~~~~~~~~~

These hold for the released views, and :doc:`integration` says how the
chip must allow for them.

* SRAM timing, power and IR drop rest on the kit's typical-only fakeram
  views, derated by 10% in the SDC. Every SRAM figure is an estimate. The
  closest SRAM paths in run 12 have +24.6 ps of setup slack at SS and
  +11.1 ps of hold slack at FF.
* The fakeram GDS cells are empty, so the chip must merge real SRAM layout
  before its own DRC and LVS.
* The LEF blocks M1 to M9 over the whole outline, and the chip routes
  nothing across the block.
* The Liberty views are written in func mode from one extraction with the
  kit's only RC model, and carry no power data. Their clock-tree arcs come
  from the timer's model and do not equal the measured latencies, which
  :doc:`integration` gives.
* The hand-off SDC fixes each clock's reference pin at the register nearest
  the mean arrival at SS, so it constrains the block alone. Read back, it
  differs from the signoff command by at most 0.4 ps.
* The block used 1.44% of the 3% static IR budget at its own M9 straps,
  with the straps taken as ideal. The chip grid must keep its own drop to
  the straps within the rest.
* The scan flops have only QN, so every chain stage inverts, and test_mode
  has no load inside the block.

Open items
~~~~~~~~~~

Nothing stands in signoff/pending, and the ``--release`` run allowed no
open item. These weaknesses remain:

* Mutant 7 (the event FIFO's read side clearing without waiting for the
  write side) is caught only with clk_core stopped while a reset is low.
  With clk_rx stopped alone, the read side always sees its own reset flag at
  least one clk_core edge before the write side's, and the FIFO reopens in
  the same state as the correct design.
* The calendar timing trial assumes that CTRL and CALENDAR_LO take effect at
  the same decision edge, and the EVENT_DROP_COUNT trial that the event FIFO
  wraps at 16 entries. A change to either needs those trials changed.
* The testbench does not apply resets that overlap and release at different
  times.
* The scan shift simulation has no delays beyond 10 ps at each flop, so it
  shows chain order and connection only.
* Builds were shown to repeat at 8 threads only: runs 9 and 12 gave the
  same databases through fill, and runs 11 and 12 the same ECO database.
  No other thread count was tried.
