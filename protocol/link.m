-- Link protocol of pts, from grant to slot release over a lossy link

const
  QUEUE_COUNT: 2;
  SLOT_COUNT: 3;
  SEQ_MOD: 4;
  MAX_IN_FLIGHT: 2;
  CHANNEL_DEPTH: 2;
  READ_STEPS: 2;
  MAX_UNDELIVERED: 6;

  -- variant switches, rewritten by protocol/Makefile for the expected-fail runs
  CORE_RESET: true;
  RESTART_RULE: true;
  RESTART_AFTER_DRAIN: true;
  RELEASE_AFTER_READ: true;

type
  queue_t: 0..QUEUE_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  slot_count_t: 0..SLOT_COUNT;
  seq_t: 0..SEQ_MOD-1;
  flight_t: 0..MAX_IN_FLIGHT;
  -- A flit identity is its rank among the undelivered flits of its queue, 0 being the next one
  -- the far end must deliver. Copies of delivered flits go negative.
  rank_t: -2..MAX_UNDELIVERED-1;
  undelivered_t: 0..MAX_UNDELIVERED;
  step_t: 0..READ_STEPS-1;
  channel_count_t: 0..CHANNEL_DEPTH;

  -- SLOT_RELEASING: acknowledged, waiting for the read under way to end
  slot_state_t: enum { SLOT_FREE, SLOT_QUEUED, SLOT_IN_FLIGHT, SLOT_RELEASING };

  slot_record_t: record
    state: slot_state_t;
    queue: queue_t;
    id: rank_t;
  end;

  tunnel_queue_t: record
    slots: array [slot_t] of slot_t;
    count: slot_count_t;
  end;

  replay_entry_t: record
    slot: slot_t;
    queue: queue_t;
  end;

  reader_t: record
    busy: boolean;
    slot: slot_t;
    seq: seq_t;
    queue: queue_t;
    step: step_t;
    first_id: rank_t;
  end;

  -- SEQ_NEXT and CTRL.link_enable are written by control packets, which share the
  -- receive-transport event stream with the far-end acks, so they are one message here.
  back_kind_t: enum { FAR_END_ACK, RESTART };

  back_message_t: record
    kind: back_kind_t;
    seq: seq_t;
  end;

  flit_t: record
    seq: seq_t;
    queue: queue_t;
    id: rank_t;
    torn: boolean;
  end;

var
  -- near end, cleared by rst_core_n
  slots: array [slot_t] of slot_record_t;
  free_list: array [slot_t] of slot_t;
  free_count: slot_count_t;
  queues: array [queue_t] of tunnel_queue_t;
  replay_table: array [0..MAX_IN_FLIGHT-1] of replay_entry_t;
  in_flight: flight_t;
  seq_next: seq_t;
  reader: reader_t;
  replaying: boolean;
  replay_position: flight_t;
  link_enable: boolean;

  -- link
  forward: array [0..CHANNEL_DEPTH-1] of flit_t;
  forward_count: channel_count_t;
  backward: array [0..CHANNEL_DEPTH-1] of back_message_t;
  backward_count: channel_count_t;

  -- far end
  expected_seq: seq_t;
  far_end_restarting: boolean;

  -- checker state, never read by the protocol
  undelivered: array [queue_t] of undelivered_t;
  lost_to_reset: array [queue_t] of undelivered_t;
  reset_done: boolean;

function modulo_seq(value: -SEQ_MOD..2*SEQ_MOD): seq_t;
begin
  return (value + SEQ_MOD) % SEQ_MOD;
end;

function oldest_seq(): seq_t;
begin
  return modulo_seq(seq_next - in_flight);
end;

function lower_rank(rank: rank_t; amount: undelivered_t): rank_t;
begin
  if rank - amount < -2 then
    return -2;
  else
    return rank - amount;
  endif;
end;

