Physical implementation
=======================

``pts`` is taken from RTL to GDS as one flat block by our own Yosys and
OpenROAD scripts, one make target a stage. Each stage reads the database of
the stage before it and writes its own, so a change is rerun from the first
stage whose inputs changed. A stage reruns when the content of its scripts,
its settings in ``flow/config.mk`` or the stage before it change, not their
dates.

Every stage runs at ``THREADS`` (8 by default) and gives the same database
each time at a given thread count. The one exception we found was the
mirroring pass after detailed placement. It chooses between equal moves by
the memory addresses of the nets, and in a session that had made repair
buffers after 8-thread work those addresses changed from run to run. It
now runs in a session of its own at one thread, which reads the saved
legal placement before doing anything else. Run 10 repeated the clock
tree, global route and detailed route of run 9 and got the same databases,
and in run 14 two clean builds agreed at every stage that both built and
gave run 13's databases of 1.0 and 1.1 (run 10 and run 14 records).

Stages
------

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - writes
     - work
   * - ``synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``
     - Yosys with read_slang, flops mapped to DFFHQN, clock gates as written
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
     - outline, macros, channel fences, pins, taps, power grid
   * - ``scan_swap``
     - ``flow/scan_swap.tcl``
     - ``3_scan_swap.odb``
     - every flop swapped to SDFHx1
   * - ``place_global``
     - ``flow/place_global.tcl``
     - ``4_place_global.odb``
     - timing-driven global placement
   * - ``scan_stitch``
     - ``flow/scan_stitch.tcl``
     - ``5_scan_stitch.odb``
     - 16 chains stitched by location, one clock domain each
   * - ``place_detail``
     - ``flow/place_detail.tcl``, ``flow/place_mirror.tcl``,
       ``flow/place_check.tcl``
     - ``6_place_legal.odb``, ``6_place_mirror.odb``,
       ``6_place_detail.odb``
     - electrical and setup repair, legalization; cell mirroring in a
       session of its own; placement checks and report
   * - ``cts``
     - ``flow/cts.tcl``
     - ``7_cts.odb``
     - clock trees to the skew schedule, repair at SS and FF
   * - ``route_global``
     - ``flow/route_global.tcl``
     - ``8_route_global.odb``
     - global routing, SRAM clock trim, port buffers, repair on routed
       parasitics
   * - ``route_detail``
     - ``flow/route_detail.tcl``
     - ``9_route_detail.odb``
     - detailed routing on M2 to M7
   * - ``final``
     - ``flow/final.tcl``
     - ``10_final.odb``
     - decap and filler cells in every free site
   * - ``eco``
     - ``flow/eco.tcl``, ``flow/eco_apply.tcl``
     - ``11_eco.odb``
     - slew drivers swapped to their SLVT twins, on extracted parasitics
   * - ``views``
     - ``flow/views.tcl``, ``flow/gds.py``
     - ``views/``
     - GDS, LEF, Liberty, netlists, SPEF, SDC
   * - ``spares``
     - ``flow/spares.tcl``
     - ``build/pts_spares/12_spares.odb``, ``spares.txt``
     - release 1.3: the spare clusters of ``eco/spares/clusters.txt`` on
       free sites of the 1.1 database, ties, spare flop clocks, an
       incremental route of the changed nets, fill again; 4 threads
   * - ``event``, ``flush``
     - ``eco/metal.mk``: ``flow/metal_patch.tcl``, ``flow/metal_hold.py``,
       ``flow/metal_route.tcl``, ``flow/metal_splice.py``,
       ``flow/metal_check.tcl``, ``flow/metal_final.tcl``
     - ``build/pts_event_ready/13_event.odb`` and
       ``build/pts_flush_replay/14_flush.odb``, each with ``spares.txt``
     - releases 1.4 and 1.5: the pin moves of the fix's
       ``connections.txt`` on the database before it, then up to four
       rounds of a scratch route of the changed nets on M2 to M4, with every
       other net held as special wiring, the wires copied back, and the
       router's checker over them; 4 threads

Clock trees
-----------

The four clocks enter on their own pins, and each gets its own tree. The
register trees are built by OpenROAD's tree builder from SLVT BUFx12 and
BUFx16f buffers, with sinks clustered within 60 um and levels balanced
across the 22 clock gates. Clock wires are estimated and routed on M5 to
M7. We use SLVT for the tree because an LVT tree put clk_core's latest sink
at 384 ps, over the 350 ps limit, and the RVT ICGx1 gates that synthesis
picks are swapped to SLVT ICGx3 for the same reason. Run 7 gives 303.5 ps after routing.

