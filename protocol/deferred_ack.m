-- Deferred-ack read-merge-write pipeline of pts, one rule per clk_core cycle

const
  HOP_COUNT: 2;
  SEQ_MOD: 4;
  COUNT_MAX: 3;
  FIFO_DEPTH: 2;
  INTERVAL_MAX: 2;

  -- variant switches, rewritten by protocol/Makefile for the expected-fail runs
  FORWARD_COMPARE: true;
  FORWARD_SWEEP: true;

type
  hop_t: 0..HOP_COUNT-1;
  arrival_t: 0..HOP_COUNT;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..COUNT_MAX;
  fifo_count_t: 0..FIFO_DEPTH;
  interval_t: 1..INTERVAL_MAX;
  timer_t: 0..INTERVAL_MAX-1;

  -- seq is undefined and count is 0 while nothing is owed
  ack_record_t: record
    owed: boolean;
    seq: seq_t;
    count: count_t;
  end;

  op_kind_t: enum { OP_EVENT, OP_SWEEP };

  -- data holds the SRAM read data in M and the merged value in W
  op_t: record
    valid: boolean;
    kind: op_kind_t;
    hop: hop_t;
    seq: seq_t;
    data: ack_record_t;
    emit: boolean;
    ack_count: count_t;
    ack_seq: seq_t;
    expect_owed: boolean;
    expect_count: count_t;
    expect_seq: seq_t;
  end;

  coalesced_ack_t: record
    hop: hop_t;
    count: count_t;
    seq: seq_t;
  end;

var
  ack_table: array [hop_t] of ack_record_t;
  stage_m: op_t;
  stage_w: op_t;

  event_valid: boolean;
  event_hop: hop_t;
  event_seq: seq_t;

  sweep_interval: interval_t;
  sweep_timer: timer_t;
  sweep_pending: boolean;
  sweep_pointer: hop_t;
  sweep_turn: boolean;

  fifo: array [0..FIFO_DEPTH-1] of coalesced_ack_t;
  fifo_count: fifo_count_t;
  fifo_reserved: fifo_count_t;

  -- testbench side: event source and checker state
  next_event_seq: array [hop_t] of seq_t;
  taken_count: array [hop_t] of count_t;
  taken_seq: array [hop_t] of seq_t;
  popped_seq: array [hop_t] of seq_t;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_record(var entry: ack_record_t);
begin
  entry.owed := false;
  undefine entry.seq;
  entry.count := 0;
end;

-- Reset state, for each legal SWEEP_INTERVAL of the model

ruleset interval: interval_t do
  startstate "after reset"
  begin
    for h: hop_t do
      clear_record(ack_table[h]);
      next_event_seq[h] := 0;
      taken_count[h] := 0;
      undefine taken_seq[h];
      popped_seq[h] := SEQ_MOD - 1;
    endfor;
    clear_op(stage_m);
    clear_op(stage_w);

    event_valid := false;
    undefine event_hop;
    undefine event_seq;

    sweep_interval := interval;
    sweep_timer := 0;
    sweep_pending := false;
    sweep_pointer := 0;
    sweep_turn := false;

    undefine fifo;
    fifo_count := 0;
    fifo_reserved := 0;
  end;
endruleset;

-- One clock cycle. The testbench picks whether an owed ack arrives (and on which hop)
-- and whether the scheduler pops the coalesced-ack FIFO.

