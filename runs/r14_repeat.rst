Run 14: release 1.2, a build that repeats
=========================================

Run 14 built the block twice from clean checkouts at ``THREADS=8``. Build A
took a clean checkout of fe521c2 with an empty build folder and ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. Its
stages through detailed placement ran with nothing else on the machine but
the start of two testbench sessions. The checkout was brought to e445239
(the ECO plan, below) before its ECO stages began. Build B took another
clean checkout of fe521c2 and ran ``make route_global THREADS=8`` while
build A was in its clock tree and global route and two testbench builds
shared the machine (load average 4 to 12).

Why runs 12 and 13 parted
-------------------------

The installed OpenROAD carries no source, but its symbols name the pass's
parts (``dpl::OptimizeMirroring::run``, ``findNetBoxes``,
``findMirrorCandidates``, ``mirrorCandidates``), and we read their machine
code. ``findNetBoxes`` fills a hash table keyed by each net's address (the
insert calls ``_Prime_rehash_policy::_M_need_rehash``). ``run`` copies the
table into a vector and sorts it by half-perimeter with ``std::sort``,
which does not keep the order of equal keys. ``findMirrorCandidates`` walks
the nets through a ``std::set`` of ``dbNet*`` ordered by address and
collects the candidate cells, and ``mirrorCandidates`` flips them greedily
in that order, each flip changing the boxes that the next one sees. Which of
two equal moves the pass makes therefore follows where the allocator put
each net.

An experiment shows the same. From one saved legal placement, the pass
alone on one thread gave:

.. list-table::
   :header-rows: 1

   * - session
     - cells mirrored
     - database
   * - plain, as it runs in the new flow
     - 20,293
     - 4d77fc6a...
   * - without address randomization (``setarch -R``)
     - 20,293
     - 4d77fc6a...
   * - 5,000 bytes more environment
     - 20,293
     - 4d77fc6a...
   * - 50 MB string and 20,000 list items made before ``read_db``
     - 20,293
     - 4d77fc6a...
   * - ``glibc.malloc.tcache_count=0``, or ``top_pad=1000000``
     - 20,293
     - 4d77fc6a...
   * - Liberty views read before ``read_db``
     - 20,292
     - differs
   * - ``glibc.malloc.mmap_threshold=4096`` (each table page mapped apart)
     - 20,292
     - 36da8a8c...

The placement of the last row equals run 12's and that of the first row
run 13's, cell for cell (five cells of ``u_pcie_ingress`` differ in
orientation between the two). In the 1.0 stage the pass followed repair and
legalization on 8 threads, which made the repair buffers and their nets, so
their addresses followed the allocation that those threads had left. Runs
8 and 9, and 12 and 13, met the two layouts. The dependence on the earlier
steps is shown by these results and by the code's containers, not read
line by line.

The change
----------

``flow/place_detail.tcl`` now stops at the legal placement
(``6_place_legal.odb``). ``flow/place_mirror.tcl`` runs in a session of its
own at one thread, reads that database before anything else and writes
``6_place_mirror.odb``. ``flow/place_check.tcl`` reads it for the placement
checks, the supply connection and the report that followed the pass
before, and writes ``6_place_detail.odb``. No other 1.0 setting or step
changed (fe521c2). The pass's result still depends on the allocator, so a
different C library or OpenROAD build may mirror differently; on this
machine's tools it gave one database in every session above but the two
that changed where the nets are laid out.

Other steps after multi-threaded work
-------------------------------------

``flow/eco_cones.py`` chose, among nets of one structural signature, the
first in an order that included a Python set of port names, whose order
follows the string hashing of each run. Twelve hash seeds on run 13's
netlists gave one plan, but the order is now sorted (e445239).

For the OpenROAD steps we did not read every command's code. Each stage
was run again from build B's input database with the allocator changed in
the two ways that move objects made after threaded work
(``glibc.malloc.mmap_threshold=4096``, and ``glibc.malloc.arena_max=1``,
which puts every thread in one arena), and its database compared with
build B's:

