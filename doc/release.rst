Release 1.0
===========

Release 1.0 of ``pts`` is commit 8916029, built and signed off in run 12.
A clean checkout of that commit, with an empty build folder, ran these
commands in turn:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8
   make signoff-command SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
   make handoff HANDOFF_RUN="run 12"

Both runs of the signoff command ended in ``SIGNOFF PASS pts: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, the second with
the release bars. All ten of the project's own checks passed, and
``make handoff`` passed its checks on the package. The record of the main
figures (``runs/signoff.csv``) was then written by
``signoff run signoff/pts.toml --record`` in a run of its own, since the
command does not record in a release run. The run 12 record gives
the details.

What is signed off
------------------

The signoff command judged the routed, ECO-repaired and filled database
``11_eco.odb`` and its GDS in the func and shift modes at SS, TT and FF,
with extracted parasitics and 5% OCV. It covers the testbench on the RTL
and on both netlists, coverage and mutants, equivalence, clock-domain
crossings, setup and hold, port budgets, slew, capacitance and fanout,
placement, routing, the power grid and static IR drop, DRC and LVS, the
locked limits with the die-area goal, and the record of the main figures.
The project's own checks cover the floorplan and pin order, the clock
insertion, skew and schedule, the hold-buffer and SLVT shares, the scan
shift through all 16 chains and the four-state reset simulation, each with
its bad-input run. The README gives every target against its figure.

.. list-table:: Main figures, run 12
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +24.6 / +237.3 / +292.3 ps
   * - hold slack, func, SS / TT / FF
     - +27.8 / +16.9 / +10.0 ps
   * - shift mode at 100 MHz
     - +5172 ps setup at SS, +10.0 ps hold at FF
   * - die, core
     - 242.352 x 177.120 um (42,925 um2), 233.712 x 168.480 um
   * - logic cells routed, cell area
     - 47,804, 7,041.8 um2 (56.8% of the core with the macros)
   * - static IR drop at SS
     - 1.44% (9.1 mV), an estimate
   * - power at the workload, SS
     - 140.6 mW, 125.6 mW of it in the macros, an estimate
   * - mutants, coverage
     - 30 of 30 and 20 of 20 in control, 99.6% lines and 98.8% branches

The package
-----------

``make handoff`` wrote ``build/handoff/pts/`` from the database that the
release run judged. Its manifest lists each file with its size and sha256:

.. code-block:: text

   commit    89160294181022cf49d39227cd0e7839ede9d87b, tree clean
   database  build/pts/11_eco.odb, sha256 c330a9d9579b748914e4c935ef877e2f068deaab1171039c7ce093c5db836415

   pts.gds                         75366604  703b14c937cdfad9b099fc41405c5529a45eaaff68de7fbc48df654b122dd871
   pts.lef                            97960  b7a94860ae06d5c6f4fa9fbcb6829a3c7fc8a96c7b34a923297eacbed9fef544
   pts_ss.lib                        431017  22f3fe3ffbe99112512aca18ec5b23bf32933f66abbe378470a8befcfe099c38
   pts_tt.lib                        430983  ce9e87563796d1ff4cb0aa29b5a64892c99be29ac89e7885220c9f7a82d548a2
   pts_ff.lib                        431009  6f74bf2f1e28a25668ea60743c6260f7accb1023277cc02e1ff041a50789a771
   pts.v                            6719049  e55377c7e8c15de35386e44591e954e557aa8ad09a7ff24b7992409b8db2fdd3
   pts_pg.v                        15089731  5babd7472bd30ca771d0cb4ba08122d976ba8eb5ce39f24c582c58de34a26747
   pts.spef                        84870033  8a50f40de5bd768f3608bedcfca3972578965c4f1fd3520e3ce3002a47ef2154
   pts_func.sdc                      271714  3ac6733b9c1eeb11dee97d8e7bdce995ecd71c397a6c8b4ec898ed82eac4ff46
   pts_shift.sdc                     276661  71edaa6c3cb20cb064fbb290074b708d49df44600ff33f6835d9ca6eef8e2ec2
   pin_order.txt                        328  872a60838229bfc688b1a975bb44aa80f48d5bcd2ecf68f838e1407b759c64ac
   skew_schedule.txt                    917  da4758f98acf2ba1f5e73966fb8fda2c7250dc31790612aa90d087c2eab7ab77
   check_clock_SS_schedule.log         1716  3e277c5f04c1b3289ded2d28aba65a1549a26d9c915c281ed81429a0362a02df
   check_clock_FF_schedule.log         1715  0a3b22af7f52ec3207ddb4e81a61c55ee1f6711bf945ab68f9a1e52b863b7b73
   scan_chains.txt                   357089  2b8d70176aecd22cd04425f4a0802636a3ccb17b80d5b60f00040fd71cf183f5

The package SDC was read back in a session of its own for each mode and
corner, on the package netlist and SPEF with the kit's Liberty:

.. code-block:: text

   worst slack in ns, read back against the signoff command
   mode   corner      setup read   setup signoff       hold read    hold signoff
   func   SS           +0.024633       +0.024633       +0.027809       +0.027809
   func   TT           +0.237580       +0.237282       +0.016879       +0.016879
   func   FF           +0.292709       +0.292324       +0.009952       +0.009952
   shift  SS           +5.171973       +5.171973       +0.027809       +0.027809
   shift  TT           +5.323145       +5.323135       +0.016879       +0.016879
   shift  FF           +5.388422       +5.388539       +0.009952       +0.009952

Known limits
------------

These hold for the released views, and :doc:`integration` says how the
chip must allow for them.

* SRAM timing, power and IR drop rest on the kit's typical-only fakeram
  views, derated by 10% in the SDC. Every SRAM figure is an estimate. The
  closest SRAM paths in run 12 have +24.6 ps of setup slack at SS and
  +11.1 ps of hold slack at FF.
* The fakeram GDS cells are empty, so the chip must merge real SRAM layout
  before its own DRC and LVS.
* The LEF blocks M1 to M9 over the whole outline, and the chip routes
  nothing across the block.
* The Liberty views are written in func mode from one extraction with the
  kit's only RC model, and carry no power data. Their clock-tree arcs come
  from the timer's model and do not equal the measured latencies, which
  :doc:`integration` gives.
* The hand-off SDC fixes each clock's reference pin at the register nearest
  the mean arrival at SS, so it constrains the block alone. Read back, it
  differs from the signoff command by at most 0.4 ps.
* The block used 1.44% of the 3% static IR budget at its own M9 straps,
  with the straps taken as ideal. The chip grid must keep its own drop to
  the straps within the rest.
* The scan flops have only QN, so every chain stage inverts, and test_mode
  has no load inside the block.

Open items
----------

Nothing stands in signoff/pending, and the ``--release`` run allowed no
open item. These weaknesses remain:

* Mutant 7 (the event FIFO's read side clearing without waiting for the
  write side) is caught only with clk_core stopped while a reset is low.
  With clk_rx stopped alone, the read side always sees its own reset flag at
  least one clk_core edge before the write side's, and the FIFO reopens in
  the same state as the correct design.
* The calendar timing trial assumes that CTRL and CALENDAR_LO take effect at
  the same decision edge, and the EVENT_DROP_COUNT trial that the event FIFO
  wraps at 16 entries. A change to either needs those trials changed.
* The testbench does not apply resets that overlap and release at different
  times.
* The scan shift simulation has no delays beyond 10 ps at each flop, so it
  shows chain order and connection only.
* Builds were shown to repeat at 8 threads only: runs 9 and 12 gave the
  same databases through fill, and runs 11 and 12 the same ECO database.
  No other thread count was tried.
