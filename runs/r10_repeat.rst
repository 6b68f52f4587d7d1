Run 10: where runs 8 and 9 parted, and a second detailed route of run 9
=======================================================================

Runs 8 and 9 built commits 0b5d0a7 and d08c10d from clean checkouts at
``THREADS=8``. Nothing that the flow reads changed between the two commits,
and every stage hash under ``build/pts/stamps`` was equal. Their detailed
routes still ended 112 um of wire apart. Run 10 looked for the first
database that differed and then repeated the later stages of run 9 from its
own databases, at 8 threads, in separate build folders.

First difference
----------------

The databases of both runs were still on disk. Every file up to
``5_scan_stitch.odb`` has the same checksum in both, and
``6_place_detail.odb`` is the first that differs. The two stage logs differ
in one line:

.. code-block:: text

   run 8:  [INFO DPL-0020] Mirrored 20293 instances
   run 9:  [INFO DPL-0020] Mirrored 20292 instances

We wrote the database just before ``optimize_mirroring`` and ran the command
alone on it, 20 times:

.. list-table::
   :header-rows: 1

   * - threads
     - machine
     - runs
     - cells mirrored
     - databases
   * - 8
     - idle
     - 4
     - 20,292
     - one checksum
   * - 8
     - 8-thread detailed route beside it
     - 6
     - 20,293
     - one checksum
   * - 2
     - idle
     - 3
     - 20,293
     - one checksum
   * - 1
     - idle and loaded
     - 6
     - 20,292
     - one checksum

The pass therefore depends on how its threads are scheduled, and run 8 ran
beside other work. That one cell, once mirrored, moved every later stage.
``flow/place_detail.tcl`` now runs ``optimize_mirroring`` on one thread
(9ae43ce), which gave the same database every time and costs a few seconds.

Later stages
------------

From run 9's own databases, each stage was run again in a new folder with
the same scripts and settings:

.. list-table::
   :header-rows: 1

   * - stage run again
     - from
     - result
   * - clock tree
     - ``6_place_detail.odb``
     - ``7_cts.odb`` equal to run 9's (md5 01fe3ff9...)
   * - global route and repair
     - that ``7_cts.odb``
     - ``8_route_global.odb`` equal to run 9's (md5 a0ba112d...)
   * - detailed route
     - run 9's ``8_route_global.odb``
     - ``9_route_detail.odb`` equal to run 9's (md5 b9087317...)

The detailed route ran on a machine that also held other runs, and took
47 minutes (23.4 GB). Both detailed routes give the same figures:

.. code-block:: text

   DEF sha256           af461cbbe7b4a70eb9890b2a9a2bcef073fd0b1096a2e53d80cac9aaab7a30e2  (both)
   Total wire length    404206 um                                                        (both)
   Total number of vias 527959                                                           (both)
   Number of violations 0, no marker in 9_route_detail_drc.rpt                          (both)

The router is therefore repeatable at a fixed thread count, and the spread
of runs 8 and 9 came from the mirroring pass alone. Nothing in the flow
reads the thread count from the machine: every OpenROAD stage takes
``-threads $(THREADS)`` and ``set_thread_count``, and ``THREADS`` defaults
to 8 in the Makefile.

Not checked here: the fill and ECO stages were not run twice, and a detailed
route at another thread count is not expected to give the same wires.
