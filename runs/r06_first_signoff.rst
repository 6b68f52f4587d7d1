Run 6: detailed routing and the first whole sign-off run
========================================================

Run 6 took the global-routed database of run 5 through detailed routing and
fill (``make final``, 8 threads), streamed the GDS (``make gds``) and ran
``signoff run signoff/pts.toml -j 8`` on it in both modes.

Detailed routing
----------------

The router took 63 minutes and 23.2 GB. It converged steadily and left one
marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19402.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 3158.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 2350.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 1.        (iterations 9 to 64)
   violation type: Metal Spacing
     srcs: inst:u_replay.u_table.u_macro net:u_deferred_ack.u_table_lo.rdata\[0\]
     bbox = (12.6660, 129.6000) - (12.7550, 129.6480) on Layer M4

The marker sits where the deferred-ack table's lowest read-data pin meets
the top edge of the replay macro below it. The two macros of the west
column abut, so the pin's only access runs along the other macro's
obstruction.

The fill stage first stopped with ``DPL-0050 No fillers found for RVTN``:
the filler placer fills each gap with cells of its neighbours' threshold
voltage, so every flavour in use now has its own set of decap and filler
cells.

Testbench on the netlist
------------------------

The first gate-level run of the bench (signoff's gatesim, on the
synthesized netlist, with flops starting at random values and at ones)
failed every run at the first clk_tx edge. The bench checked the PHY word at
the first edge, where the registers still held their power-up values, and
its resets were low from time zero, so the edge-triggered clears of the
gate-level flops never saw them fall, and a clock edge could meet the reset.
The bench now skips the first clk_tx edge, drops the resets 1 ps after time
zero and starts the clocks 1 ps later. The RTL runs, coverage and mutants
are unchanged by this.

Sign-off
--------

The whole run took 18 minutes. 25 checks passed, among them drc, lvs, ir,
power, equiv, crossings, gatesim, constrained and clocks.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 2 pins over; worst u_framer.g_615/A2 0.3371 ns (at most 0.32)
        fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[3], scan_in[4], scan_in[6], scan_in[8], scan_in[9]
   FAIL  slack        39 of 42 items passed
        fail hold/shift/SS: -0.048713 ns (at least 0), scan_in[9] to u_queue_buffer.gen_column[0].u_column.addr_q[0][30]_reg/SI; 2 of 19856 endpoints miss
   FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 1 ...
   ERROR record       runs/signoff.csv has no row for pts

The scan stitch joins a scan input straight to the first SI of its chain.
The functional SDC drops hold on the scan inputs, so no stage repaired them,
and shift mode times them from the mean clock arrival. The two slew misses
come from detailed wires, which the global-route estimate did not see.

.. list-table::
   :header-rows: 1

   * - figure (signoff, run 6)
     - value
   * - setup slack, func, SS / TT / FF (ps)
     - +12.1 / +238.3 / +282.7
   * - hold slack, func, SS / TT / FF (ps)
     - +25.4 / +11.7 / +2.1
   * - hold slack, shift, SS (ps)
     - -48.7, 2 endpoints
   * - static IR drop, SS
     - 1.59% (10.0 mV)
   * - power, workload at TT
     - 140.5 mW, 125.6 mW of it in the macros
   * - clock latency and skew (clk_core, SS)
     - 246 ps mean, 59 ps skew
   * - wire length, vias
     - 410,766 um, 531,731
   * - utilization
     - 56.7%
   * - DRC
     - no marker outside the 19 rules that stock blocks break (43,414
       markers there, on 90 of 450 windows)
   * - line and branch coverage, mutants
     - 99.6%, 98.8%, 90% (control 100%)

The project's clock checks on the routed database with the flow's own SPEF
(``make check-clocks``) passed everything but one line:

.. code-block:: text

   FAIL  schedule   SS sram: 23 pins, mean -88.3 ps against -75, worst pin 21.2 ps off (limit 20)
   ok    insertion  SS clk_core: 6134 sinks, latest 301.9 ps (limit 350)
   ok    skew       SS clk_core: 5799 registers, 65.2 ps (limit 80)
   ok    skew       FF clk_core/clk_tx boundary: 154 + 165 registers, 53.2 ps (limit 80)

Extracted clock wires are faster than the tree stage's estimate, and the
register trees gain more from that than the short SRAM branch, so the SRAMs
end up earlier than scheduled. The SRAM and macro figures rest on the
typical-only fakeram views and are estimates.

What followed
-------------

An ECO stage on the routed database (``flow/eco.tcl``) now repairs on
extracted parasitics, buffers every input port that meets logic directly,
repairs the scan inputs' hold against the shift budget, adds a delay stage
to any SRAM clock more than one step early, and routes the changed nets and
the net of the router's marker again (run 7).
