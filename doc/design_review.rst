Design review
=============

The plan was reviewed before design work began by working concrete cases
through it. R1 to R14 come from that review and S1 to S5 from a second review
of the plan, which looked at resets and the event path. Every R and S case
failed on the plan as first written, and the fix is part of this design as
given in :doc:`spec` and :doc:`interface`. P1 is the case that the spare
cell plan of release 1.3 answers, and P2 the one that the metal-only fix of
release 1.4 answers. No requirement was eased.

Testbench runs are named by their +test argument. In the bench of the
counter-clear ECO the config item also runs counter_clear after the config
trial, with a reset of every domain between them (``+test=config
+then=counter_clear``). The status column gives the final status of each
finding and the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - R1
     - rst_pcie_n falls between clk_pcie edges at full rate. pcie_beat_ready
       is still 1 at the next edge, and the adapter counts a beat that the
       clearing FIFO loses.
     - serious
     - Each port synchronizes its resets into its own clock, and its ready
       register falls before the logic behind it clears.
     - reset_each and reset_min, with the assertion that no transfer is
       taken while the logic behind the port is in reset; reset_min also
       runs the overlapping-reset trials, and the table-clear trials, in
       which rst_core_n falls alone in mid-traffic and events are offered
       through the deferred-ack table clear
     - closed: reset_each and reset_min pass in run 12, with the overlap
       trials in run 13, and with the table-clear trials in run 14
   * - R2
     - With both pointers at 6 (Gray 0101), rst_pcie_n alone clears the
       write pointer to 0000. Two bits change at once, and the core can read
       a stale entry or see eleven entries in an 8-entry FIFO.
     - serious
     - An asynchronous FIFO is reset as a whole, both pointers and both
       synchronizers, from the combined reset of its two domains.
     - reset_fifo
     - closed: reset_fifo passes in run 12, now with clocks stopped while a
       reset is low
   * - R3
     - At BANK_COUNT 5 there are 160 slots for a 128-entry replay table.
       With acks held back, a queue is granted with 128 flits in flight and
       a live replay entry is overwritten.
     - serious
     - A PCIe queue is eligible only while flits in flight plus grants in
       the pipeline are fewer than 128.
     - inflight, the in-flight assertion, and a simulation at BANK_COUNT 5
       outside the sign-off bench
     - closed: inflight passes in run 12 at BANK_COUNT 5; tb-bank3 was not
       run again for the release
   * - R4
     - An owed ack for hop 5 and a sweep step on record 5 overlap in the
       table pipeline. The sweep reads the old record and its clear
       overwrites the new ack, or the same ack is sent twice.
     - serious
     - The sweep is an operation of the same read-merge-write pipeline,
       and the forwarding compare covers any two operations on one record.
     - owed, and the deferred-ack pipeline model
     - closed: owed passes in run 12; the pipeline model passed before and
       was not run again
   * - R5
     - A configuration read has no requester to carry its response. Once
       the response store is full the decoder stalls, far-end acks wait
       behind it and ingress stops for good.
     - serious
     - Responses go through the ack requester from their own register, and
       the decoder never waits on a read (see S5).
     - config
     - closed: config passes in run 12
   * - R6
     - Flits 40 (queue 3), 41 (queue 7) and 42 (queue 3) are sent and 40 is
       lost. They have left their queues, so nothing requests the replay,
       and relinking them would let round robin send 41 first.
     - serious
     - During a replay the PCIe queues are masked and their share goes to
       a replay stream in sequence order. The ack requester keeps its share,
       the round-robin state holds, and entries are read ahead of the grant.
     - replay (also with replays that start on an idle link in each core
       cycle of a clk_tx period), the link model, and the 12-cycle assertion
     - closed: replay passes in run 12; the link model passed before and was
       not run again
   * - R7
     - A display that is idle for 0.5 ms collects about 39,000 credits and
       then holds the link for 125 us, long enough for the far end's replay
       timers to expire.
     - serious
     - Credits are capped at 16, and a decision that finds credits but no
       display packet drops them.
     - calendar
     - closed: calendar passes in run 12
   * - R8
     - A clk_core period rounded to 1.0667 ns makes three core periods
       0.1 ps longer than a tx period, so a tx-to-core path is timed against
       0.1 ps.
     - serious
     - The SDC writes the clk_core period as exactly 3.2/3 ns.
     - sign-off timing of the clk_tx and clk_core paths, with no
       common-period warning in the logs
     - closed: sign-off times every clk_tx and clk_core path with no
       exception, setup +24.6 ps at SS (run 12)
   * - R9
     - At BANK_COUNT 3 the core is about 205.5 um wide, and the row of four
       columns plus the deferred-ack column is 220.5 um.
     - serious
     - At three banks the deferred-ack pair and the replay macro take the
       columns' empty positions, and the row is checked against the outline
       after the first synthesis.
     - CI floorplan check at the bank count in use
     - closed: the floorplan check passes at BANK_COUNT 5 (run 12 and CI); at
       4 the floorplan stops on it (run 1)
   * - R10
     - A late offset of 90 ps on an LVT tree of about 300 ps gives 390 ps,
       over the 350 ps insertion cap before the 20 ps tolerance.
     - serious
     - A late offset is at most 350 ps less 20 ps less the latest
       unscheduled latency of its clock. The rest of the skew comes from
       early groups near the root.
     - sign-off timing and the project's insertion and schedule scripts at
       SS and FF
     - closed: no late offset was needed, latest clk_core sink 280.4 ps at SS
       and 193.5 ps at FF (run 12)
   * - R11
     - Grant and deficit registers with one late offset gain nothing on the
       deficit-to-grant path, which can't close on balanced clocks.
     - serious
     - Only the grant register is late. The deficit registers are at zero
       or early, and the grant-to-deficit path is checked with it.
     - sign-off timing of both paths and the schedule script
     - closed: grant and deficit groups both at 0, and the schedule check
       rejects a late deficit offset; grant +35.6 ps and deficit +366.3 ps at
       SS (run 12)
   * - R12
     - An SRAM offset of 60 ps at SS shrinks to about 34 ps at FF, where the
       macros' 50 ps hold does not shrink. Slack is about -3 ps at the 20 ps
       tolerance.
     - minor
     - The SRAM offset is about 75 ps at SS, so its FF value covers the
       hold.
     - FF hold at the SRAM inputs in sign-off, and the hold-buffer area
       script
     - closed: hold into the SRAMs at FF +11.1 ps, SRAM group -54.8 ps at FF,
       hold buffers 3.07% of logic cell area (run 12)
   * - R13
     - A replay reads beat 7 about 42 core cycles after beat 0. An ack at
       +10 frees the slot, ingress refills it, and the replay sends beats of
       the new flit.
     - minor
     - A slot returns to the free list only after its ack has arrived and
       no read of it is under way.
     - replay with an ack mid-replay, and the assertion that a slot being
       read is never free
     - closed: replay passes in run 12, with the RTL assertion
   * - R14
     - At BANK_COUNT 5 a column holds five macros, but two rows hold only
       four.
     - minor
     - Each column has ceil(BANK_COUNT/2) rows.
     - CI floorplan check, and the floorplan script at the bank count in use
     - closed: the floorplan check passes at BANK_COUNT 5 with three rows
       (run 12 and CI)
   * - S1
     - rst_core_n alone drops pcie_beat_ready 300 ps before a clk_pcie
       edge, and the ready falls asynchronously into an adapter that is
       still running.
     - serious
     - Both reset edges are synchronized into each port's clock, ready
       falls from a register, and the logic clears only after ready is low.
       The minimum reset length includes these steps.
     - reset_each and reset_min, with the ready assertion and the window
       in which each ready must rise after a reset released alone, which
       the bench self-test breaks with a ready that rises early and with
       one that rises late
     - closed: reset_each and reset_min pass in run 12, with the overlap
       trials in run 13, and with the ready windows in run 14
   * - S2
     - When one side of a FIFO is reset, its pointer bits can clear in
       different cycles as seen by the other side, so the running core reads
       a stale event.
     - serious
     - The running side synchronizes the reset assertion too, blocks reads
       and writes, clears both pointers and synchronizers, and unblocks only
       after both sides are released.
     - reset_fifo
     - closed: reset_fifo passes in run 12
   * - S3
     - After rst_core_n alone, our sequence numbers no longer match the far
       end, and an old ack still on the link frees flits that were never
       accepted.
     - serious
     - The link starts disabled after rst_core_n, and far-end acks are
       ignored until the far end writes SEQ_NEXT and sets
       CTRL.link_enable.
     - reset_each (link restart)
     - closed: reset_each passes in run 12 (link restart)
   * - S4
     - rst_tx_n alone does not stop the core from granting and sending.
     - serious
     - rst_tx_n is synchronized into clk_core, stops grants and holds
       disp_pkt_ready at 0. The rest of a cut packet is dropped, and the PHY
       restarts at a packet boundary with phy_tx_first.
     - reset_each
     - closed: reset_each passes in run 12
   * - S5
     - A configuration read that waits for response room blocks the
       far-end acks behind it in the event FIFO.
     - serious
     - Read responses have their own register. One read is outstanding,
       and a further read is consumed and discarded (READ_DROP_COUNT), so
       the event FIFO always advances.
     - config
     - closed: config passes in run 12
   * - P1
     - A one-gate fix found after tape-out, such as the QUEUE_QUANTUM floor
       (a zero test of four bits and a select per entry), needs new cells.
       Release 1.2 has no free cell, so every base-layer mask would be made
       again.
     - moderate
     - 64 clusters of 13 spare cells (a flop and twelve gates) and two tie
       cells each, placed on free sites by unit and beside the registers
       that a fix is likeliest to touch, inputs tied low, outputs open, the
       spare flops clocked (Spare cells in :doc:`spec`).
     - scripts/check_spares.tcl on the routed database, and the signoff
       command on signoff/pts_spares.toml with its [frozen] table and goals
     - closed: SIGNOFF PASS on pts_spares in run 15, check_spares passes
   * - P2
     - After rst_core_n, an owed ack is offered at the first clk_rx edge at
       which releases 1.2 and 1.3 raise rxt_event_ready (edge 4 to 7), while
       the deferred-ack table clear still runs until clk_core edge 264 or
       265. The port takes it, although the logic behind the port is still
       clearing, and it can be applied after an event taken later.
     - moderate
     - The event FIFO's read side waits for the end of the clear, so ready
       rises only after it (Metal-only fix of release 1.4 in :doc:`spec`),
       made with three spare cells in the metal layers.
     - the 1.4 bench's ready window after rst_core_n in reset_each,
       reset_min and the overlapping-reset trials, with an owed ack offered
       at the first edge at which ready is high; it fails on the 1.3 RTL and
       on a bad input whose ready rises one clk_rx edge early
       (tb-selftest-event)
     - closed: SIGNOFF PASS on pts_event_ready in run 17, with the 1.4
       bench, and tb-selftest-event passes in CI

The workload, random and banks runs cover no single finding. They check
throughput, ordering and bank conflicts across the whole block.
