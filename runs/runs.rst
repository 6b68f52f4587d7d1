Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the
setup uncertainty of the functional SDC. Hold, overflow and DRC count are
empty until the flow reaches clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - BANK_COUNT
     - stage reached
     - clk_core WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - ccfca0b
     - 3, 4, 5
     - synthesis; floorplan stops at 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5,128 at 4
     - r01_bank_count.rst
   * - 2
     - 25650d0
     - 5
     - detailed placement
     - -79.1
     - -984.9
     - \-
     - \-
     - \-
     - 6,614
     - r02_place_trial.rst
   * - 3
     - 3c3764b
     - 5
     - detailed placement
     - +65.7
     - 0
     - \-
     - \-
     - \-
     - 6,856
     - r03_place_met.rst
   * - 4
     - 3c3764b + clock stage
     - 5
     - clock tree and global route
     - -31.1 after global route
     - -183.5
     - -8.9 at FF
     - 0
     - \-
     - 7,283
     - r04_clock_tree.rst
   * - 5
     - 640d1b0
     - 5
     - clock tree and global route, through the stage chain
     - +1.1 after global route
     - 0
     - +9.9, SS and FF
     - 0
     - \-
     - 7,194 after the tree
     - r05_clock_met.rst
   * - 6
     - d41a324
     - 5
     - detailed route, fill, GDS, whole sign-off run
     - +12.1 extracted
     - 0
     - -48.7 in shift (2 endpoints), func +2.1 at FF
     - 0
     - 1 router marker; deck clean
     - 7,024
     - r06_first_signoff.rst
   * - 7
     - 41401ba
     - 5
     - second detailed route, slew ECO, whole sign-off run
     - +3.6 extracted
     - 0
     - +1.6 at FF, both modes
     - 0
     - 1 router marker; deck clean
     - 7,026
     - r07_route_fixes.rst
   * - 8
     - 0b5d0a7
     - 5
     - make signoff on a clean checkout
     - +14.7 extracted
     - 0
     - +3.1 at FF, both modes
     - 0
     - none; deck clean
     - 7,027
     - r08_clean_signoff.rst
   * - 9
     - d08c10d
     - 5
     - make signoff on a clean checkout, SIGNOFF PASS
     - +14.7 extracted
     - 0
     - +3.2 at FF, both modes
     - 0
     - none; deck clean
     - 7,027
     - r08_clean_signoff.rst
   * - 10
     - 4f29260
     - 5
     - clock tree, global and detailed route of run 9 repeated from its databases
     - equal to run 9
     - 0
     - equal to run 9
     - 0
     - none; databases and DEF equal to run 9's
     - 7,027
     - r10_repeat.rst
   * - 11
     - b044aa2
     - 5
     - ECO stage with cell insertion on run 9's database
     - +24.6 extracted, from +14.7
     - 0
     - +10.0 at FF, from +3.2
     - 0
     - none after the ECO's routing
     - 7,027 + 14
     - r11_eco.rst
   * - 12
     - 8916029
     - 5
     - release 1.0: make signoff on a clean checkout, --release, make handoff, SIGNOFF PASS
     - +24.6 extracted
     - 0
     - +10.0 at FF, both modes
     - 0
     - none; deck clean
     - 7,041.8
     - r12_release.rst
   * - 13
     - 02b91bd, then 5e989a8 and c25f62a
     - 5
     - release 1.1: 1.0 rebuilt from a clean checkout (mirroring differs from run 12), the counter-clear ECO on it, SIGNOFF PASS for both, --release for 1.1, make eco-handoff
     - +24.1 (1.0), +22.7 (1.1) extracted
     - 0
     - +9.9 (1.0), +10.0 (1.1) at FF
     - 0
     - none; deck clean
     - 7,040.4 (1.0), 7,047.5 (1.1)
     - r13_counter_clear.rst
   * - 14
     - fe521c2 and e445239, then 48e5c9e
     - 5
     - release 1.2: mirroring in a session of its own; two clean builds agree, run 13's 1.0 and 1.1 databases rebuilt, SIGNOFF PASS for both with the new bench, --release for 1.1, make eco-handoff
     - +24.1 (1.0), +22.7 (1.1) extracted
     - 0
     - +9.9 (1.0), +10.0 (1.1) at FF
     - 0
     - none; deck clean
     - 7,040.4 (1.0), 7,047.5 (1.1)
     - r14_repeat.rst
   * - 15
     - 79ffc07, then 0f96db4, with run 14's 1.0 and 1.1 stages
     - 5
     - release 1.3: 832 spare cells and 128 ties on the 1.2 database, no cell moved; the stage twice gives one database; SIGNOFF PASS for 1.0, 1.1 and the spares, --release for the spares, make spares-handoff
     - +23.3 (1.3) extracted
     - 0
     - +6.3 (1.3) at FF
     - 0 for the 186 rerouted nets
     - none; deck clean
     - 7,160.4 (1.3)
     - r15_spares.rst
   * - 16
     - 396bfc7
     - 5
     - a clean make signoff stopped for memory in the 1.0 ECO stage's detailed route; 1.0 databases through 10_final equal run 14's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r16_stopped.rst
   * - 17
     - 39292bc, then c0679dc
     - 5
     - release 1.4: three spares of 1.3 and seven nets rerouted on M1 to M4, every other net held; all four releases built and signed off by one clean make signoff, --release for 1.4, make event-handoff
     - +23.2 (1.4) extracted
     - 0
     - +6.3 (1.4) at FF
     - 0 for the 7 rerouted nets
     - none; deck clean
     - 7,160.4 (1.4)
     - r17_event_ready.rst
   * - 18
     - 0b48bf8, then 280f077 and 6f9076c
     - 5
     - release 1.5: two spares and a tie of 1.4 and ten nets rerouted on M1 to M4, every other net held; 1.0 to 1.4 built again from a clean checkout, 1.0, 1.1, 1.3 and 1.5 signed off with --record, 1.4 signed off again, --release for 1.5, make flush-handoff
     - +23.2 (1.5) extracted
     - 0
     - +6.3 (1.5) at FF
     - 0 for the 10 rerouted nets
     - none; deck clean
     - 7,160.4 (1.5)
     - r18_flush_replay.rst
