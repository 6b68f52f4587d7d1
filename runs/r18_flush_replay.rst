Run 18: release 1.5, one-word packets at rst_tx_n and the replay share
======================================================================

Run 18 made the second metal-only fix on the spares: a tx reset now drops
every packet that the framer holds, and every replay starts from
ACK_QUANTUM as it stands. It took a clean checkout of 0b48bf8 with an empty
build folder and built releases 1.0, 1.1, 1.3 and 1.4 with the targets of
``make signoff`` (``make eco``, ``eco-build``, ``spares-build``,
``event-build`` at ``THREADS=8``). The checkout was moved to the 1.5
commits before the 1.4 stage, whose scripts had become the shared
metal-only stage (``eco/metal.mk``, ``flow/metal_*``), and the 1.5 stage
then ran on the new 1.4 database. The signoff command and the own checks
ran on each database beside the next one's build, as ``make signoff``
runs them, but started by hand.

Databases
---------

.. list-table::
   :header-rows: 1

   * - release
     - build
     - database
     - signoff command
     - own checks
   * - 1.0
     - 1 h 26 min to the ECO stage's database
     - ``9f5d1769...``, runs 13, 14 and 17
     - SIGNOFF PASS pts: 28 passed
     - 10 of 10
   * - 1.1
     - 1 h 3 min, patch and repair
     - ``30010cad...``, runs 13, 14 and 17
     - SIGNOFF PASS pts_counter_clear: 29 passed
     - 10 of 10
   * - 1.3
     - 31 min with views
     - ``50954949...``, runs 15 and 17
     - SIGNOFF PASS pts_spares: 29 passed
     - 12 of 12
   * - 1.4
     - 26 min with views, two rounds
     - ``32bd218c...``, run 17's, with the shared scripts
     - SIGNOFF PASS pts_event_ready: 30 passed, with run 17's record
       compared
     - not run again
   * - 1.5
     - 4 min stage, one round; 10 min with synthesis and views
     - ``ad95290e...``
     - SIGNOFF PASS pts_flush_replay: 29 passed (--record), then 30
       (--release)
     - 13 of 13

Every configuration ran with the locked limits as they now stand
(``cells = 50000``). The synthesized netlists hold 40,583 (1.0), 40,693
(1.1 and 1.3), 42,723 (1.4) and 42,918 (1.5) cells, under the bar of
75,000. The records of 1.0, 1.1 and 1.3 came out as run 17 wrote them.

The 1.5 stage
-------------

The patch moved nine pins and changed ten nets, the number that the
specification set as the goal before the run:

.. code-block:: text

   9 pin moves, 3 spare cells used: spare_23_tie1, spare_23_inv, spare_35_or2
   10 changed nets:
     eco_replay_turn_hold: spare_35_or2/Y u_scheduler.g_1961/A
     eco_tx_flush: spare_23_inv/Y u_framer.g_2240/D
     _04914_, _04915_: the flit QN nets, each without its OA211 input
     _06321_: u_framer.g_280/Y (NOT tx_flush) with spare_23_inv/A
     _07596_: u_framer.g_2239/Y, now open
     spare_35_lo0, spare_23_lo1: tie nets
     _34319_, _34633_: replay_mode's and replay_turn's QN, each with an OR2 input

Before the run, every changed net was read from the 1.4 database. The
first plan used spare_29's OR2, whose tie net has a wire on M5, so the
stage would have stopped; spare_35's OR2, 5 um from ``g_1961``, took its
place. The scratch route held 49,755 nets and routed the ten on M2 to M4
in 2.1 minutes at 4.7 GB, and the router's checker found no marker in round
1. The stage took 4 minutes, and the 1.5 database is ``ad95290e...``.

A first signoff run on it, with the bench of 1.4 on the 1.5 RTL (the new
trials were not yet committed), passed 29 checks, and the own checks
passed 13 of 13. The signoff run with the 1.5 bench, at ``--record``,
passed 29 checks as well: frozen 17 of 17, goals 8 of 8 (nets rerouted 10),
equivalence against the 1.5 netlist, routing and DRC clean, setup +23.2 ps
at SS and hold +6.3 ps at FF. The record commit 6f9076c adds the 1.5
rows to ``runs/signoff.csv``. At that commit the ``--release`` run ended in:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS pts_flush_replay: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants were 100% caught, 100% in control logic, and coverage 100% of
lines and 99.3% of branches. ``make flush-handoff HANDOFF_RUN="run 18"``
then wrote the package, with ``spares.txt`` marking spare_23_tie1,
spare_23_inv and spare_35_or2 ``used 1.5``. Its LEF and scan chains are
byte for byte release 1.4's, and the package SDC read back with the SPEF
gives the signoff command's slack within 0.2 ps at every corner:

.. code-block:: text

   mode   corner      setup read   setup signoff       hold read    hold signoff
   func   SS           +0.023206       +0.023206       +0.028202       +0.028202
   func   FF           +0.293558       +0.293382       +0.006323       +0.006323

The own checks of 1.5 passed 13 of 13 on the database that the release run
judged, ``flush-check-spares`` among them:

.. code-block:: text

   ok    spares: 832 spare cells of 832 planned (6 used by a fix) and 128 tie
         cells in 64 clusters, inputs tied, outputs open, out of the scan
         chains, inside their windows

The count of six takes the three cells of each fix, the tie cell of 1.5
among them.

The path through the new nets, with placement parasitics, from the stage's
own report (``14_flush_path.txt``): tx_flush_reg through g_280 and
spare_23_inv to ``u_framer.stage_valid[2]_reg/D`` has +604.2 ps of setup
slack and +244.0 ps of hold slack, and the path through
eco_replay_turn_hold +801.0 ps and +107.4 ps.

Shared scripts
--------------

The 1.4 stage's scripts became ``flow/metal_*`` and ``eco/metal.mk``.
While doing so, the checker's box size overwrote the step number, which
named its reports ``20000_check_*``, and the 1.5 stage had no nets to
report paths through; both were mended after the stages had run. A clean
copy of the checkout at the mended commit (3aeff05) then ran ``make event``
on run 18's 1.3 database and ``make flush`` on the result, and gave
``32bd218c...`` and ``ad95290e...`` again, byte for byte. Their stamps and
reports were copied into the run folder.

What was not run
----------------

* The own checks of 1.4 were not run again; its database, netlist and
  views are byte-equal to run 17's, where they passed 13 of 13.
* The runs were started by hand in ``make signoff``'s order, not by one
  ``make signoff``; several ran side by side with a CI run and testbench
  work, so their times are longer than alone.
