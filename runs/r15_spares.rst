Run 15: release 1.3, spare cells
================================

Run 15 added the spare cells that the specification plans (Spare cells) to
the release 1.2 database, ``build/pts_counter_clear/repair/11_eco.odb``
(``30010cad...``), and signed off 1.0, 1.1 and the spares configuration.
A trial of the stage ran first on a copy of that database in a work
folder. The release run then took a clean checkout, with the 1.0 and 1.1
build folders of run 14, and ran ``make signoff``.

The trial
---------

The first placement of the plan stopped on a window of 8 rows:

.. code-block:: text

   [ERROR FLW-0133] spare_35: no free run of 1.134 um left in window 20.574 48.060 31.374 50.220

The cluster beside the configuration registers sits where the logic is
densest, and no gap of 21 sites was left in 8 rows. The window became 16
rows (4.32 um) before the plan was committed. A second try placed two
clusters on each other's sites, because each cluster read the free sites
before the last one took its own. The stage now marks the fill under each
placed cell as taken. A third found 30 inputs on one tie cell, since all
inputs went to the nearer tie. They are now shared west to east in equal
parts, 15 and 14.

The stage then ran through at 4 threads: 834 fill cells removed, 832
spares and 128 ties placed, no start cell moved, and 186 nets (128 tie
nets and 58 clock nets) with their wires removed. Global routing took the
186 nets without overflow. Detailed routing worked over the whole die and
came down from 1,375 violations after its first pass to 0 after five, in
38 minutes at 23.2 GB. The stage took 44 minutes in all.

.. code-block:: text

   # Written by flow/spares.tcl
   834 filler cells removed under the spares
   832 spare cells and 128 tie cells added in 64 clusters
   58 clock nets gain a spare flop
   186 nets routed again
   Design area 22469 um^2 57% utilization.

The signoff command on the trial database gave 29 checks passed and
failed the record alone, which has no row for the new configuration until
a ``--record`` run. Equivalence, structure and the gate-level runs took the
spare flops and gates as they are: the flops are clocked and drive
nothing, and no check needed an entry for them. The trial's own checks
stopped on ``check-floorplan``, which looked for the synthesized netlist in
the spares folder:

.. code-block:: text

   FAIL  utilization  could not run: couldn't open "build/pts_spares/1_synth.v": no such file or directory

The spares database keeps the 1.1 netlist, so the check now reads that one
(``FLOORPLAN_INPUTS`` in ``eco/spares.mk``), and it passed on the trial
database with all seven items.

A restamp of the trial folder ran the stage a second time at 4 threads,
from the same inputs. It gave the same database, ``50954949...``, byte for
byte.

Plan against placement
----------------------

Every cluster got its 13 spares and two ties inside its window. A spare
lies at most 6.3 um from its cluster's centre (Manhattan), 1.1 um on
average.

.. list-table::
   :header-rows: 1

   * - unit
     - clusters planned
     - spares placed
   * - u_pcie_ingress
     - 15
     - 195
   * - u_queue_manager
     - 11
     - 143
   * - u_queue_buffer
     - 7
     - 91
   * - u_config
     - 6
     - 78
   * - u_scheduler
     - 6
     - 78
   * - u_rx_events
     - 5
     - 65
   * - u_framer
     - 4
     - 52
   * - u_ack_unit, u_deferred_ack
     - 3 each
     - 39 each
   * - u_display_in
     - 2
     - 26
   * - u_tx_stage, u_replay
     - 1 each
     - 13 each

Each of the 13 cells appears 64 times, and TIELOx1 128 times.

``runs/pts_spares_start.png`` is the placement of release 1.2 and
``runs/pts_spares.png`` that of release 1.3 with every spare and tie cell
marked in red, both of the release run. ``flow/image_spares.tcl`` draws
the die at 5 pixels a micron and ``flow/mark_spares.py`` marks the cells
of ``spares.txt`` on it.

.. image:: pts_spares_start.png

.. image:: pts_spares.png

Release 1.2 against release 1.3
-------------------------------

