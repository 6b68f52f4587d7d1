Run 5: clock trees within their limits, global route met
========================================================

Run 5 took the placed database of run 3 (same RTL, BANK_COUNT 5) through
the clock-tree and global-route stages of the Makefile's stage chain
(``make route_global``, 8 threads). It started from the misses of run 4:
clk_core's latest sink at 384.4 ps against 350, one SRAM clock pin 23.6 ps
off its offset, and setup and FF hold misses after global routing with no
repair there.

Insertion delay
---------------

Run 4 built the register trees from LVT BUFx12 to BUFx24 buffers, and the
22 clock gates stayed as synthesis mapped them, RVT ICGx1. Each gate then
drives a whole subtree, and the gated branches were the latest sinks. The
tree buffers and the gates are now SLVT (BUFx12 and BUFx16f, and ICGx3 for
every gate), and the tree builder balances levels across the gates. The
delay buffers stay LVT, so one step remains about 18 ps. This adds 526 SLVT
cells (0.97% of 54,039).

In run 4 the unscheduled clk_core registers had a mean latency of 339.1 ps
and the latest sink was at 384.4 ps. The tree stage of run 5 reports:

.. code-block:: text

   clk_core: 5799 unscheduled registers, latency 254.6 to 309.7 ps, mean 285.7

SRAM branch
-----------

With the faster register tree, the SRAM target became 285.7 - 75 =
210.7 ps. The first trial kept run 4's branch, a root buffer at the clk_core
pin and one flat trunk to a buffer at each of the 23 macros. The far rows
arrived at up to 276.6 ps with no delay buffer at all. A second trial drove
each macro column from one buffer in its channel, and the column nets were
then the problem:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        5   47.2   36.5   32.9   80.5 ^ sram_clock_root/Y (BUFx16f_ASAP7_75t_SL)
        5  144.9  155.7  110.3  190.8 ^ sram_clock_3/Y (BUFx12_ASAP7_75t_SL)
                 190.4   72.3  263.1 ^ ...gen_column[3]...gen_bank[4].u_ram.u_macro/clk

A fakeram clock pin loads about 25 fF, so five of them and 90 um of wire
gave a 155 ps slew. The branch is now three levels: the root buffer beside
the port, one BUFx12 in each column's channel, and one BUFx12 at each
macro's clock pin. Delay stages go in front of a macro's own buffer, never
in front of the macro pin, where one BUFx2 on 25 fF added 60 ps in the
second trial.

Global route
------------

The stage now loads SS and FF, routes, repairs slew, setup and hold on the
routed parasitics, legalizes and routes the changed nets again. Hold repair
in the tree and global-route stages runs with scan_en free, so that the
shift paths from QN to the next SI get their buffers too.

.. code-block:: text

   before repair:  wns max -24.21   tns max -135.38   worst slack min -8.03
   RSZ-0094 Found 7 endpoints with setup violations.
   RSZ-0032 Inserted 374 hold buffers.
   after repair:   wns max 0.00     tns max 0.00      worst slack max 1.08   worst slack min 9.93
   Total          6538680        704870           10.78%             0 /  0 /  0

Results
-------

Clock figures are from ``make check-clocks`` on ``7_cts.odb`` with
placement parasitics; the clock checks' bad inputs all failed in
``make check-clocks-selftest`` on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - latest insertion at SS, clk_core / clk_tx / clk_pcie / clk_rx (ps)
     - 384.4 / 350.3 / 261.7 / 181.2
     - 324.1 / 291.1 / 222.7 / 156.9
   * - latest insertion at FF, same order (ps)
     - 250.9 / 209.1 / 152.5 / 101.7
     - 218.6 / 177.9 / 136.7 / 92.3
   * - skew of unscheduled registers at SS, same order (ps)
     - 71.0 / 5.8 / 53.6 / 5.6
     - 59.1 / 5.5 / 40.4 / 5.1
   * - clk_core/clk_tx boundary skew, SS / FF (ps)
     - 48.8 / 41.9
     - 35.2 / 37.8
   * - SRAM group at SS, mean / worst pin off (ps)
     - -78.9 / 23.6
     - -79.1 / 10.2
   * - merge, grant, deficit groups, worst pin off at SS (ps)
     - 13.5 at most
     - 3.6, 8.7, 12.6
   * - hold buffers after the tree, share of cell area
     - 3004, 3.01%
     - 2355, 2.39%
   * - SLVT share
     - 0.06%
     - 0.97%
   * - setup WNS at SS after global route (ps)
     - -31.1 (no repair)
     - +1.1
   * - hold WNS after global route, SS and FF (ps)
     - -8.9 at FF (no repair)
     - +9.9
   * - global-route overflow
     - 0
     - 0 (10.8% of M2 to M7 used)
   * - stage times on 8 threads, tree / global route (s)
     - 591 / 46
     - 189 / 194

Every clock and timing figure rests on the typical-only fakeram views for
the macros, so figures that involve a macro are estimates. The late offsets
of the merge and grant groups are still 0, so the late-offset code has not
run on this design.
