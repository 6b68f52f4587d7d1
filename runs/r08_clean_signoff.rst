Runs 8 and 9: floorplan gap, quantum fix and make signoff from a clean checkout
===============================================================================

Runs 8 and 9 are the first whole ``make signoff`` runs, each one invocation
on a fresh clone with an empty build folder. Run 8 took commit 0b5d0a7 and
run 9 commit d08c10d. Both ran at ``THREADS=8`` with the signoff command on
4 cores.

Changes since run 7
-------------------

The M4 spacing marker of runs 6 and 7 sat where the lowest read-data pin of
``u_deferred_ack.u_table_lo`` met the top edge of ``u_replay.u_table``,
which abutted it. The replay macro now sits 4.32 um lower, two steps of the
2.16 um macro grid. A single step was tried first and failed the
floorplan's own grid check, because the row halos left a short row under
``u_table_hi`` whose VDD rail no strap reached:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (21.060um, 129.321um) - (26.730um, 129.339um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

With two steps the rows under ``u_table_lo`` join the deferred-ack channel
and take their straps from it.

The RTL changed once after freeze (4811a7e). A QUEUE_QUANTUM below 16 now
acts as 16, as the register table says, and still reads back as written.
The calendar test writes 0, 1 and 15 to three queues and failed on the
frozen RTL:

.. code-block:: text

   BENCH ERROR t=9837000 core_cycle=9222 queue 2 sent 0 flits of 147, QUEUE_QUANTUM 0 acts as 16 and gives 6
   BENCH ERROR t=9837000 core_cycle=9222 queue 4 sent 0 flits of 147, QUEUE_QUANTUM 1 acts as 16 and gives 6

Synthesis gave 40,606 cells against 40,556, and the outline did not move
(die 242.352 x 177.120 um, core 233.712 x 168.480 um, 52.4%).

Run 8
-----

Global routing met the margins after repair with no overflow (10.6% of M2
to M7). Detailed routing took 36 minutes and 22.3 GB, and ended with no
violation. The ECO stage swapped one slew driver to SLVT.

.. code-block:: text

   before repair:  wns max -29.48    worst slack min 1.80
   RSZ-0094 Found 7 endpoints with setup violations.
   RSZ-0046 Found 379 endpoints with hold violations.
   after repair:   worst slack max 2.72   worst slack min 10.00
   [INFO DRT-0199]   Number of violations = 0.

The signoff command passed 26 checks and failed one, routing, only because
the pending row of the old marker now had nothing under it:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 666 s
        fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row pts:routing:rules/Metal_Spacing/M4: remove the row
   SIGNOFF FAIL pts (not signed off): 26 passed; failed: routing

Nine of the ten own checks passed. ``scan-shift-selftest`` stopped before
its simulations, because the bad-netlist generator met a hold buffer on the
scan link before position 100 of chain 5 and refused to swap there
(``chain 5 has a buffer before position 100``). The generator now moves
each position to the next one with plain links on both sides (101 and 300
on this netlist), and the swapped netlist fails at exactly those two
positions. The row was removed from ``signoff/pending``, and the clock
schedule check gained an FF run, with the SS offsets scaled by the ratio of
the clock's mean unscheduled latency at FF to that at SS (0.676 for
clk_core). Both changes went into run 9.

The whole ``make signoff`` took 91 minutes: 52 for the stages and views (38
of them in detailed routing), 29 in the signoff command and 11 in the own
checks.

Run 9
-----

Run 9 repeated the whole target on a clean checkout of d08c10d. Global
routing gave the same report as run 8, and detailed routing ended with no
violation but not with the same wires (404,210 um against 404,098 um). The
signoff command passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 565 s
   PASS  routing      6 of 6 items passed, 1003 s
   SIGNOFF PASS pts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Nine of the ten own checks passed again. ``check-clocks-selftest`` reported
a failure although its new FF case did fail as it should
(``FAIL  schedule   FF sram: ... worst pin 55.4 ps off``). Its pattern
missed the padding after the check name. With that fixed (8bb17d7),
``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran again in the
same build folder. Every stage was up to date, so it ran the signoff command
(23 minutes on 8 cores, SIGNOFF PASS with the same figures) and the own
checks (11 minutes, all ten passed), and exited with status 0. The first
invocation took 110 minutes, with CI and the path reports below sharing the
machine.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 9
   * - setup slack, func, SS / TT / FF (ps)
     - +3.6 / +245.7 / +290.8
     - +14.7 / +237.2 / +292.4
   * - hold slack, func, SS / TT / FF (ps)
     - +26.1 / +12.3 / +1.6
     - +25.6 / +14.2 / +3.2
   * - router markers
     - 1
     - 0
   * - SRAM group at SS, mean / worst pin off (ps)
     - -77.3 / 17.2
     - -75.5 / 15.0
   * - SRAM group at FF, mean against scaled offset (ps)
     - not measured
     - -54.7 against -50.8
   * - latest insertion at SS, clk_core (ps)
     - 303.5
     - 280.2
   * - skew at SS, worst domain (ps)
     - 66.5
     - 63.4
   * - hold buffers, share of logic cell area
     - 2.84%
     - 2.88%
   * - static IR drop at SS
     - 1.59%
     - 1.44%
   * - power at the workload (mW)
     - 140.5
     - 140.6

The worst paths by class were read from the signoff command's database and
SS and FF parasitics with ``report_checks``: setup at SS into the SRAMs
+14.7 ps (``u_ack_unit.seq_oldest[0]`` to the replay macro's ``addr_in[5]``),
grant +40.1 ps, merge +342.8 ps, deficit +366.4 ps, SRAM read through the
bank mux +678.1 ps, and hold at FF into the SRAMs +6.1 ps
(``write_data_q[42]`` to a queue macro's ``wd_in[42]``). SRAM timing, power
and IR figures rest on the typical-only fakeram views and are estimates.
The ECO with new cells and rerouted nets (run 7) was not tried again.