Measured on the release run's database, against run 14's figures of the
same configuration without spares (signoff command, and own checks where
named).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (run 14)
     - 1.3 (run 15)
   * - setup slack, func, SS / TT / FF
     - +22.7 / +237.9 / +293.3 ps
     - +23.3 / +237.9 / +293.3 ps
   * - hold slack, func, SS / TT / FF
     - +28.1 / +17.0 / +10.0 ps
     - +28.2 / +16.3 / +6.3 ps
   * - shift mode, setup at SS, hold at FF
     - +5176.5 ps, +10.0 ps
     - +5176.5 ps, +6.3 ps
   * - clock sinks, clk_core / clk_tx / clk_pcie / clk_rx (own checks)
     - 6,134 / 165 / 2,371 / 490
     - 6,182 / 166 / 2,383 / 493
   * - insertion at SS (own checks)
     - 280.8 / 243.8 / 180.5 / 138.8 ps
     - 274.7 / 243.7 / 180.8 / 140.8 ps
   * - skew at SS, clk_core; boundary at FF (own checks)
     - 61.8 ps; 41.1 ps
     - 55.7 ps; 40.5 ps
   * - schedule at SS: SRAM mean, worst pin of any group (own checks)
     - -76.8 ps, 13.8 ps off
     - -76.1 ps, 14.5 ps off
   * - hold buffers (own checks)
     - 2,942, 3.04% of cell area
     - 2,942, 3.00%
   * - SLVT share (own checks)
     - 1.13%
     - 1.11% (540 of 48,805)
   * - placed cells, cell area, utilization
     - 47,845, 7,047.5 um2, 56.8%
     - 48,805, 7,160.4 um2, 57.1%
   * - static IR drop at SS, power
     - 1.44%, 140.6 mW
     - 1.44%, 140.7 mW
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - frozen against 1.2
     - \-
     - 7 of 7 (ports, pins, pin order, outline, placement, netlist, clock
       tree), the spares excepted
   * - cells added, removed, resized, moved
     - \-
     - 960, 0, 0, 0 (goals 960, 0, 0, 0)
   * - nets rerouted
     - \-
     - 413: 186 with new pins and 227 neighbours (goal 1,146)

Hold at FF lost 3.7 ps and clk_core's skew fell by 6 ps, because the 58
clock nets that gained a spare flop were routed again. No timing repair
ran, and none was needed. The router moved 227 neighbouring nets, against
the 960 that the goal allowed.


Release run
-----------

The release run took a clean checkout of 75e678d into a new folder, whose
``build`` held copies of run 14's ``build/pts`` and
``build/pts_counter_clear``, and ran ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. The stage stamps matched, so make
rebuilt no 1.0 or 1.1 stage and wrote only the views again. The checkout
was brought to 79ffc07 (the floorplan check's netlist for the spares)
before the spares stage began.

.. code-block:: text

   SIGNOFF PASS pts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pts_counter_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   spares: 1785.53 s elapsed, 25633292 KB peak
   SIGNOFF PASS pts_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The spares stage gave ``50954949...`` again, the trial's database. With
the bench of this release, line and branch coverage are 99.8% and 99.1% on
all three configurations (99.6% and 98.8% in run 14), mutants 100% and
100% in control.

All ten own checks passed on 1.0 and on 1.1. On the spares database
``check-floorplan-selftest`` failed, because three of its cases named the
synthesized netlist in the output folder directly:

.. code-block:: text

   FAIL  utilization  could not run: couldn't open "build/pts_spares/1_synth.v": no such file or directory

ed1035b gives them ``FLOORPLAN_INPUTS``, as the check itself has. The
record of the spares configuration was committed as 0f96db4, and at that
commit ``make spares-own`` ran again beside
``make spares-signoff-command SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``.

.. code-block:: text

   SIGNOFF PASS pts_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ok    check-floorplan ... ok    check-spares-selftest     (12 of 12)

``make spares-handoff HANDOFF_RUN="run 15"`` then wrote the package from
``50954949...`` with a clean tree at 0f96db4. Its LEF, pin order, skew
schedule and scan chains have the hashes of the 1.2 package, and the SDC
read back on the package netlist and SPEF gave the signoff command's worst
slacks within 0.3 ps.

Not checked
-----------

* The 1.0 and 1.1 stages were not built again in run 15. A clean build of
  them was started and stopped in its detailed route, since it and the
  spares trial (23 GB each) did not fit in the machine's 48 GB together.
  Run 14 built both from a clean checkout, and their stamps and database
  hashes here are run 14's.
* The stage was not run at another thread count. Its trial and the
  release run both ran at 4 threads, which ``SPARES_THREADS`` pins.
* No metal-only change has been made with the spares yet. The check's
  ``SPARES_USED`` list was seen to fail on a spare that it lists as used
  while every input is still tied, and not on a real fix.
* SRAM timing, power and IR figures rest on the typical-only fakeram views
  and are estimates, as before.