.. list-table::
   :header-rows: 1

   * - stage
     - mmap_threshold=4096
     - arena_max=1
   * - global placement
     - equal
     - equal
   * - scan stitch
     - equal
     - equal
   * - detailed placement to the legal placement
     - equal
     - equal
   * - mirroring
     - differs
     - equal
   * - placement checks and report
     - equal
     - equal
   * - clock tree
     - equal
     - equal
   * - global route and repair
     - equal
     - equal
   * - fill (``10_final.odb``, from build A's route)
     - equal
     - equal
   * - extraction for the ECO stage (SPEF but its date line)
     - equal
     - equal

Detailed routing, the ECO stage's repair and route, the 1.1 patch and
repair take 23 to 25 GB each and were not run this way. Their repeat rests
on run 10 (detailed route run again from run 9's database gave its
database) and on the hash table below.

Hashes of both builds
---------------------

Both builds of run 14 gave the same database at every stage that both
built, and build A gave run 13's database at every stage of 1.0 and 1.1,
``9f5d1769...`` for 1.0 and ``30010cad...`` for 1.1. Run 12's databases
differ from ``6_place_detail.odb`` on, and they can't be rebuilt: run 12's
mirroring met the other allocator layout, which the new flow no longer
meets. The ECO plan of build A equals run 13's but for its header.

.. list-table:: sha256, first eight digits
   :header-rows: 1

   * - database
     - run 12
     - run 13
     - run 14, build A
     - run 14, build B
   * - 1_synth.v
     - 2b48e893
     - 2b48e893
     - 2b48e893
     - 2b48e893
   * - 2_floorplan.odb
     - 4f94d2b6
     - 4f94d2b6
     - 4f94d2b6
     - 4f94d2b6
   * - 3_scan_swap.odb
     - 54a7bc3f
     - 54a7bc3f
     - 54a7bc3f
     - 54a7bc3f
   * - 4_place_global.odb
     - a0fe134c
     - a0fe134c
     - a0fe134c
     - a0fe134c
   * - 5_scan_stitch.odb
     - 9c1f2238
     - 9c1f2238
     - 9c1f2238
     - 9c1f2238
   * - 6_place_legal.odb (new)
     - \-
     - \-
     - 83346fb3
     - 83346fb3
   * - 6_place_mirror.odb (new)
     - \-
     - \-
     - 4d77fc6a
     - 4d77fc6a
   * - 6_place_detail.odb
     - 65d4a990
     - 19b1f7eb
     - 19b1f7eb
     - 19b1f7eb
   * - 7_cts.odb
     - 3dcc8cbc
     - a30d6dfb
     - a30d6dfb
     - a30d6dfb
   * - 8_route_global.odb
     - 27cd420d
     - 75974cbb
     - 75974cbb
     - 75974cbb
   * - 9_route_detail.odb
     - 592bf06f
     - 34efaa18
     - 34efaa18
     - not built
   * - 10_final.odb
     - 512628ca
     - 78b4d408
     - 78b4d408
     - not built
   * - 11_eco.odb (1.0)
     - c330a9d9
     - 9f5d1769
     - 9f5d1769
     - not built
   * - 1.1 1_synth.v
     - \-
     - 03eb4260
     - 03eb4260
     - not built
   * - 1.1 10_patch.odb
     - \-
     - 111cbbe7
     - 111cbbe7
     - not built
   * - 1.1 repair/11_eco.odb
     - \-
     - 30010cad
     - 30010cad
     - not built

Build B stopped after global route, because its detailed route (23 GB)
could not run beside build A's detailed route or ECO stages (23 to 25 GB
each) in 48 GB. That the later stages repeat rests on build A against run
13, on run 10's repeat of the detailed route, and on the probes above.

