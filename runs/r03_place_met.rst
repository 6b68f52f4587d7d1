Run 3: placed trial meets clk_core
==================================

The flow through detailed placement at BANK_COUNT 5 after the fixes of run 2
(commits 3c3764b and 73b0568), at SS with scan flops, clock gates, 5% OCV and
the setup uncertainty of the functional SDC, ideal clocks. Between the two
passes below, one electrical miss was found and fixed: synthesis leaves one
tie-low cell, and its net reached 87 loads with about 495 ps of slew at the
tx stage. The flow now gives every tie load its own cell
(``repair_tie_fanout``) after global placement.

.. code-block:: text

   clock          wns_ps       tns_ps    failing
   clk_core          0.0          0.0          0
   clk_tx            0.0          0.0          0
   clk_pcie          0.0          0.0          0
   clk_rx            0.0          0.0          0

   placed instances                   51149
   tap cells                          6874
   flops                              9137
   buffers                            3593
   macros                             23
   standard cell area                 6856.0 um2
   utilization, macros included       55.8 %
   cells in LVT / RVT / SLVT          98.5 / 1.4 / 0.0 %

Worst clk_core paths, with their slack:

.. code-block:: text

   u_ack_unit.seq_oldest[0]_reg -> u_replay.u_table.u_macro              +65.7
   u_scheduler.round_robin_pointer[4]_reg -> u_scheduler.grant_taken[3]  +80.9
   u_scheduler.round_robin_pointer[4]_reg -> u_scheduler.grant_taken[1]  +81.2

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - clk_core WNS (ps)
     - -79.1
     - +65.7 worst path, no failing endpoint
   * - clk_core TNS (ps)
     - -984.9
     - 0
   * - placed instances
     - 49,889
     - 51,149
   * - slew and capacitance misses
     - scan_en (110 ns), tie net
     - none

The floorplan check (scripts/check_floorplan.tcl) passed all seven checks
on this database: utilization 52.44% of a 233.71 x 168.48 um core, 1.387:1,
23 macros inside the core with 14.04 um channels, 557 south pins in the
frozen order, signals on M2 to M7, and 16 scan chains of 163 to 611 flops
(10 on clk_core, 1 on clk_tx, 4 on clk_pcie, 1 on clk_rx).

Not covered by this run: the clock trees (latencies are ideal, so the skew
schedule is not applied yet), hold at FF, routing and extraction. The SRAM
timing rests on the typical-only macro views, so the SRAM path figures are
estimates.
