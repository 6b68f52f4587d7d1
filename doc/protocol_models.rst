Protocol models
===============

Two protocols of pts are model-checked in Murphi before their RTL settles.
The link model covers a flit from its grant to the release of its slot, over
a link that loses flits and acks. The deferred-ack model runs the
read-merge-write pipeline of the deferred-ack table one clk_core cycle at a
time. Both live in protocol/ and are checked with Rumur, which translates a
model into a C verifier that we compile with ``-O2 -mcx16`` and run on four
threads.

Running them
------------

``make -C protocol`` (or ``make model`` from the top) runs every model and
every expected-fail variant, one after the other, and stops at the first
failure. Rumur comes from the Debian package rumur. Generated models,
verifiers and logs go to build/model/, and each counterexample trace is in
build/model/NAME.log. A run that cannot be built, that passes its five-minute
limit, or whose log has no summary is a failure. ``make -C protocol
selftest`` shows that the runner fails on each of those bad inputs, and on a
variant that finds nothing or fails for another reason than the one expected.

The link model
--------------

protocol/link.m holds these actors:

* the ingress, which takes a slot from the head of the free list and queues
  a flit on one of the tunnel queues;
* the scheduler, which grants the head flit of a queue while
  CTRL.link_enable is 1, no replay runs and fewer than MAX_IN_FLIGHT flits
  are in flight, gives it the next sequence number, records it in the
  replay table and starts its transmit read;
* the transmit read, which takes READ_STEPS steps, during which the slot is
  being read;
* the forward link, a FIFO that can drop any flit;
* the far end, a go-back-N receiver that accepts only the sequence number
  it expects, acknowledges it, and answers any other flit by repeating the
  ack of the last one it accepted;
* the backward link, a FIFO that can drop any ack;
* the ack unit, which applies a cumulative ack to the flits in flight from
  the oldest through the acked one, ignores an ack outside that window or
  while the link is disabled, and frees each slot unless a read of it is
  under way, in which case the read frees it when it ends;
* the replay timeout, which may fire at any time while flits are in flight
  and starts a go-back-N replay of every flit in flight in sequence order;
* rst_core_n alone, at most once per run, and the far end restart that
  follows it.

Every flit carries an identity, its queue and its rank among the flits of
that queue not yet delivered. A slot that is refilled while it is being
read sends a torn flit.

.. list-table:: Sizes
   :header-rows: 1

   * - parameter
     - model
     - RTL
   * - tunnel queues
     - 2
     - 16
   * - flit slots
     - 3
     - 96 to 160
   * - sequence numbers
     - modulo 4
     - modulo 4096
   * - flits in flight (MAX_IN_FLIGHT)
     - 2, and 3 in the run without reset
     - 128
   * - flits and acks on the link, each way
     - 2
     - set by the link latency
   * - transmit read
     - 2 steps
     - 8 beats

The checks are:

* ownership: every slot is either on the free list or owned by exactly one
  queue, the replay table or a read that will free it, never on the free
  list twice, and never freed while it is being read (R13);
* data: the far end delivers a flit only once, with its own data, and skips
  none, except flits that rst_core_n threw away;
* order: each queue is delivered in order. The replay resends in sequence
  order from the replay table (R6), and the model shows that this order,
  with a far end that accepts only the next sequence number, loses and
  repeats nothing. No variant with another replay order was run;
* progress: from every reachable state the link can still drain, with every
  queue empty and nothing in flight, and no state is stuck (Rumur
  ``liveness`` and stuttering deadlock detection).

The deferred-ack model
----------------------

protocol/deferred_ack.m has the table of owed-ack records, the M and W
pipeline registers, the event input, the sweep timer and pointer, the
EV/SW arbiter and the coalesced-ack FIFO with its reservation count. Each
rule firing is one clk_core cycle. In it the testbench side chooses whether
an owed ack arrives and on which hop, and whether the scheduler pops the
FIFO. The start states cover SWEEP_INTERVAL 1 and 2.

The pipeline follows the specification and adds no stall or bypass of its
own:

* R reads the record, M merges, W writes it back, and the single SRAM port
  serves exactly one of R and W in a cycle;
* a new operation enters R only in a cycle with W empty, so at most two
  operations are in flight and the port pattern is R R W W;
* in M, if the operation in W has the same hop, its merged value replaces
  the SRAM read data (the forwarding compare);
* EV sets owed, takes the event seq and adds one to the count, saturating;
* SW of the record at the sweep pointer emits {hop, count, seq} and clears
  the record if it is owed, and otherwise writes it back unchanged;
* SW enters only when the FIFO has room for it after the acks already
  reserved;