The hand-off views of both releases were written again by build A. Every
view of 1.0 and 1.1 has run 13's sha256 but the SPEF, whose ``*DATE``
line carries the commit date of the checkout that wrote it (21:06:52 on
December 24 for build A, 17:16:46 for run 13's). Without that line the
SPEF files are equal.

Sign-off
--------

Build A's first ``make signoff`` (at e445239) ended in ``SIGNOFF PASS
pts: 28 passed`` with the record written and all ten own checks on 1.0,
and was stopped once the 1.1 views were written, since the testbench had
changed since. The same checkout was brought to 48e5c9e, where every stage
of 1.0 and 1.1 kept its stamp, and ran ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` again:

.. code-block:: text

   1.0:
   SIGNOFF PASS pts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   1.1 (counter_clear):
   SIGNOFF PASS pts_counter_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All ten own checks passed on both databases. The record wrote the same
figures as run 13's, so ``runs/signoff.csv`` did not change. Then, at the
same commit, ``make eco-signoff-command SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` ended in ``SIGNOFF PASS pts_counter_clear: 30
passed; not applicable: antenna, rebuilt, levels, faults``, with frozen 7
of 7, goals 5 of 5 and the record's 20 figures compared. ``make
eco-handoff HANDOFF_RUN="run 14"`` wrote the package. Its files have the
1.1 package's hashes but three: the SPEF differs in its date line, and the
two schedule logs in the line that gives their session's thread count.

Every figure of the 1.1 configuration equalled run 13's but the
testbench's. Line and branch coverage fell from 99.8% and 99.1% to 99.6%
and 98.8% on both configurations: the replay-mode branch at
``rtl/scheduler.sv`` line 292 (``else if (!ack_first)``), which run 13's
bench reached, was not reached. Mutants stayed at 100% and 100% in
control.

The event ports after rst_core_n
--------------------------------

The trial in ``reset_min`` pulses rst_core_n alone for 64 ns, its minimum
length, six times in mid-traffic, offers events from the first clk_rx
cycle after each release and through the table clear, and then pulses each
other reset alone at four clock phases. It passed on 1.0 and on the 1.1
bench. With the release in every phase, ready rose at:

.. code-block:: text

   pcie_beat_ready   clk_pcie edge 4 or 5 after rst_pcie_n or rst_core_n   (window 4 to 7)
   rxt_event_ready   clk_rx edge 4 or 5 after rst_rx_n or rst_core_n       (window 4 to 7)
   disp_pkt_ready    clk_core edge 10 after rst_core_n                      (window 10 to 11)
                     clk_core edge 4 after rst_tx_n, display FIFO with room (window 4 to 5)

The upper ends of the windows allow for a synchronizer that samples the
release one edge late, which simulation can't show. After rst_core_n the
table clear ended at clk_core edge 264 or 265. The decoder passes the
first owed ack to the table and holds it until the clear ends, and the
next owed ack waits at the head of the event FIFO with every event behind
it. With eight events waiting, rxt_event_ready fell and rose again at core
cycle 273 or 274. The far-end ack freed its space, both owed acks of hop
150 left in one coalesced ack with a count of 2, the ACK_QUANTUM write
landed, and the read of IN_FLIGHT was answered at about cycle 291.

One expectation did not hold as first written: that every event taken
during the clear takes effect after it. Events that are not owed acks and
arrive ahead of the second owed ack are decoded during the clear, as in
normal operation (the read of SEQ_NEXT in the trial is answered at about
core cycle 38). They go to the configuration registers and the ack unit,
which are out of reset by then, and they keep their order among
themselves. Only owed acks need the table, and they wait and keep their
order. We judged this not a fault, since no transfer enters logic that is
in reset and nothing is lost, so the trial checks the behaviour as the
documents now give it. Owed acks are thereby applied after events of other
kinds that were taken after them, by up to one table clear; if that order
matters to the far end, it needs an ECO of its own.

The three bad inputs failed with their own lines:

.. code-block:: text

   bench_table_early_pop      read held behind an owed ack was answered 157 core cycles after the release, before the table clear ended at 264
   bench_table_drops_owed     coalesced ack hop 168 seq 0002 count 1, but 2 owed acks up to it were expected
   bench_display_ready_early  disp_pkt_ready rose at edge 2 after rst_core_n was released alone, the window is 10 to 11

The 1.1 bench now runs counter_clear after the config trial in the config
item (``+test=config +then=counter_clear``), so its twelve items run every
1.0 trial. The earlier chained run failed because counter_clear expected
the power-on state, and a chained start released no reset. A reset of
every domain through the bench's own calls now comes between the two
trials. Our RTL runs of that bench bind a check into pcie_ingress and
config_regs: where a clear of FLIT_DROP_COUNT, READ_DROP_COUNT or
REPLAY_COUNT meets an event of the counter at one clk_core edge, the
counter must read 1 after it. In seeds 1 to 6 the flit drop met its clear
2 to 18 times and the replay 4 to 13 times. READ_DROP_COUNT can't meet it
and the check fails if it does. ``bench_clear_drops_flit`` and
``bench_clear_drops_replay`` failed with ``FLIT_DROP_COUNT reads 0 after a
clear and an event at one clk_core edge, expected 1`` and the same for
REPLAY_COUNT. The signoff command's bench may not reach inside the
design, so the check is not part of its bench, mutant, coverage or
gate-level runs, and it does not run on the netlists.

What was not done
-----------------

* Build B was not taken through detailed routing and the ECO, so the two
  builds of run 14 agree through global route only. The stand-in is build
  A against run 13, run 10's detailed-route repeat and the allocator
  probes.
* Detailed routing, the ECO stage and the 1.1 patch and repair were not
  run under the changed allocator (memory).
* Only the mirroring pass's code was read. The other OpenROAD steps were
  judged by experiment, which shows that they repeated under these
  perturbations, not that no input could move them.
* The mirroring pass still depends on the allocator. Another C library or
  OpenROAD build may mirror other cells, and the flow would then give
  another, equally legal database.
* The SPEF's date line follows the commit of the checkout that writes it,
  so the manifest's SPEF hash repeats only from the same commit or with
  ``VIEWS_DATE`` set.
* The upper ends of the ready windows come from reading the RTL; no bad
  input shows a ready that rises late, and the checks that ready falls with
  eight events waiting and returns within 60 cycles of the clear were not
  seen failing.
* The clear-edge check does not run under the signoff command or on the
  netlists (above). FLIT_DROP_COUNT met its clear only 2 or 3 times at
  seed 1.