ruleset arrival: arrival_t; pop: boolean do
  rule "clk_core cycle"
    (pop -> fifo_count > 0)
  ==>
  var base: ack_record_t;
  var next_m: op_t;
  var next_w: op_t;
  var forward: boolean;
  var event_waits: boolean;
  var sweep_waits: boolean;
  var take_sweep: boolean;
  var h: hop_t;
  begin
    clear_op(next_m);
    clear_op(next_w);

    -- Pop, with the per-hop order check
    if pop then
      h := fifo[0].hop;
      if fifo[0].count < COUNT_MAX then
        assert fifo[0].seq = (popped_seq[h] + fifo[0].count) % SEQ_MOD "coalesced acks of a hop out of order, lost or repeated";
      endif;
      popped_seq[h] := fifo[0].seq;
      for i: 0..FIFO_DEPTH-2 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        endif;
      endfor;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
    endif;

    -- W: write back, push the coalesced ack
    if stage_w.valid then
      ack_table[stage_w.hop] := stage_w.data;
      if stage_w.kind = OP_SWEEP then
        fifo_reserved := fifo_reserved - 1;
        if stage_w.emit then
          assert fifo_count < FIFO_DEPTH "coalesced-ack FIFO overflow";
          fifo[fifo_count].hop := stage_w.hop;
          fifo[fifo_count].count := stage_w.ack_count;
          fifo[fifo_count].seq := stage_w.ack_seq;
          fifo_count := fifo_count + 1;
        endif;
      endif;
    endif;

    -- M: merge, forwarding from W when the hops match
    if stage_m.valid then
      next_w := stage_m;
      base := stage_m.data;
      forward := FORWARD_COMPARE & stage_w.valid;
      if forward then
        forward := stage_w.hop = stage_m.hop;
      endif;
      if forward & !FORWARD_SWEEP then
        forward := stage_w.kind = OP_EVENT & stage_m.kind = OP_EVENT;
      endif;
      if forward then
        base := stage_w.data;
      endif;

      if stage_m.kind = OP_EVENT then
        next_w.data.owed := true;
        next_w.data.seq := stage_m.seq;
        if base.count < COUNT_MAX then
          next_w.data.count := base.count + 1;
        else
          next_w.data.count := COUNT_MAX;
        endif;
      else
        if base.owed then
          assert stage_m.expect_owed "coalesced ack sent for owed acks already covered";
          assert base.count = stage_m.expect_count "coalesced ack has the wrong count";
          assert base.seq = stage_m.expect_seq "coalesced ack does not carry the last seq taken";
          next_w.emit := true;
          next_w.ack_count := base.count;
          next_w.ack_seq := base.seq;
          clear_record(next_w.data);
        else
          assert !stage_m.expect_owed "owed acks lost by the sweep";
          next_w.emit := false;
          next_w.data := base;
        endif;
      endif;
    endif;

    -- R: a new op enters only in a cycle with W empty, so R and W never share the port
    if !stage_w.valid then
      event_waits := event_valid;
      sweep_waits := sweep_pending & fifo_count + fifo_reserved < FIFO_DEPTH;
      if event_waits & sweep_waits then
        take_sweep := sweep_turn;
      else
        take_sweep := sweep_waits;
      endif;

      if take_sweep then
        h := sweep_pointer;
        next_m.valid := true;
        next_m.kind := OP_SWEEP;
        next_m.hop := h;
        next_m.data := ack_table[h];
        next_m.expect_owed := taken_count[h] > 0;
        next_m.expect_count := taken_count[h];
        if taken_count[h] > 0 then
          next_m.expect_seq := taken_seq[h];
        endif;
        taken_count[h] := 0;
        undefine taken_seq[h];
        fifo_reserved := fifo_reserved + 1;
        sweep_pending := false;
        sweep_pointer := (sweep_pointer + 1) % HOP_COUNT;
        sweep_turn := false;
      elsif event_waits then
        h := event_hop;
        next_m.valid := true;
        next_m.kind := OP_EVENT;
        next_m.hop := h;
        next_m.seq := event_seq;
        next_m.data := ack_table[h];
        if taken_count[h] < COUNT_MAX then
          taken_count[h] := taken_count[h] + 1;
        endif;
        taken_seq[h] := event_seq;
        event_valid := false;
        undefine event_hop;
        undefine event_seq;
        sweep_turn := true;
      endif;
    endif;

    stage_m := next_m;
    stage_w := next_w;

    -- Sweep timer holds while a step is pending
    if !sweep_pending then
      if sweep_timer + 1 = sweep_interval then
        sweep_pending := true;
        sweep_timer := 0;
      else
        sweep_timer := sweep_timer + 1;
      endif;
    endif;

    -- Event FIFO head for the next cycle
    if !event_valid & arrival < HOP_COUNT then
      event_valid := true;
      event_hop := arrival;
      event_seq := next_event_seq[arrival];
      next_event_seq[arrival] := (next_event_seq[arrival] + 1) % SEQ_MOD;
    endif;
  end;
endruleset;

-- Properties

invariant "table holds exactly the owed acks not yet swept"
  forall h: hop_t do
    (!(stage_m.valid & stage_m.hop = h) & !(stage_w.valid & stage_w.hop = h)) ->
      (ack_table[h].owed = (taken_count[h] > 0)
       & (ack_table[h].owed -> (ack_table[h].count = taken_count[h] & ack_table[h].seq = taken_seq[h])))
  endforall;

invariant "FIFO room covers the sweeps in flight"
  fifo_count + fifo_reserved <= FIFO_DEPTH;

liveness "pipeline can drain"
  !stage_m.valid & !stage_w.valid & !event_valid & fifo_count = 0
  & forall h: hop_t do !ack_table[h].owed endforall;
