Run 13: release 1.1, the counter clear as a functional ECO
==========================================================

Run 13 took a clean checkout of 02b91bd (release 1.0's flow) with an empty
build folder and ran ``make signoff THREADS=8 SIGNOFF_JOBS=8``. The same
checkout was then brought to 5e989a8, where the 1.0 stages kept their
stamps, and ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``,
which built the ECO on run 13's 1.0 database and judged both releases.
Two trials of the ECO patch had run before on run 12's database.

The 1.0 rebuild
---------------

The rebuilt ``11_eco.odb`` does not equal run 12's. The stages through
``5_scan_stitch.odb`` came out with run 12's checksums, and the first
difference is the mirroring pass at the end of detailed placement:

.. code-block:: text

   run 12   [INFO DPL-0020] Mirrored 20292 instances
   run 13   [INFO DPL-0020] Mirrored 20293 instances

The pass already runs on one thread, since runs 8 and 9 parted there
(run 10 record). Run 13 ran while two other place-and-route sessions and
testbench builds shared the machine. From the database saved just ahead of
the pass, three fresh single-thread sessions all gave 20,293, so the pass
repeats in a session of its own. In the stage it follows repairs and
legalization that run on 8 threads, and its result then depends on the
state that they leave, which the machine's load changes. Fixing that
means a new 1.0 placement, and 1.0's scripts stay as they are, so the
mirroring pass remains open. That the state left by the earlier steps is
the cause is our reading of these results; the pass's code was not read. From there on the databases differ:
run 13's 1.0 ECO stage added 173 cells against run 12's 195.

Run 13's 1.0 database passed the signoff command (29 passed, the same
five not applicable) and all ten own checks. Setup at SS/TT/FF was +24.1 /
+237.9 / +293.3 ps, hold +27.8 / +16.7 / +9.9 ps, and IR drop 1.44%.

The patch
---------

``flow/eco_cones.py`` compares the 1.0 netlist with the netlist of the
patched RTL through the same synthesis script. Every net gets a
structural signature whose leaves are register and macro outputs, input
ports and tie cells. 827 of 11,026 register, macro and output endpoints
came out mapped differently, in ack_unit, queue_manager and scheduler too,
whose RTL did not change. Yosys numbers its internal names across the
whole design, so ABC reads those modules in another order and maps them a
little differently. The patch therefore takes new cones only for the
registers that the change names (``eco/counter_clear/registers.txt``), and
the equivalence check proves the rest:

.. code-block:: text

   endpoints compared 11026, mapped differently 827, named by the change and patched 80
   cells to add 312
   nets reused 63, register leaves 90, port leaves 0

``flow/eco_patch.tcl`` then adds the 312 gates, reconnects the 80 counter
flops' D pins, removes the 255 gates that drive nothing (254 of the 1.0
counters' own gates and one placement buffer), places each new cell at the
mean of its placed neighbours and legalizes with every start cell locked
(at most 7.3 um of displacement), destroys the wires of the changed nets
and routes incrementally.

The first trial stopped after 20 minutes of detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx_events.stat_event_drop\[0\]_reg/SE does not have access point

Only that flop's D net had lost its wires. The router finds new access
points for every pin of a cell that a changed net reaches, and the old
scan-enable wire blocked them. The patch now also routes again the other
signal nets of those cells (569 more, clock nets excluded). The second trial
routed the 1,044 nets to no violation in 27.5 minutes (24.1 GB). On a
global-route copy of the first trial, the signoff command's equiv check
proved the patched netlist against the new RTL's in 64 s, and its frozen
check failed only on the 255 removed gates, which the configuration now
lists.

Release 1.1 on run 13's 1.0 database
------------------------------------

At 5e989a8 the patch ran again on run 13's own 1.0 database. It planned the
same 312 gates and removed the same 255, so the configuration's list of
removed gates held for both databases. Then the 1.0 ECO stage's scripts,
unchanged, repaired the timing on a fresh extraction:

.. code-block:: text

   patch    312 cells added, 255 removed, 1,044 nets routed again, 0 violations, 21.2 min, 24.2 GB
   repair   func, before   setup SS 23.2 ps (0 endpoints under 20)   hold FF  6.0 ps (3 endpoints under 10)
            6 cells added, 0 resized, 0 removed, 11 nets routed again, 0 violations, 32.2 min, 25.0 GB
            func, after    setup SS 22.7 ps (0 endpoints under 20)   hold FF 10.0 ps (1 endpoints under 10)

Both stages shared the machine with the 1.0 sign-off run. The three hold
misses after the patch were scan paths out of the counter flops, whose
output nets had gained the new cones as loads.

