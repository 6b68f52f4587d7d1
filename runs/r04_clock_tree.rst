Run 4: clock trees, skew schedule and global route
==================================================

The clock-tree stage (``flow/cts.tcl``) and the global-route stage
(``flow/route_global.tcl``) were run on a copy of the run 3 database
(``6_place_detail.odb``, BANK_COUNT 5) in ``build/cts_trial`` on 8 pinned
threads. The stage scripts were called directly with the Makefile's
environment, so the stamps of the earlier stages were not needed. The clock
checks ran through ``make check-clocks`` and ``make check-clocks-selftest``
on that copy.

Schedule
--------

The offsets in ``floorplan/skew_schedule.txt`` come from placed timing at SS
with ideal clocks:

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - offset (ps)
     - placed slack (ps)
   * - sram
     - ``*.u_macro`` (23 clk pins)
     - -75
     - +65.7 setup into the macros, +20.9 hold into them
   * - merge
     - ``u_deferred_ack.merge_*``
     - 0
     - +323 into, +296 out of
   * - grant
     - ``u_scheduler.grant_*``
     - 0
     - +81 into ``grant_taken``
   * - deficit
     - ``u_scheduler.deficit_*``
     - 0
     - +891 into, +369 out of

Only the SRAM offset is needed, for hold at FF. Merge and grant meet setup
with balanced clocks, so they get no late offset and the late budget is kept
for routing. With the grant at 0 the deficit counters share its offset of 0,
which gains or loses nothing. The schedule check rejects a deficit offset
that is late, or equal to a late grant offset.

How the tree is built
---------------------

The SRAM clock pins are taken off clk_core before ``clock_tree_synthesis``.
Afterwards a BUFx16f root buffer on the clk_core port net drives a trunk to
one BUFx12 at each macro clock pin, and ``repair_clock_nets`` buffers the
trunk. BUFx2 delay stages go in front of a macro's own buffer until it
reaches the target (mean unscheduled clk_core latency 339.1 ps, less 75 ps,
so 264.1 ps). One stage is about 18 ps at SS.

clk_tx gets a tree of about 229 ps against 339 ps for clk_core, which broke
the 80 ps rule across their boundary in the first trial. Six BUFx2 stages at
the clk_tx root now bring it to 345.7 ps.

Both Liberty corners are loaded in the stage (``define_corners ss ff``), so
hold is repaired at SS and FF with a 10 ps margin.

Results
-------

.. code-block:: text

   FAIL  schedule   SS sram: 23 pins, mean -78.9 ps against -75, worst pin 23.6 ps off (limit 20)
   FAIL  insertion  SS clk_core: 6134 sinks, latest 384.4 ps (limit 350)
   FAIL  insertion  SS clk_tx: 165 sinks, latest 350.3 ps (limit 350)
   ok    skew       SS clk_core/clk_tx boundary: 154 + 165 registers, 48.8 ps (limit 80)
   ok    hold_area  SS 3004 hold buffers, 219.0 of 7282.7 um2, 3.01 % (limit 10 %)

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - this run
   * - latest insertion at SS, clk_core / clk_tx / clk_pcie / clk_rx (ps)
     - 381.5 / 230.6 / 261.7 / 181.2
     - 384.4 / 350.3 / 261.7 / 181.2
   * - latest insertion at FF, same order (ps)
     - 249.0 / 144.5 / 152.5 / 101.7
     - 250.9 / 209.1 / 152.5 / 101.7
   * - skew of unscheduled registers at SS, same order (ps)
     - 55.5 / 6.1 / 53.0 / 5.6
     - 71.0 / 5.8 / 53.6 / 5.6
   * - clk_core/clk_tx boundary skew, SS / FF (ps)
     - about 155 (not measured correctly)
     - 48.8 / 41.9
   * - SRAM group at SS, mean / worst pin off (ps)
     - -81.4 / 39.8
     - -78.9 / 23.6
   * - merge, grant, deficit group means at SS (ps)
     - -0.2, +5.2, +3.8
     - +1.1, +5.6, +4.4
   * - setup WNS / TNS at SS after the tree (ps)
     - -1.3 / -2.3
     - -2.9 / -3.7
   * - hold WNS after the tree, both corners (ps)
     - -4.6 (SS only)
     - -11.2
   * - setup WNS / TNS at SS after global route (ps)
     - -34.8 / -208.3
     - -31.1 / -183.5 (7 endpoints)
   * - hold WNS after global route, SS / FF (ps)
     - +0.6 / -24.6
     - +25.3 / -8.9 (25 endpoints at FF)
   * - hold buffers
     - 617, 0.63% of cell area
     - 3004, 3.01%
   * - SLVT share
     - 0.05%
     - 0.06%
   * - global-route overflow
     - 0
     - 0, 10.8% of M2 to M7 used

The FF figures after global route come from a separate FF session
(``scripts/report_corner_slack.tcl``) on the global-route estimate. Run times
on 8 threads were 591 s for the clock stage (1.6 GB peak, most of it in 66
single delay steps, 60 on the SRAMs and 6 at clk_tx, each followed by a
parasitic estimate) and 46 s for global route (1.3 GB).

Each clock check failed on its bad input in ``tests/cases``: the schedule
with a -150 ps SRAM offset, and the other four with the tight limits in
``clock_limits_tight.env``.

Open items
----------

clk_core insertion is 384 ps at SS with 5% OCV, over the 350 ps limit. The
tree builder puts the 22 clock gates on the macro tree and balances them with
delay buffers, and the latest sinks sit behind those. Three other buffer
lists and cluster settings were tried and gave 375 to 400 ps without OCV.
clk_tx now reaches 350.3 ps because it is matched to clk_core, so both come
down together once clk_core does.

The SRAM trunk is buffered after it is built, so three macros of column 3
arrive 26 to 30 ps late and no delay stage can pull them earlier. Placing
the trunk buffers before tuning, or giving that column its own trunk branch,
should close it.

Setup misses by 31 ps after global route on 7 endpoints and hold at FF by
8.9 ps on 25, and no repair was run after global route. The late-group
delay code has not run on this design, since no register group needed an
offset. Detailed routing was not started.