The skew schedule in ``floorplan/skew_schedule.txt`` names register groups
by instance pattern, each with its offset against the mean latency of its
clock's unscheduled registers and the reason for it. The specification
gives the rules. The tree stage builds the groups as follows:

* The SRAM clock pins are taken off clk_core before the register tree is
  built. They get their own branch from a root buffer beside the clk_core
  pin: one buffer in each macro column's channel, then one buffer at each
  macro's clock pin. Delay stages go first in front of the root until the
  latest macro reaches the target, then in front of each macro's own
  buffer. A fakeram clock pin loads about 25 fF, so a delay buffer never
  drives it directly.
* A late group gets delay buffers on its own leaf nets, one net at a time,
  after the tree is built. The tree builder ignores set_clock_latency on
  pins, so this is the only way to build an offset.
* clk_tx has about 70 ps less tree than clk_core, and its registers trade
  data with clk_core every tx cycle. Delay stages at the clk_tx root bring
  its mean latency to clk_core's.

The delay buffer is an LVT BUFx2, about 18 ps at SS, so an offset is built
to within half a step. Hold is then repaired at SS and FF with a 10 ps
margin and scan_en free, so that the shift paths from one flop's QN to the
next flop's SI are repaired too.

After routing (run 9) the SRAM group's mean is -75.5 ps against -75 ps at
SS, with its worst pin 15.0 ps off, and -54.7 ps at FF. The merge, grant
and deficit groups are at an offset of 0, because placed timing needed no
late offset for them.

Routing and fill
----------------

Signals are routed on M2 to M7 and clocks on M5 to M7. M8 and M9 carry only
the power mesh, whose M9 straps are the block's supply pins.

Global routing does four things before its repair. Routed clock wires are
faster than the tree stage's estimate, and the register trees gain more
from that than the short SRAM branch, so an SRAM clock that is now more than
half a delay step early gets one more stage. Every input port that meets
logic directly gets a BUFx2, since the scan stitch joins scan_in straight
to the first SI. After the functional hold repair, the scan inputs get the
shift mode's budget from the mean clock arrival for a second hold repair,
because the functional SDC drops their hold. Slew is repaired once more
after hold repair, since hold buffers can load a net past its limit. The
changed nets are then routed again. After detailed routing, every free site is filled with decap
cells, largest first, and then filler cells. ASAP7's technology LEF has no
antenna rules, so the antenna check after routing reports nothing.

The ECO stage works on the routed and filled database and repairs what is
still closest to its limits: slew, setup up to 20 ps of slack at SS and hold
up to 10 ps at FF (``ECO_SETUP_MARGIN_PS`` and ``ECO_HOLD_MARGIN_PS``), on
extracted parasitics. Extraction rewrites every wire in memory and drops the
router's patches, so one session writes the SPEF and a second one reads it
into an untouched copy of the database. There the filler cells are removed,
unchanged cells are locked while the new and resized ones are legalized,
and only the nets whose pins changed, or that reach a changed cell, lose
their wires. Incremental global routing and the detailed router then route
those nets and keep the rest, and the rows are filled again. On run 9's
database the stage added 195 cells, resized 5 and routed 396 nets again in
20 minutes, and 49,067 of 49,396 nets kept their wires (run 11 record).

Sign-off and own checks
-----------------------

``make signoff`` builds every stage from a clean checkout, writes the views,
runs ``signoff run signoff/pts.toml`` in both modes, and then our own
checks. These cover what the signoff command does not measure.

.. list-table::
   :header-rows: 1

   * - make target
     - checks
     - bad input
   * - ``check-floorplan``
     - utilization, keep-outs, pin sides and order, macro orientation, scan
       chains, routing layers
     - ``check-floorplan-selftest``
   * - ``check-clocks``
     - schedule within 20 ps, insertion at most 350 ps and skew at most
       80 ps, each at SS and FF; hold-buffer area under 10%, SLVT share at
       most 25%
     - ``check-clocks-selftest``
   * - ``scan-shift``
     - a shift through all 16 chains of the final netlist, each flop in its
       listed place
     - ``scan-shift-selftest``
   * - ``four-state``, ``four-state-netlist``
     - no control output unknown after reset, on the RTL and on the final
       netlist
     - ``four-state-selftest``

The schedule's offsets are written at SS. At FF the check scales each
offset by the ratio of the clock's mean unscheduled latency at FF to that at
SS, which the SS run prints, so the SRAM group's -75 ps is judged against
about -51 ps there. The FF run fails when the SS run's figures are missing.

The scan shift run has no delays beyond a 10 ps clock-to-output on every
flop, so it shows connectivity and order, and shift timing is left to the
shift mode of the signoff command. All four clocks run from one waveform in
it, so a chain that crossed domains would still pass there; the floorplan
check catches that instead.
