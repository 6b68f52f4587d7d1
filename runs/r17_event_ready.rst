Run 17: release 1.4, the event port after the table clear
=========================================================

Run 17 made the first metal-only fix on the spares of release 1.3: after
rst_core_n, rxt_event_ready waits for the deferred-ack table clear. A
trial of the stage ran first on run 15's release 1.3 database in a work
folder. The release run then built and signed off all four releases with
one ``make signoff`` from a clean checkout of 39292bc with an empty build
folder.

The trial
---------

The patch (``flow/event_patch.tcl``) moved eight pins and left seven nets
without wires:

.. code-block:: text

   8 pin moves, 3 spare cells used: spare_50_inv, spare_50_buf, spare_04_and2
   7 changed nets:
     eco_rd_run_d: spare_04_and2/Y u_rx_events.u_fifo.u_rd_run_sync.stage1_q_reg/D
     eco_table_clear_done: spare_04_and2/B spare_50_buf/Y
     eco_table_clear_done_a: spare_50_buf/A spare_50_inv/Y
     spare_50_lo1: ... (11 spare inputs and the tie)
     _02325_: spare_50_inv/A u_deferred_ack.g_0/Y ... (9 loads)
     spare_04_lo0: ... (12 spare inputs and the tie)
     _34247_: spare_04_and2/A u_rx_events.u_fifo.u_rd_run_sync.g_2/Y

The first plan took table_clear_done from the flop's own output net. Read
from the 1.3 database before any run, that net has a wire on M5, and a
changed net is routed again from scratch on M2 to M4, so M5 would have
changed. The net of ``u_deferred_ack.g_0``, which inverts it and lies on
M1 to M3, feeds a spare inverter instead, and the stage now stops on any
changed net with a wire above M4.

The scratch route held 49,756 nets as special wiring and routed the seven
on M2 to M4 in 3.6 minutes at 7.6 GB, with no violation left. The wires
of every other net came out of the splice byte for byte as in 1.3 (DEF
compared). The first signoff run on that database, at 4 jobs, failed
four groups:

* routing and drc, on three corner-spacing markers on M3 between the new
  nets and held wires (``_00797_ and eco_table_clear_done at 26.127
  50.430 um``, one at 26.667 68.142 um, one at the synchronizer's D pin;
  KLayout's M3.S.6 at 26.13 50.43). The router does not check corner
  spacing against special wiring. The stage now runs the router's checker
  over the changed nets after each round and turns each marker between a
  changed net and another shape into a routing blockage for the next
  round. Round 2 was clean.
* crossings: the Gray pointer synchronizers of the event FIFO are cleared
  from the peer flag, which now also carries the table clear, so the check
  no longer took it as a reset level (``a clear or an enable goes under
  gated_by``). The pointer crossing now lists its clears.
* equiv and the gate-level runs, because the 1.4 folder's synthesized
  netlist had been overwritten by a 1.0 synthesis started there by
  mistake. The netlist was written again.
* bench, coverage and mutants, on a testbench that was still being
  written.

The checker took 25 GB over one box around all of the wires, enough to
push the detailed route of run 16 out of memory (run 16 record). It now
checks boxes of 20 um along the wires, 25 of them, in 3.2 minutes at
4.2 GB, and finds the same three markers.

The second signoff run, on the round 2 database, passed 29 checks and
failed only the record, which has no row for a new configuration until a
``--record`` run: frozen 17 of 17, goals 8 of 8, equivalence against the
1.4 netlist, routing and DRC clean, setup +23.2 ps and hold +6.3 ps. The
new path, from ``init_active_q_reg`` through the three spares to the
synchronizer, has +570 ps of setup slack with placement parasitics in the
stage's own report.

The release run
---------------

The release run took a clean checkout of 39292bc with an empty build
folder and ran ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``, which built each release and signed it off
beside the next one's build. Beside it, at first, ran the CI command on a
clean clone of the same commit, which passed in 5,490 s.

.. list-table:: Run 17 by release
   :header-rows: 1

   * - release
     - build
     - database
     - signoff command
     - own checks
   * - 1.0
     - 1 h 16 min to the ECO stage's database
     - ``9f5d1769...``, run 13's and 14's
     - SIGNOFF PASS pts: 28 passed
     - 10 of 10
   * - 1.1
     - 28 min patch, 30 min repair
     - ``30010cad...``, run 13's and 14's
     - SIGNOFF PASS pts_counter_clear: 29 passed
     - 10 of 10
   * - 1.3
     - 27 min
     - ``50954949...``, run 15's
     - SIGNOFF PASS pts_spares: 29 passed
     - 12 of 12
   * - 1.4
     - 25 min, two rounds
     - ``32bd218c...``, the trial's
     - SIGNOFF PASS pts_event_ready: 29 passed
     - 13 of 13

The 1.4 stage went as in the trial: three corner-spacing markers after
round 1, each turned into a blockage, and none after round 2. The first
three releases wrote their record rows unchanged from run 15's.

``make signoff`` ended at 15:27, 3 h 56 min after it started, with
``make signoff exit 0``. The record commit c0679dc adds the 1.4 row to
``runs/signoff.csv``. At that commit the same folder then ran ``make
event-signoff-command SIGNOFF_FLAGS=--release`` and ``make event-handoff
HANDOFF_RUN="run 17"``:

.. code-block:: text

   SIGNOFF PASS pts_event_ready: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sources   5 of 5 checkout files that the run read are unchanged here
     mode   corner      setup read   setup signoff       hold read    hold signoff
     func   SS           +0.023206       +0.023206       +0.028202       +0.028202
     func   FF           +0.293558       +0.293382       +0.006323       +0.006323

The package's LEF, pin order, skew schedule and scan chains are byte for
byte release 1.3's, and its ``spares.txt`` marks spare_04_and2,
spare_50_inv and spare_50_buf ``used 1.4``.

.. list-table:: 1.3 and 1.4 in run 17
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - setup, func, SS / TT / FF
     - +23.3 / +237.9 / +293.3 ps
     - +23.2 / +237.9 / +293.4 ps
   * - hold, func, SS / TT / FF
     - +28.2 / +16.3 / +6.3 ps
     - +28.2 / +16.2 / +6.3 ps
   * - cells added, removed, resized, moved
     - 960, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 413
     - 7
   * - signal wire, vias
     - 408,727 um, 536,975
     - 408,933 um, 537,189
   * - wire on M2, M3, M4, M5
     - 83,391, 180,797, 60,763, 55,111 um
     - 83,430, 180,893, 60,834, 55,111 um
   * - insertion, skew, hold buffers, SLVT
     - 274.7 ps, 55.7 ps, 3.00%, 1.11%
     - the same
   * - IR drop, power
     - 1.44%, 140.7 mW (estimates)
     - the same

``make event-layers`` compared the two GDS files:

.. code-block:: text

   differs        M1  19/0  31 shapes, 0.0123 um2 of XOR
   differs        M2  20/0  104 shapes, 0.9101 um2 of XOR
   differs        V1  21/0  31 shapes, 0.0100 um2 of XOR
   differs        V2  25/0  177 shapes, 0.0573 um2 of XOR
   differs        M3  30/0  126 shapes, 1.8978 um2 of XOR
   differs        V3  35/0  88 shapes, 0.0380 um2 of XOR
   differs        M4  40/0  44 shapes, 1.7486 um2 of XOR
   7 layers or groups differ: M1 M2 V1 V2 M3 V3 M4

Not checked: the late ends of the ready window in simulation with delays,
and the new wires' effect on the neighbours' coupling beyond what the
signoff command's extraction and timing show.