procedure deliver(q: queue_t; count: undelivered_t);
begin
  for s: slot_t do
    if slots[s].state != SLOT_FREE & slots[s].queue = q then
      slots[s].id := lower_rank(slots[s].id, count);
    endif;
  endfor;
  if reader.busy & reader.queue = q then
    reader.first_id := lower_rank(reader.first_id, count);
  endif;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < forward_count & forward[i].queue = q then
      forward[i].id := lower_rank(forward[i].id, count);
    endif;
  endfor;
  undelivered[q] := undelivered[q] - count;
end;

procedure clear_reader();
begin
  reader.busy := false;
  undefine reader.slot;
  undefine reader.seq;
  undefine reader.queue;
  undefine reader.step;
  undefine reader.first_id;
end;

procedure start_read(s: slot_t; seq: seq_t; q: queue_t);
begin
  assert !reader.busy "read started while the reader is busy";
  assert slots[s].state = SLOT_IN_FLIGHT "read of a slot that is not in flight";
  reader.busy := true;
  reader.slot := s;
  reader.seq := seq;
  reader.queue := q;
  reader.step := 0;
  reader.first_id := slots[s].id;
end;

procedure free_slot(s: slot_t);
begin
  assert slots[s].state != SLOT_FREE "slot freed twice";
  assert !(reader.busy & reader.slot = s) "slot freed while it is being read";
  for i: slot_t do
    if i < free_count then
      assert free_list[i] != s "slot already on the free list";
    endif;
  endfor;
  slots[s].state := SLOT_FREE;
  undefine slots[s].queue;
  undefine slots[s].id;
  free_list[free_count] := s;
  free_count := free_count + 1;
end;

procedure send_ack(seq: seq_t);
begin
  -- a full backward channel loses the ack, which is one more loss case
  if backward_count < CHANNEL_DEPTH then
    backward[backward_count].kind := FAR_END_ACK;
    backward[backward_count].seq := seq;
    backward_count := backward_count + 1;
  endif;
end;

procedure reset_near_end();
begin
  for s: slot_t do
    slots[s].state := SLOT_FREE;
    undefine slots[s].queue;
    undefine slots[s].id;
    free_list[s] := s;
  endfor;
  free_count := SLOT_COUNT;

  for q: queue_t do
    undefine queues[q].slots;
    queues[q].count := 0;
  endfor;

  undefine replay_table;
  in_flight := 0;
  seq_next := 0;
  clear_reader();
  replaying := false;
  replay_position := 0;
  link_enable := !RESTART_RULE;
end;

-- Start after rst_core_n: link disabled, far end about to restart

startstate "after core reset"
begin
  reset_near_end();

  undefine forward;
  forward_count := 0;
  undefine backward;
  backward_count := 0;

  expected_seq := 0;
  far_end_restarting := RESTART_RULE;

  for q: queue_t do
    undelivered[q] := 0;
    lost_to_reset[q] := 0;
  endfor;
  reset_done := false;
end;

-- Ingress

ruleset q: queue_t do
  rule "ingress queues a flit"
    free_count > 0 & undelivered[q] < MAX_UNDELIVERED
  ==>
  var s: slot_t;
  begin
    s := free_list[0];
    for i: slot_t do
      if i + 1 < free_count then
        free_list[i] := free_list[i + 1];
      endif;
    endfor;
    free_count := free_count - 1;
    undefine free_list[free_count];

    assert slots[s].state = SLOT_FREE "allocated slot is in use";
    slots[s].state := SLOT_QUEUED;
    slots[s].queue := q;
    slots[s].id := undelivered[q];
    undelivered[q] := undelivered[q] + 1;

    queues[q].slots[queues[q].count] := s;
    queues[q].count := queues[q].count + 1;
  end;
endruleset;

-- Scheduler grant

