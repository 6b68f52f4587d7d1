Run 7: post-route fixes in global routing
=========================================

Run 7 set out to fix the misses of run 6 on the routed database by a
scripted ECO stage, and ended with the same fixes in the global-route stage
and a second detailed routing.

ECO on the routed database
--------------------------

The ECO stage read ``9_route_detail.odb``, extracted parasitics with the
kit's RC rules and, at SS and FF, buffered the input ports that meet logic
directly, repaired slew, setup and hold, and repaired the scan inputs' hold
against the shift budget. It added 393 cells, locked every other cell
during legalization and destroyed the wires of the 771 nets on changed cells
and of the router marker's net. Both attempts then failed in detailed
routing:

.. code-block:: text

   Error: net6348 3 pin not visited #guides = 46
   Error: checkConnectivity break, net _00006_
   ... 4909 nets
   make: *** [Makefile:241: build/pts/9_eco.odb] Error 1

The first attempt used incremental global routing in the ECO session, the
second a full global route after the edits. Both left guides that miss the
pins of thousands of nets, far more than were touched. The cause was not
found in the time we gave it, so the stage was removed and its work moved
into global routing, at the cost of a second detailed routing.

Fixes in global routing
-----------------------

The global-route stage now does the same work on routed-estimate
parasitics before its repair:

* An SRAM clock pin more than half a delay step early gets one more stage
  in front of its own buffer. 13 of the 23 macros took one, being 8.1 to
  14.6 ps early against a target of 223.3 ps.
* Input ports that meet logic directly get a BUFx2 (scan_en and scan_in 3,
  4, 6, 8 and 9).
* After the functional hold repair, the scan inputs' hold exceptions are
  lifted and each gets the shift mode's budget from the mean arrival of its
  chain's clock, for a second hold repair.
* Slew is repaired again after hold repair, since hold buffers can load a
  net past its limit.

insert_buffer crashed at first with SIGFPE in ``dpl::Opendp::pointOffMacro``,
because the legalizer had not run in the session. The stage now legalizes
once (nothing moves) before it inserts buffers.

.. code-block:: text

   before repair:  worst slack max -24.21   worst slack min -8.03
   RSZ-0094 Found 4 endpoints with setup violations.
   RSZ-0046 Found 379 endpoints with hold violations.
   after repair:   worst slack max 0.91     worst slack min 9.93
   Total          6538680        704908           10.78%             0 /  0 /  0

Detailed routing took 59 minutes (24.5 GB) and left the same single marker
as run 6, at the abutting west macros.

Slew ECO
--------

Sign-off on ``10_final.odb`` still found two slew pins on one net: an INVx1
in column 3's channel drives ``rd_data[192]`` 91 um west to the framer,
25.5 fF, 336 ps at SS against 320. Global routing saw it under its 20%
margin. The ECO stage (``flow/eco.tcl`` and ``flow/eco_apply.tcl``) finds
slew drivers on extracted parasitics and swaps each to its SLVT twin, which
has the same footprint and pins:

.. code-block:: text

   u_queue_buffer.gen_column[3].u_column.g_62: INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL for u_framer.g_615/A2
   1 drivers swapped

The first version wrote the database after extraction, and the GDS stream
then failed on ten ``Joining path ... short-edged`` warnings on M2: the
extractor drops the router's patches. The swap is now made in a second
session on a database that no extraction has touched.

Sign-off
--------

``signoff run signoff/pts.toml -j 8 --record`` on ``11_eco.odb`` took 15
minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 1 ... inst:u_replay.u_table.u_macro and u_deferred_ack.u_table_lo.rdata[0] at 12.710 129.624 um
   SIGNOFF FAIL pts (not signed off): 27 passed; failed: routing

The marker is listed in ``signoff/pending``. ``make signoff-own`` on the
same database passed all ten of the project's checks and bad-input checks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - setup slack, func, SS / TT / FF (ps)
     - +12.1 / +238.3 / +282.7
     - +3.6 / +245.7 / +290.8
   * - hold slack, func, SS / TT / FF (ps)
     - +25.4 / +11.7 / +2.1
     - +26.1 / +12.3 / +1.6
   * - hold slack, shift, worst (ps)
     - -48.7 (2 endpoints)
     - +1.6
   * - slew pins over the limit
     - 2
     - 0
   * - ports with no buffer
     - 5
     - 0
   * - SRAM group, mean / worst pin off (ps)
     - -88.3 / 21.2
     - -77.3 / 17.2
   * - latest insertion at SS, clk_core (ps)
     - 301.9
     - 303.5
   * - hold buffers, share of logic cell area
     - not measured apart from fill
     - 2.84%
   * - router markers
     - 1
     - 1
   * - static IR drop at SS
     - 1.59%
     - 1.59%

The worst setup path moved into the replay macro's address pins (+3.6 ps),
since its clock took one more delay stage. Every SRAM figure rests on the
typical-only fakeram views and is an estimate. The router marker and the
abutting west macros are not fixed.