The signoff command's frozen check compared the final database with run
13's 1.0 database and passed 7 of 7 (ports, pins, pin order, outline,
clock tree, placement with the 255 removals listed, and the figures). The
goals were estimated from the plan before the run:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - measured
   * - cells_added
     - 312 from the plan, about 40 repair buffers
     - at most 360
     - 318
   * - cells_removed, cells_resized, cells_moved
     - \-
     - \-
     - 255, 0, 0
   * - nets_rerouted
     - 475 changed plus a third for neighbours and repair (800); after the
       DRT-1231 fix 1,044 plus a third (1,500)
     - at most 1,500
     - 1,339

The first estimate of 800 rerouted nets was missed by the fix itself: the
569 neighbouring nets that the patch now routes again were not in it.
Wire length went from 404,221 to 408,042 um and vias from 528,784 to
532,267.

Worst func-mode path of each class (``scripts/report_path_classes.tcl``,
with each database's own extraction; the status-counter class is new):

.. list-table::
   :header-rows: 1

   * - class
     - 1.0, run 13
     - after the patch
     - 1.1, after repair
   * - setup at SS, into the SRAMs
     - +24.1
     - +23.2
     - +22.7
   * - setup at SS, grant
     - +35.6
     - +35.6
     - +35.6
   * - setup at SS, into the merge stage
     - +337.5
     - +323.2
     - +322.9
   * - setup at SS, out of the merge stage
     - +300.5
     - +300.6
     - +300.0
   * - setup at SS, deficit counters
     - +365.6
     - +366.3
     - +366.1
   * - setup at SS, status counters
     - +78.9
     - +59.3
     - +58.8
   * - setup at SS, from the SRAMs
     - +438.7
     - +438.6
     - +439.1
   * - hold at FF, status counters
     - +10.5
     - +6.0
     - +11.5
   * - hold at FF, worst
     - +9.9
     - +6.0
     - +10.0

The merge-stage input lost 14.6 ps because the path starts at the core
reset register, whose net now also feeds the new counter cones.

Sign-off
--------

``make signoff`` with ``--record`` ended in ``SIGNOFF PASS pts: 28 passed``
and ``SIGNOFF PASS pts_counter_clear: 29 passed`` (record not compared, as
the run wrote it). At c25f62a, with the record committed,
``make eco-signoff-command SIGNOFF_FLAGS=--release`` ended in
``SIGNOFF PASS pts_counter_clear: 30 passed; not applicable: antenna,
rebuilt, levels, faults``. The first run of the 1.1 own checks failed
four-state-selftest: the bad-input run compiled the patched tx_stage beside
the copy's own (fixed in 5918ecb); run again, all ten passed. The first
``make eco-handoff`` stopped because the ECO's report holds two databases'
hashes (fixed in c25f62a); run again, it passed.

.. code-block:: text

   func  setup SS/TT/FF  +22.7 / +237.9 / +293.3 ps   hold SS/TT/FF  +28.1 / +17.0 / +10.0 ps
   shift setup SS +5176.5 ps, hold FF +10.0 ps
   IR 1.44% (9.1 mV), power 140.6 mW at SS (125.6 mW macros), estimates
   bench 18 of 18, gate level 24 of 24, mutants 100% and 100% in control, lines 99.8%, branches 99.1%
   47,845 placed cells, cell area 7,047.5 um2, DRC 0 beyond the stock markers, LVS pass

Own checks on 1.1: SS insertion clk_core 280.8 ps, skew 61.8 ps worst
domain, boundary 40.6 ps, SRAM offsets -76.8 ps against -75 (worst pin
13.8 ps off), 2,942 hold buffers (3.04%), SLVT 1.13%, scan shift through
16 chains and 9,125 flops.

Tests
-----

The overlap trials (in ``reset_min``) passed on 1.0 and 1.1 in both
sign-off runs, and in 40 seeds outside them. They found no RTL fault. Two
faults of the testbench itself came up and were fixed: an ack taken at the
instant rst_rx_n fell was applied by the model but lost in the FIFO, and a
reset falling in the same time step as a clock edge counted that edge.
The trials also showed that rxt_event_ready returns about 13 ns after
rst_core_n while the specification says it stays low until the
deferred-ack table is clear (about 273 ns). No check covers it; it is
listed as open.

``tb-selftest-eco`` failed the counter_clear trial on each bad input:

.. code-block:: text

   1.0 RTL          EVENT_DROP_COUNT reads 4 after a clear with a malformed event at its edge, expected 1
   clear ignored    REPLAY_COUNT reads 13 after its clear in mid-traffic, expected 5
   event dropped    EVENT_DROP_COUNT reads 0 after a clear with a malformed event at its edge, expected 1

``tb-selftest`` still fails its three 1.0 cases with the new bench.

Views
-----

The 1.1 views were written a second time from the same database into
another folder, at 4 threads against 8, with the SPEF date of the first
write. All ten files came out with the same sha256 (the package manifest's).

Not done: the mirroring pass is not fixed, and the counter clear's edge
case was lined up from the ports for EVENT_DROP_COUNT and STALE_ACK_COUNT
only.
