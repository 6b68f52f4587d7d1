Run 11: an ECO stage that adds cells on the routed database
============================================================

Until now the ECO stage could only swap a driver for its SLVT twin. Run 7
had tried to insert and resize cells on the routed database, and both of its
attempts failed in detailed routing on about 4,900 nets, far more than were
touched:

.. code-block:: text

   Error: net6348 3 pin not visited #guides = 46
   Error: checkConnectivity break, net _00006_

Cause
-----

Run 7's ECO extracted parasitics in the same session that it then edited
and routed. We wrote run 9's ``10_final.odb`` as DEF before and after
``extract_parasitics`` in one session:

.. code-block:: text

   before extraction   68,256,948 bytes   78,038 RECT patches on 29,534 nets
   after extraction    40,531,867 bytes   0 patches, every one of 49,321 routed nets rewritten

The extractor rebuilds each net's wire as a chain of RC segments in memory
and drops the router's patches. The detailed router then reads nets whose
wires no longer reach their pins. That is the ``pin not visited`` and
``checkConnectivity break`` of run 7, on every net that had a patch. The
guides were not the cause. 49,321 of 49,396 nets in ``10_final.odb`` still
have their global-route guides, and the filler cells were not in place in
run 7, which started from ``9_route_detail.odb``.

Fix
---

``flow/eco_extract.tcl`` extracts in a session of its own and writes only the
SPEF (with the kit's via resistances, so it equals the signoff command's
extraction). ``flow/eco.tcl`` then works on an untouched copy:

#. read the SPEF at SS and FF, and report slack before;
#. remove the filler cells, so that new cells find sites;
#. ``global_route -start_incremental``;
#. repair slew, then setup to 20 ps at SS, then hold to 10 ps at FF with
   ``scan_en`` free and the scan inputs on the shift budget;
#. lock every cell whose master did not change, legalize, unlock;
#. destroy the wires of each net whose pin list changed or that reaches a
   new, resized or moved cell;
#. ``global_route -end_incremental`` and ``detailed_route``, which keeps the
   wires that it finds;
#. fill, supply and open-net checks, write ``11_eco.odb``, and extract again
   for the slack after.

Result on run 9's database
--------------------------

The stage ran at 8 threads on run 9's ``10_final.odb``. A file edit during
the run broke the script after it had written the database, so the slack
after was read in a separate session with the same extraction and libraries.

.. code-block:: text

   func, before   setup SS    14.7 ps (4 endpoints under 20)   hold FF    3.2 ps (182 endpoints under 10)
   [INFO RSZ-0038] Inserted 6 buffers in 9 nets.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0032] Inserted 185 hold buffers.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   195 cells added, 5 resized, 0 removed
   396 nets routed again
   [INFO GRT-0009] rerouting 376 nets.
   [INFO DRT-0199]   Number of violations = 0.
   func, after    setup SS    24.6 ps (0 endpoints under 20)   hold FF   10.0 ps (1 endpoints under 10)

Legalization moved only the 200 new and resized cells (120.5 um in all, at
most 12.5 um). Detailed routing took 15.7 minutes at 24.3 GB, and the stage
20 minutes in all. Against ``9_route_detail.odb``, 49,067 of the 49,396
existing nets kept exactly the same wires. 199 of the touched nets were
rewired, and the router also moved 130 neighbouring nets while it cleared
the spacing around the new wires. Wire grew from 404,206 to 404,342 um and
vias from 527,959 to 529,068.

Worst path of each class, func mode, extracted parasitics
(``scripts/report_path_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - before, ps
     - after, ps
   * - setup at SS, into the SRAMs (ack unit to the replay macro's address)
     - +14.7
     - +24.6
   * - setup at SS, grant
     - +35.7
     - +35.6
   * - setup at SS, into the merge stage
     - +338.9
     - +338.7
   * - setup at SS, deficit counters
     - +366.4
     - +366.3
   * - setup at SS, from the SRAMs
     - +438.9
     - +438.9
   * - hold at FF, into the SRAMs
     - +6.1
     - +11.1
   * - hold at FF, grant
     - +8.2
     - +11.5
   * - hold at FF, deficit counters
     - +8.1
     - +10.1
   * - hold at FF, worst
     - +3.2
     - +10.0
   * - hold at SS, worst
     - +25.6
     - +27.8

Not checked in this run: the signoff command did not judge this database.
The release run repeats the stage from a clean checkout and judges it.
