Run 12: release 1.0
===================

Run 12 is the release run. It took a clean checkout of commit 8916029 with
an empty build folder and ran, in turn:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8
   make signoff-command SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
   make handoff HANDOFF_RUN="run 12"
   signoff run signoff/pts.toml -j 8 --record --out build/signoff/record

The first attempt at the second step asked for ``--release --record`` in
one run, which the signoff command refuses ("CI and releases compare
figures with the record; write it in a run of your own"). The record was
therefore written in a fourth run of its own, after the package.

Flow
----

The stages and views took 64 minutes, 32 of them in detailed routing
(22.5 GB) and 20 in the ECO stage (25.4 GB). Every database through
``10_final.odb`` has the same checksum as run 9's, and ``11_eco.odb`` the
same as run 11's, so the mirroring pass on one thread and the new ECO stage
both repeated from a clean checkout:

.. code-block:: text

   6_place_detail.odb  2c775b82...  run 9 and run 12
   8_route_global.odb  a0ba112d...  run 9 and run 12
   9_route_detail.odb  b9087317...  run 9, run 10 and run 12
   10_final.odb        918fed8a...  run 9 and run 12
   11_eco.odb          f3546187...  run 11 and run 12

The ECO stage repaired as in run 11: 195 cells added (6 slew and 189 hold
buffers), 5 resized, 396 nets routed again, no router marker.

.. code-block:: text

   func, before   setup SS    14.7 ps (4 endpoints under 20)   hold FF    3.2 ps (182 endpoints under 10)
   func, after    setup SS    24.6 ps (0 endpoints under 20)   hold FF   10.0 ps (1 endpoints under 10)

Sign-off
--------

``make signoff`` took 87 minutes in all and ended with the signoff command's
``SIGNOFF PASS pts: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` and all ten own checks ``ok``. The record check now passes
against run 9's figures, where run 9 had nothing to compare with.

The release run (``--release``) passed the same 29 checks with the same
figures, in 15 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 96 s
   PASS  drc          3 of 3 items passed, 927 s
   PASS  mutants      2 of 2 items passed, 941 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 12
   * - setup slack, func, SS / TT / FF (ps)
     - +14.7 / +237.2 / +292.4
     - +24.6 / +237.3 / +292.3
   * - hold slack, func, SS / TT / FF (ps)
     - +25.6 / +14.2 / +3.2
     - +27.8 / +16.9 / +10.0
   * - shift, setup at SS / hold at FF (ps)
     - +5172 / +3.2
     - +5172 / +10.0
   * - mutants caught, drawn / control
     - 28 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - logic cells routed, cell area
     - 47,609, 7,027 um2
     - 47,804, 7,041.8 um2
   * - wire, vias
     - 404,206 um, 527,959
     - 404,342 um, 529,068
   * - hold buffers, share of logic cell area
     - 2.88%
     - 3.07% (2,964 buffers)
   * - static IR drop at SS, power at the workload (SS)
     - 1.44%, 140.6 mW
     - 1.44% (9.1 mV), 140.6 mW
   * - DRC markers in stock rules, not judged
     - 43,848
     - 43,887

Worst func-mode path of each class on the signed-off database
(``scripts/report_path_classes.tcl`` with the views' SPEF):

.. code-block:: text

   class SS setup SRAM inputs  +24.6 ps  u_ack_unit.seq_oldest[0]_reg/QN -> u_replay.u_table.u_macro/addr_in[5]
   class SS setup grant        +35.6 ps  u_scheduler.round_robin_pointer[3]_reg/QN -> u_scheduler.grant_flit_reg/D
   class SS setup merge out   +300.2 ps  u_deferred_ack.merge_valid_q_reg/QN -> u_deferred_ack.u_table_hi.u_macro/addr_in[0]
   class SS setup merge in    +338.7 ps  u_core_reset.stage_q[7]_reg/QN -> u_deferred_ack.merge_valid_q_reg/D
   class SS setup deficit     +366.3 ps  u_config.gen_quantum[15].quantum[5]_reg/QN -> u_scheduler.deficit_count[15][8]_reg/D
   class SS setup SRAM read   +438.9 ps  u_deferred_ack.u_table_lo.u_macro/rd_out[16] -> u_deferred_ack.merge_record_q[20]_reg/D
   class FF hold  any          +10.0 ps  u_queue_manager.next_q[2][177]_reg/QN -> u_queue_manager.next_q[2][182]_reg/SI
   class FF hold  deficit      +10.1 ps  u_scheduler.deficit_afford[10]_reg/QN -> u_scheduler.deficit_afford_visit[10]_reg/SI
   class FF hold  SRAM inputs  +11.1 ps  ...write_data_q[8]_reg/QN -> ...gen_bank[4].u_ram.u_macro/wd_in[8]

The record run took another 15 minutes and ended in ``SIGNOFF PASS pts: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Its ``runs/signoff.csv`` is committed with this record.

Own checks
----------

.. code-block:: text

   ok    insertion  SS clk_core: 6134 sinks, latest 280.4 ps (limit 350)
   ok    skew       SS clk_core: 5799 registers, 63.2 ps (limit 80)
   ok    skew       FF clk_core/clk_tx boundary: 154 + 165 registers, 41.2 ps (limit 80)
   ok    schedule   SS sram: 23 pins, mean -75.7 ps against -75.0 (-75 at SS, scale 1.000), worst pin 14.8 ps off (limit 20)
   ok    schedule   FF sram: 23 pins, mean -54.8 ps against -50.8 (-75 at SS, scale 0.677), worst pin 10.0 ps off (limit 20)
   ok    hold_area  SS 2964 hold buffers, 216.1 of 7041.8 um2, 3.07 % (limit 10 %)
   ok    slvt       SS 539 of 47804 cells, 1.13 % (limit 25 %)
   SCAN SHIFT PASS 16 chains, 9125 flops, 22 clock gates, 658 shifts, 438000 flop and 1419 scan_out checks

Hand-off
--------

``make handoff`` took 3 minutes. The manifest gives a clean tree at
8916029, the database that the release run judged, and all ten own checks
``ok``. Every view names the 599 ports of the RTL with their directions and
the 557 south pins in order, and the package SDC, read back on the package
netlist and SPEF in a session for each mode and corner, came within 0.4 ps
of the signoff command:

.. code-block:: text

   pts.gds   75366604  703b14c937cdfad9b099fc41405c5529a45eaaff68de7fbc48df654b122dd871
   pts.v      6719049  e55377c7e8c15de35386e44591e954e557aa8ad09a7ff24b7992409b8db2fdd3
   mode   corner      setup read   setup signoff       hold read    hold signoff
   func   SS           +0.024633       +0.024633       +0.027809       +0.027809
   func   FF           +0.292709       +0.292324       +0.009952       +0.009952

Not checked in this run: the DRC deck ran on 90 of the die's 450 windows, as
in every run, and its 43,887 markers in rules that stock blocks also break
were not judged. ``tb-bank3``, ``make model`` and the bench selftests were not
part of the run.