ruleset q: queue_t do
  rule "scheduler grants a queued flit"
    link_enable & !replaying & in_flight < MAX_IN_FLIGHT & !reader.busy & queues[q].count > 0
  ==>
  var s: slot_t;
  begin
    s := queues[q].slots[0];
    for i: slot_t do
      if i + 1 < queues[q].count then
        queues[q].slots[i] := queues[q].slots[i + 1];
      endif;
    endfor;
    queues[q].count := queues[q].count - 1;
    undefine queues[q].slots[queues[q].count];

    assert slots[s].state = SLOT_QUEUED "granted slot is not queued";
    slots[s].state := SLOT_IN_FLIGHT;
    replay_table[in_flight].slot := s;
    replay_table[in_flight].queue := q;
    in_flight := in_flight + 1;
    start_read(s, seq_next, q);
    seq_next := modulo_seq(seq_next + 1);
  end;
endruleset;

-- Transmit read

rule "transmit read advances"
  reader.busy & reader.step < READ_STEPS - 1
==>
begin
  reader.step := reader.step + 1;
end;

rule "transmit read ends, flit goes on the link"
  reader.busy & reader.step = READ_STEPS - 1 & forward_count < CHANNEL_DEPTH
==>
var s: slot_t;
var torn: boolean;
begin
  s := reader.slot;
  torn := slots[s].state = SLOT_FREE | slots[s].state = SLOT_QUEUED;
  if !torn then
    torn := slots[s].id != reader.first_id | slots[s].queue != reader.queue;
  endif;

  forward[forward_count].seq := reader.seq;
  forward[forward_count].queue := reader.queue;
  forward[forward_count].id := reader.first_id;
  forward[forward_count].torn := torn;
  forward_count := forward_count + 1;

  clear_reader();
  if slots[s].state = SLOT_RELEASING then
    free_slot(s);
  endif;
end;

-- Lossy link, both directions

ruleset i: 0..CHANNEL_DEPTH-1 do
  rule "link drops a flit"
    i < forward_count
  ==>
  begin
    for j: 0..CHANNEL_DEPTH-2 do
      if j >= i & j + 1 < forward_count then
        forward[j] := forward[j + 1];
      endif;
    endfor;
    forward_count := forward_count - 1;
    undefine forward[forward_count];
  end;

  rule "link drops an ack"
    i < backward_count & backward[i].kind = FAR_END_ACK
  ==>
  begin
    for j: 0..CHANNEL_DEPTH-2 do
      if j >= i & j + 1 < backward_count then
        backward[j] := backward[j + 1];
      endif;
    endfor;
    backward_count := backward_count - 1;
    undefine backward[backward_count];
  end;
endruleset;

-- Far end, go-back-N receiver

rule "far end takes a flit"
  forward_count > 0
==>
var flit: flit_t;
var q: queue_t;
var gap: rank_t;
begin
  flit := forward[0];
  for j: 0..CHANNEL_DEPTH-2 do
    if j + 1 < forward_count then
      forward[j] := forward[j + 1];
    endif;
  endfor;
  forward_count := forward_count - 1;
  undefine forward[forward_count];

  if flit.seq = expected_seq then
    assert !flit.torn "delivered flit was overwritten while it was read";

    -- Flits lost to a core reset may be skipped, nothing else may be.
    q := flit.queue;
    gap := flit.id;
    assert gap >= 0 "far end delivered a flit twice";
    assert gap <= lost_to_reset[q] "far end skipped a flit of the queue";
    if gap < lost_to_reset[q] then
      lost_to_reset[q] := lost_to_reset[q] - gap - 1;
    else
      lost_to_reset[q] := 0;
    endif;
    deliver(q, gap + 1);

    send_ack(expected_seq);
    expected_seq := modulo_seq(expected_seq + 1);
  else
    send_ack(modulo_seq(expected_seq - 1));
  endif;
end;

-- Ack unit

rule "near end takes a far-end ack or restart"
  backward_count > 0