* when EV and SW both wait, the one that did not enter last goes first.

.. list-table:: Sizes
   :header-rows: 1

   * - parameter
     - model
     - RTL
   * - hops (records)
     - 2
     - 256
   * - owed-ack seq
     - modulo 4
     - 16 bits
   * - count
     - saturating at 3
     - saturating at 0xFFFF
   * - coalesced-ack FIFO
     - 2
     - 8 (CACK_DEPTH)
   * - SWEEP_INTERVAL
     - 1 and 2
     - 1 to 65535

The checks are:

* every owed ack is covered by exactly one coalesced ack, which carries the
  count of owed acks taken for that hop since its previous sweep and the seq
  of the last of them (checked when the sweep merges, against the owed acks
  that entered R before it);
* the record of a hop that is not in the pipeline holds exactly the owed
  acks taken and not yet swept;
* the coalesced acks of a hop leave the FIFO in order, each starting where
  the previous one ended (while the count is below saturation);
* the FIFO never overflows;
* from every reachable state the pipeline, the table and the FIFO can drain.

Results
-------

These figures come from one ``make -C protocol`` run on the project machine
with Rumur 2025.02.02 and four threads. The expected-fail variants run on one
thread so that each search is breadth first and its counterexample is a
shortest one. Steps count the start state.

.. list-table::
   :header-rows: 1

   * - run
     - what differs from the model
     - states
     - time
     - result
   * - link
     - nothing, MAX_IN_FLIGHT 2 with one rst_core_n
     - 10,981,848
     - 124 s
     - no error
   * - link_window3
     - MAX_IN_FLIGHT 3, no reset
     - 3,275,934
     - 39 s
     - no error
   * - deferred_ack
     - nothing
     - 6,872,741
     - 117 s
     - no error
   * - link_no_restart
     - link enabled and acks taken right after rst_core_n
     - 53,720
     - 1 s
     - counterexample in 17 steps, as expected
   * - link_restart_before_drain
     - far end restarts with flits still on the link
     - 158,159
     - 2 s
     - counterexample in 21 steps, as expected
   * - link_release_during_read
     - ack frees a slot at once
     - 3,272
     - under 1 s
     - counterexample in 11 steps, as expected
   * - deferred_ack_no_forward
     - no forwarding compare
     - 50
     - under 1 s
     - counterexample in 5 steps, as expected
   * - deferred_ack_events_only
     - compare only between two events
     - 50
     - under 1 s
     - counterexample in 5 steps, as expected

The whole target takes about five minutes.

Counterexamples
---------------

Each counterexample below is the shortest that Rumur found. The testbench
run named with it must replay that sequence against the RTL.

**Slot freed during a replay read (R13), link_release_during_read.** The link
is enabled at SEQ_NEXT 0. Flit A is queued on queue 0 in slot 0, granted as
seq 0 and sent. The far end accepts it and returns ack 0. The timeout fires
before the ack arrives, and the replay starts reading slot 0. Ack 0 arrives
during that read and puts slot 0 on the free list. From there the ingress can
refill slot 0, and the replay sends the new flit's beats under seq 0. The
rule that a slot is freed only after its read ends removes the fault.
Bench: +test=replay, with a far-end ack landing between beat 0 and beat 7 of
a replay read, and the RTL assertion that a slot being read is never on the
free list.

**Restart without the rule, link_no_restart.** In this variant rst_core_n
leaves the link enabled and acks live, and numbering restarts at the reset
value of SEQ_NEXT. Flit A (queue 0, seq 0) is accepted by the far end, which
now expects 1, and ack 0 is lost. rst_core_n clears the near end. Flits B and
C are queued on queue 0 and sent as seq 0 and seq 1. B is dropped on the
link, and the far end takes C as seq 1 and delivers it without B. With no
loss at all the same start goes wrong differently. The far end discards B,
repeats ack 0, and that ack frees B at the near end although the far end
never accepted it. Bench: +test=reset_each, with rst_core_n in mid-traffic,
far-end acks sent during and after it, and a check that they are ignored and
counted in STALE_ACK_COUNT until the far end writes SEQ_NEXT and sets
CTRL.link_enable, and that the first flit after that carries SEQ_NEXT.

**Restart before the link drains, link_restart_before_drain.** This one was
found with the restart rule in place. Flit A (queue 0, seq 0) is on the link
when rst_core_n falls. Flits B and C are queued on queue 0. The far end
writes SEQ_NEXT 0, its expected number, and sets link_enable. Only then does
A arrive, and the far end accepts it as seq 0 and expects 1. The near end
sends B as seq 0 and C as seq 1. B is discarded (or lost), and C is delivered
without B. The late ack 0 for A would also free B. The far end must therefore
wait until no flit sent before the reset can still reach it, and the model
keeps that rule. Bench: +test=reset_each, with a flit still in the bench's
link delay when rst_core_n falls, and a far-end model that writes SEQ_NEXT
only after its forward path is empty.