==>
var message: back_message_t;
var offset: seq_t;
var s: slot_t;
begin
  message := backward[0];
  for j: 0..CHANNEL_DEPTH-2 do
    if j + 1 < backward_count then
      backward[j] := backward[j + 1];
    endif;
  endfor;
  backward_count := backward_count - 1;
  undefine backward[backward_count];

  offset := modulo_seq(message.seq - oldest_seq());
  if message.kind = RESTART then
    if !link_enable then
      seq_next := message.seq;
      link_enable := true;
    endif;
  elsif link_enable & offset < in_flight then
    for i: 0..MAX_IN_FLIGHT-1 do
      if i <= offset then
        s := replay_table[i].slot;
        assert slots[s].state = SLOT_IN_FLIGHT "acked slot is not in flight";
        if RELEASE_AFTER_READ & reader.busy & reader.slot = s then
          slots[s].state := SLOT_RELEASING;
        else
          free_slot(s);
        endif;
      endif;
    endfor;

    for i: 0..MAX_IN_FLIGHT-1 do
      if i + offset + 1 < in_flight then
        replay_table[i] := replay_table[i + offset + 1];
      endif;
    endfor;
    in_flight := in_flight - offset - 1;
    for i: 0..MAX_IN_FLIGHT-1 do
      if i >= in_flight then
        undefine replay_table[i];
      endif;
    endfor;

    if replay_position > offset then
      replay_position := replay_position - offset - 1;
    else
      replay_position := 0;
    endif;
  endif;
end;

-- Replay timeout and go-back-N stream

rule "replay timeout"
  in_flight > 0 & !replaying
==>
begin
  replaying := true;
  replay_position := 0;
end;

rule "replay resends the next flit in flight"
  replaying & replay_position < in_flight & !reader.busy
==>
begin
  start_read(replay_table[replay_position].slot,
             modulo_seq(oldest_seq() + replay_position),
             replay_table[replay_position].queue);
  replay_position := replay_position + 1;
end;

rule "replay ends"
  replaying & replay_position >= in_flight
==>
begin
  replaying := false;
  replay_position := 0;
end;

-- Core reset alone and link restart

rule "rst_core_n"
  CORE_RESET & !reset_done
==>
begin
  for q: queue_t do
    lost_to_reset[q] := undelivered[q];
  endfor;
  reset_done := true;
  reset_near_end();
  far_end_restarting := RESTART_RULE;
end;

rule "far end writes SEQ_NEXT and sets link_enable"
  far_end_restarting & (!RESTART_AFTER_DRAIN | forward_count = 0) & backward_count < CHANNEL_DEPTH
==>
begin
  backward[backward_count].kind := RESTART;
  backward[backward_count].seq := expected_seq;
  backward_count := backward_count + 1;
  far_end_restarting := false;
end;

-- Properties

invariant "free list and slot states agree"
  forall s: slot_t do
    (slots[s].state = SLOT_FREE) = (exists i: slot_t do i < free_count & free_list[i] = s endexists)
  endforall;

invariant "every slot has exactly one owner"
  forall s: slot_t do
    slots[s].state = SLOT_QUEUED ->
      (exists i: slot_t do i < queues[slots[s].queue].count & queues[slots[s].queue].slots[i] = s endexists)
  endforall
  &
  forall s: slot_t do
    slots[s].state = SLOT_IN_FLIGHT ->
      (exists i: 0..MAX_IN_FLIGHT-1 do i < in_flight & replay_table[i].slot = s endexists)
  endforall
  &
  forall s: slot_t do
    slots[s].state = SLOT_RELEASING -> (reader.busy & reader.slot = s)
  endforall;

invariant "slot being read is never free"
  reader.busy -> slots[reader.slot].state != SLOT_FREE;

invariant "replay table and queues hold distinct slots"
  forall i: 0..MAX_IN_FLIGHT-1 do
    forall j: 0..MAX_IN_FLIGHT-1 do
      (i < in_flight & j < in_flight & i != j) -> replay_table[i].slot != replay_table[j].slot
    endforall
  endforall;

liveness "link can always drain"
  link_enable & in_flight = 0 & !reader.busy & forward_count = 0 & backward_count = 0
  & forall q: queue_t do queues[q].count = 0 endforall;