**Sweep overtaken by an event (R4), deferred_ack_no_forward and
deferred_ack_events_only.** Both variants give the same trace. SWEEP_INTERVAL
is 1 and the sweep pointer is at hop 0, our stand-in for hop 5 in the review
case. In cycle 1 an owed ack for hop 0 (seq 0) waits and a sweep step is
pending. In cycle 2 the event enters R and reads the empty record. In cycle 3
W is empty, so the sweep of hop 0 enters R and reads the record again, still
empty. In cycle 4 the event writes {owed, seq 0, count 1}, while the sweep
merges the stale record and finds nothing to send. In cycle 5 the sweep
writes the empty record back over the event's write, and the owed ack is
never acknowledged. With the compare matching any two operations on one hop,
the sweep takes the event's merged value in cycle 4 and emits {hop 0, count
1, seq 0}. Bench: +test=owed, with owed acks on one hop in the cycle before
and the cycle after each sweep step of that hop, at SWEEP_INTERVAL 1 and 2.

Decisions for the specification
-------------------------------

We had to fix the following points to write the models. They belong in the
specification, and the RTL must follow them.

* An ack is applied only if its seq lies among the flits in flight, from the
  oldest through the newest. The far end repeats the ack of its last accepted
  flit when it discards one, and that ack always falls just below the window,
  so it is ignored. This needs MAX_IN_FLIGHT below the sequence modulus.
* A slot acknowledged while its transmit or replay read is under way is
  freed by the end of that read, not by the ack.
* No new timeout starts while a replay runs. An ack during a replay removes
  the flits it covers, the replay goes on with the next flit still in
  flight, and the replay ends when every remaining flit has been resent.
  The PCIe queues stay masked until then.
* SEQ_NEXT and CTRL.link_enable are written by control packets on the
  receive-transport event stream, behind the far-end acks sent before them,
  so every ack that predates the restart reaches the near end while the link
  is disabled and is ignored. A SEQ_NEXT write while link_enable is 1 is
  ignored.
* After rst_core_n the far end writes SEQ_NEXT only when no flit sent before
  the reset can still arrive. This is a rule for the far end and must be
  added to the link restart section of the interface specification.
* An owed ack is taken when it enters R. The coalesced ack of a sweep covers
  exactly the owed acks of its hop that entered R before the sweep did.
* The sweep timer runs freely. A sweep step falls due every SWEEP_INTERVAL
  cycles, and one that falls due while an earlier step still waits is
  dropped, so at most one step is pending.
* A sweep reserves its FIFO entry when it enters R and gives the
  reservation back in W, where the coalesced ack is pushed in the same cycle
  as the clear is written. A sweep of a record with nothing owed pushes
  nothing.
* When an owed ack and a sweep step both wait, the kind that did not enter
  last goes first.
* The forwarding compare matches any two operations on one hop, event or
  sweep. It is the only bypass needed, because R and W never share a cycle.

What the models leave out
-------------------------

The link model has one transmit read at a time, so a grant waits for the
previous read to end. The RTL pipelines grants, and its release rule must
hold for every read under way. Scheduling is a free choice between queues,
so deficit round robin, the calendar, display packets and coalesced acks on
the link are not modelled, and neither are bank conflicts or the 12-cycle
grant-to-lane bound. The timeout may fire at any time while flits are in
flight, which includes early timeouts. Control packets are never lost in the
model. Only rst_core_n is modelled, once per run. The reset run uses two
flits in flight because the model at three flits with the reset did not
finish within the five-minute limit. Its state search found no error in
about 30 million states before the limit stopped it in the liveness pass. The sizes above are the smallest at
which grants, acks, replays and slot reuse collide, and they do not show
aliasing of sequence numbers at 4096.

The deferred-ack model has two records, so the 256-step window and its
sweep order are reduced to two alternating steps. Its sweep timer holds while
a step is pending, where the RTL drops a step that falls due while another
waits, so the model's steps are never closer than SWEEP_INTERVAL and it does
not show a dropped step. The event FIFO is a single
register fed by the testbench side. Writes of SWEEP_INTERVAL during a run,
configuration read responses in the coalesced-ack FIFO, and resets of the
pipeline are not modelled. With the count saturated the order check at the
FIFO output cannot use the count, and only the check at the sweep applies.
