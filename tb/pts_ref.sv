// Reference model of pts, written from the interface specification
package pts_ref_pkg;

  // Beats taken this close before a PCIe-side reset may still sit in the
  // port register or the ingress FIFO, so their flits may be lost.
  localparam int LOST_BEAT_WINDOW = 12;

  // Same for events ahead of an rst_rx_n.
  localparam int LOST_EVENT_WINDOW = 12;

  // Core cycles between a far-end ack taken at the port and the replay
  // stream seeing it. A replayed flit acknowledged earlier than this is a fault.
  localparam longint ACK_GRACE = 48;

  // Slack on the replay timeout, for the grant-to-lane latency of the
  // original send and of the replay.
  localparam longint TIMEOUT_SLACK = 20;

  localparam int MAX_IN_FLIGHT = 128;

  typedef enum byte {EXPECTED, OPTIONAL, DEAD} item_state_t;

  // read checking modes
  localparam byte READ_SHADOW = 0;
  localparam byte READ_EXPLICIT = 1;
  localparam byte READ_UNCHECKED = 2;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_SEQ_NEXT = 16'h0002;
  localparam logic [15:0] ADDR_REPLAY_TIMEOUT = 16'h0003;
  localparam logic [15:0] ADDR_SWEEP_INTERVAL = 16'h0004;
  localparam logic [15:0] ADDR_ACK_QUANTUM = 16'h0005;
  localparam logic [15:0] ADDR_QUEUE_QUANTUM = 16'h0010;
  localparam logic [15:0] ADDR_CALENDAR_LO = 16'h0020;
  localparam logic [15:0] ADDR_CALENDAR_HI = 16'h0021;
  localparam logic [15:0] ADDR_IN_FLIGHT = 16'h0030;
  localparam logic [15:0] ADDR_FLIT_DROP_COUNT = 16'h0031;
  localparam logic [15:0] ADDR_EVENT_DROP_COUNT = 16'h0032;
  localparam logic [15:0] ADDR_READ_DROP_COUNT = 16'h0033;
  localparam logic [15:0] ADDR_REPLAY_COUNT = 16'h0034;
  localparam logic [15:0] ADDR_STALE_ACK_COUNT = 16'h0035;

  localparam logic [31:0] ID_VALUE = 32'h5054_5301;

  typedef struct {
    logic [2047:0] data;
    logic [3:0]    queue;
    item_state_t   state;
    longint        last_beat;
    bit            core_cleared;
    bit            sent;
    bit            delivered;
    bit            hidden;
  } flit_t;

  typedef struct {
    logic [63:0] data;
    item_state_t state;
    bit          core_cleared;
  } display_t;

  typedef struct {
    logic [15:0] seq;
    item_state_t state;
    bit          core_cleared;
    longint      event_index;
  } owed_t;

  typedef struct {
    logic [7:0]  tag;
    logic [15:0] addr;
    byte         mode;
    logic [31:0] expected;
    bit          must_answer;
  } read_t;

  function automatic int seq_distance(int from, int to);
    return (to - from) & 12'hfff;
  endfunction

  class pts_ref;

    int unsigned errors;
    longint      now;

    // PCIe flits
    flit_t flits[$];
    int    unsent_from;
    int    missing_from;
    int    key_index[int unsigned];
    int    queue_list[16][$];
    int    queue_next[16];

    // ingress assembly, two readings of a queue mismatch: the flit stays
    // open until beat 7 (drops_whole) or closes at the bad beat (drops_split)
    bit            open;
    bit            open_bad;
    bit            open_tainted;
    logic [3:0]    open_queue;
    int            open_beats;
    logic [2047:0] open_data;
    bit            split_open;
    int            split_beats;
    logic [3:0]    split_queue;
    longint        beats_taken;
    int unsigned   drops_whole;
    int unsigned   drops_split;

    // link
    bit          link_enabled;
    int          next_new_seq;
    int          last_acked;
    int          newest_sent;
    int          seq_index[4096];
    longint      sent_time[4096];
    longint      resent_time[4096];
    longint      ack_time[4096];
    longint      ack_event[4096];
    bit          ack_doubtful[4096];
    int unsigned stale_acks;
    int unsigned new_flits_sent;
    int unsigned flits_delivered;
    int          max_in_flight;

    // A PHY reset can cut a flit that was granted, and so numbered, before
    // its first word left. Such a flit is in flight and first seen as a replay.
    int          hidden_allowance;
    longint      cut_time;
    int          hidden_unmatched;

    // replay streams
    bit          in_stream;
    bit          stream_cut;
    int          stream_skip_allowance;
    int          stream_prev_seq;
    longint      stream_start;
    int          stream_newest;
    int unsigned replay_streams;
    int unsigned replayed_flits;
    longint      timeout_changed;

    // display
    display_t    displays[$];
    int          display_index[logic [63:0]];
    int          display_next;

    // owed acks
    owed_t       owed[256][$];
    int          owed_next[256];
    longint      events_taken;
    int unsigned cacks_seen[256];
    int unsigned owed_taken;
    int unsigned owed_covered;

    // configuration
    logic [31:0] regs[logic [15:0]];
    read_t       reads[$];
    int          read_next;
    int unsigned reads_dropped;
    int unsigned responses_seen;
    int unsigned event_drops;
    bit          counters_exact;

    function new();
      errors = 0;
      now = 0;
      beats_taken = 0;
      unsent_from = 0;
      missing_from = 0;
      events_taken = 0;
      new_flits_sent = 0;
      flits_delivered = 0;
      max_in_flight = 0;
      replayed_flits = 0;
      display_next = 0;
      owed_taken = 0;
      owed_covered = 0;
      read_next = 0;
      responses_seen = 0;
      open_tainted = 0;
      for (int q = 0; q < 16; q++)
        queue_next[q] = 0;
      for (int h = 0; h < 256; h++) begin
        owed_next[h] = 0;
        cacks_seen[h] = 0;
      end
      core_reset();
      counters_exact = 1;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("BENCH ERROR t=%0t core_cycle=%0d %s", $time, now, message);
    endfunction

    // Everything in clk_core clears: counters, registers, queues, link
    function void core_reset();
      regs.delete();
      regs[ADDR_CTRL] = 0;
      regs[ADDR_SEQ_NEXT] = 0;
      regs[ADDR_REPLAY_TIMEOUT] = 32'h1000;
      regs[ADDR_SWEEP_INTERVAL] = 4;
      regs[ADDR_ACK_QUANTUM] = 4;
      for (int q = 0; q < 16; q++)
        regs[ADDR_QUEUE_QUANTUM + 16'(q)] = 16;
      regs[ADDR_CALENDAR_LO] = 32'h0101_0101;
      regs[ADDR_CALENDAR_HI] = 32'h0101_0101;
      timeout_changed = now;

      link_enabled = 0;
      next_new_seq = 0;
      last_acked = 4095;
      newest_sent = 4095;
      for (int s = 0; s < 4096; s++) begin
        seq_index[s] = -1;
        sent_time[s] = 0;
        resent_time[s] = 0;
        ack_time[s] = -1;
        ack_event[s] = 0;
        ack_doubtful[s] = 0;
      end
      in_stream = 0;
      stream_cut = 0;
      stream_skip_allowance = 0;
      hidden_allowance = 0;
      hidden_unmatched = 0;
      resolve_reads(reads.size(), 0);

      drops_whole = 0;
      drops_split = 0;
      stale_acks = 0;
      replay_streams = 0;
      event_drops = 0;
      reads_dropped = 0;
      counters_exact = 1;
      open = 0;
      split_open = 0;

      foreach (flits[i])
        if (!flits[i].delivered && flits[i].state != DEAD) begin
          flits[i].state = OPTIONAL;
          flits[i].core_cleared = 1;
        end
      for (int i = display_next; i < displays.size(); i++)
        if (displays[i].state != DEAD) begin
          displays[i].state = OPTIONAL;
          displays[i].core_cleared = 1;
        end
      for (int h = 0; h < 256; h++)
        for (int i = owed_next[h]; i < owed[h].size(); i++)
          if (owed[h][i].state != DEAD) begin
            owed[h][i].state = OPTIONAL;
            owed[h][i].core_cleared = 1;
          end
    endfunction

    // Whatever the core cleared must never appear after the reset ends
    function void core_reset_release();
      foreach (flits[i])
        if (flits[i].core_cleared && !flits[i].delivered)
          flits[i].state = DEAD;
      foreach (displays[i])
        if (displays[i].core_cleared)
          displays[i].state = DEAD;
      for (int h = 0; h < 256; h++)
        foreach (owed[h][i])
          if (owed[h][i].core_cleared)
            owed[h][i].state = DEAD;
    endfunction

    //--------------------------------------------------------------
    // PCIe ingress
    //--------------------------------------------------------------

    // A transfer taken while its port was in reset is already a fault; what
    // it carried is then optional, so that one fault is reported once.
    function void take_beat(logic [255:0] data, logic [3:0] queue, logic first, bit in_reset);
      beats_taken++;
      if (in_reset)
        counters_exact = 0;

      // split reading
      if (first) begin
        if (split_open)
          drops_split++;
        split_open = 1;
        split_beats = 1;
        split_queue = queue;
      end else if (!split_open) begin
        drops_split++;
      end else if (queue != split_queue) begin
        drops_split++;
        split_open = 0;
      end else begin
        split_beats++;
        if (split_beats == 8)
          split_open = 0;
      end

      // whole reading, which also forms the flits
      if (first) begin
        if (open)
          drops_whole++;
        open = 1;
        open_bad = 0;
        open_tainted = in_reset;
        open_queue = queue;
        open_beats = 1;
        open_data = '0;
        open_data[255:0] = data;
      end else if (!open) begin
        drops_whole++;
      end else begin
        if (queue != open_queue)
          open_bad = 1;
        if (in_reset)
          open_tainted = 1;
        open_data[256*open_beats +: 256] = data;
        open_beats++;
        if (open_beats == 8) begin
          open = 0;
          if (open_bad)
            drops_whole++;
          else begin
            add_flit(open_data, open_queue);
            if (open_tainted)
              flits[flits.size() - 1].state = OPTIONAL;
          end
        end
      end
    endfunction

    function void add_flit(logic [2047:0] data, logic [3:0] queue);
      flit_t flit;
      int unsigned key;
      key = data[31:0];
      if (key_index.exists(key)) begin
        fail($sformatf("bench fault: flit key %08x reused", key));
        return;
      end
      flit.data = data;
      flit.queue = queue;
      flit.state = EXPECTED;
      flit.last_beat = beats_taken;
      flit.core_cleared = 0;
      flit.sent = 0;
      flit.delivered = 0;
      flit.hidden = 0;
      flits.push_back(flit);
      key_index[key] = flits.size() - 1;
      queue_list[queue].push_back(flits.size() - 1);
    endfunction

    // rst_pcie_n (or rst_core_n) fell: the open flit is dropped and the
    // newest beats may still have been in the FIFO
    function void ingress_reset();
      open = 0;
      split_open = 0;
      foreach (flits[i])
        if (flits[i].state == EXPECTED && !flits[i].sent
            && flits[i].last_beat > beats_taken - LOST_BEAT_WINDOW)
          flits[i].state = OPTIONAL;
    endfunction

    function bit flit_drops_match(int unsigned value);
      return value == (drops_whole > 16'hffff ? 16'hffff : drops_whole)
          || value == (drops_split > 16'hffff ? 16'hffff : drops_split);
    endfunction

    //--------------------------------------------------------------
    // Link: flits as seen at the PHY
    //--------------------------------------------------------------

    function int in_flight();
      return seq_distance(last_acked, newest_sent);
    endfunction

    function int lookup_flit(logic [2047:0] data, logic [3:0] queue, int seq, string what);
      int index;
      int unsigned key;
      key = data[31:0];
      if (!key_index.exists(key)) begin
        fail($sformatf("%s seq %0d queue %0d: no such flit was taken (key %08x)", what, seq, queue, key));
        return -1;
      end
      index = key_index[key];
      if (flits[index].queue != queue)
        fail($sformatf("%s seq %0d: header queue %0d, flit was taken on queue %0d", what, seq, queue, flits[index].queue));
      if (flits[index].data != data)
        fail($sformatf("%s seq %0d queue %0d key %08x: data differs from the flit taken", what, seq, queue, key));
      return index;
    endfunction

    function void hide_cut_flits(int count);
      for (int k = 0; k < count; k++) begin
        int hidden_seq;
        hidden_seq = (next_new_seq + k) & 12'hfff;
        seq_index[hidden_seq] = -2;
        sent_time[hidden_seq] = cut_time;
        resent_time[hidden_seq] = 0;
        ack_time[hidden_seq] = -1;
      end
      hidden_unmatched += count;
    endfunction

    function void link_new_flit(int seq, logic [3:0] queue, logic [2047:0] data);
      int index;
      int gap;
      if (in_stream)
        end_stream();
      if (!link_enabled)
        fail($sformatf("new flit seq %0d sent while link_enable is 0", seq));
      gap = seq_distance(next_new_seq, seq);
      if (gap != 0 && gap <= hidden_allowance)
        hide_cut_flits(gap);
      else if (gap != 0)
        fail($sformatf("new flit has seq %0d, expected %0d", seq, next_new_seq));
      hidden_allowance = 0;
      stream_skip_allowance = 0;
      index = lookup_flit(data, queue, seq, "new flit");
      record_new_send(seq, index);
    endfunction

    // Only the first word of a flit cut by a PHY reset left
    function void link_cut_flit(int seq, logic [3:0] queue, int unsigned key);
      int index;
      if (in_stream)
        end_stream();
      if (seq != next_new_seq)
        fail($sformatf("cut new flit has seq %0d, expected %0d", seq, next_new_seq));
      index = key_index.exists(key) ? key_index[key] : -1;
      if (index < 0)
        fail($sformatf("cut flit seq %0d: no such flit was taken (key %08x)", seq, key));
      else if (flits[index].queue != queue)
        fail($sformatf("cut flit seq %0d: header queue %0d, flit was taken on queue %0d", seq, queue, flits[index].queue));
      record_new_send(seq, index);
    endfunction

    function void record_new_send(int seq, int index);
      next_new_seq = (seq + 1) & 12'hfff;
      newest_sent = seq;
      new_flits_sent++;
      if (in_flight() > MAX_IN_FLIGHT)
        fail($sformatf("%0d flits in flight after seq %0d", in_flight(), seq));
      if (in_flight() > max_in_flight)
        max_in_flight = in_flight();
      seq_index[seq] = index;
      sent_time[seq] = now;
      resent_time[seq] = 0;
      ack_time[seq] = -1;
      if (index < 0)
        return;
      if (flits[index].state == DEAD)
        fail($sformatf("flit key %08x sent after rst_core_n cleared it", flits[index].data[31:0]));
      if (flits[index].sent)
        fail($sformatf("flit key %08x sent new twice (seq %0d)", flits[index].data[31:0], seq));
      flits[index].sent = 1;
      queue_order(index);
    endfunction

    // Flits of one queue leave in arrival order; anything skipped must have
    // been allowed to vanish, or be a hidden cut flit
    function void queue_order(int index);
      int queue;
      int position;
      queue = flits[index].queue;
      position = -1;
      for (int i = queue_next[queue]; i < queue_list[queue].size(); i++)
        if (queue_list[queue][i] == index) begin
          position = i;
          break;
        end
      if (position < 0) begin
        fail($sformatf("flit key %08x on queue %0d sent out of order", flits[index].data[31:0], queue));
        return;
      end
      for (int i = queue_next[queue]; i < position; i++) begin
        int skipped;
        skipped = queue_list[queue][i];
        if (flits[skipped].state == EXPECTED && !flits[skipped].sent && !flits[skipped].hidden) begin
          if (hidden_unmatched > 0) begin
            flits[skipped].hidden = 1;
            hidden_unmatched--;
          end else
            fail($sformatf("queue %0d: flit key %08x sent before flit key %08x", queue,
                           flits[index].data[31:0], flits[skipped].data[31:0]));
        end
      end
      queue_next[queue] = position + 1;
    endfunction

    function void link_replay_flit(int seq, logic [3:0] queue, logic [2047:0] data);
      int index;
      int distance;
      replayed_flits++;
      // A replay that comes before any new flit after the cut is the first
      // to show the seqs of the flits cut before their first word left
      if (seq_distance(next_new_seq, seq) < hidden_allowance) begin
        distance = seq_distance(next_new_seq, seq) + 1;
        hide_cut_flits(distance);
        hidden_allowance -= distance;
        next_new_seq = (seq + 1) & 12'hfff;
        newest_sent = seq;
      end
      index = lookup_flit(data, queue, seq, "replayed flit");
      if (seq_index[seq] == -2 && index >= 0) begin
        // first sight of a hidden cut flit
        if (flits[index].sent)
          fail($sformatf("replayed seq %0d carries flit key %08x, already sent as another seq", seq, data[31:0]));
        else begin
          if (flits[index].hidden)
            flits[index].hidden = 0;
          else begin
            hidden_unmatched--;
            // an optional flit may already lie behind its queue's pointer
            if (flits[index].state != OPTIONAL)
              queue_order(index);
          end
          flits[index].sent = 1;
          seq_index[seq] = index;
        end
      end
      if (seq_index[seq] < 0) begin
        fail($sformatf("replayed seq %0d was never sent", seq));
        return;
      end
      if (index >= 0 && index != seq_index[seq])
        fail($sformatf("replayed seq %0d carries another flit than its first send", seq));
      distance = seq_distance(last_acked, seq);
      if (distance == 0 || distance > in_flight()) begin
        if (ack_time[seq] < 0)
          fail($sformatf("replayed seq %0d is not in flight", seq));
        else if (now - ack_time[seq] > ACK_GRACE && !ack_doubtful[seq])
          fail($sformatf("replayed seq %0d was acknowledged %0d core cycles earlier", seq, now - ack_time[seq]));
      end

      if (!in_stream || seq_distance(stream_prev_seq, seq) == 0 || seq_distance(stream_prev_seq, seq) > MAX_IN_FLIGHT) begin
        // a new go-back-N stream
        if (in_stream)
          end_stream();
        in_stream = 1;
        stream_cut = 0;
        stream_start = now;
        stream_newest = newest_sent;
        replay_streams++;
        // the first resent flits may have been cut by a PHY reset
        if (distance > 1 && distance <= in_flight()) begin
          if (distance - 1 <= stream_skip_allowance)
            stream_cut = 1;
          else
            fail($sformatf("replay starts at seq %0d, but seq %0d is older and unacknowledged",
                           seq, (last_acked + 1) & 12'hfff));
        end
        if (now - timeout_changed > 2 * longint'(regs[ADDR_REPLAY_TIMEOUT])
            && now - sent_time[seq] < longint'(regs[ADDR_REPLAY_TIMEOUT]) - TIMEOUT_SLACK)
          fail($sformatf("replay of seq %0d after %0d core cycles, REPLAY_TIMEOUT is %0d",
                         seq, now - sent_time[seq], regs[ADDR_REPLAY_TIMEOUT]));
      end else begin
        // a PHY reset may have cut the replayed flit on the lane, or one granted behind it
        for (int s = (stream_prev_seq + 1) & 12'hfff; s != seq; s = (s + 1) & 12'hfff)
          if (ack_time[s] < 0) begin
            if (stream_skip_allowance > 0)
              stream_skip_allowance--;
            else
              fail($sformatf("replay skips unacknowledged seq %0d (from %0d to %0d)", s, stream_prev_seq, seq));
          end
      end
      stream_prev_seq = seq;
      resent_time[seq] = now;
      sent_time[seq] = now;
      stream_skip_allowance = 0;
    endfunction

    // Every flit still in flight at the start of a replay must have been resent
    function void end_stream();
      int span;
      in_stream = 0;
      if (stream_cut)
        return;
      span = seq_distance(last_acked, stream_newest);
      if (span > MAX_IN_FLIGHT)
        return;
      for (int k = 1; k <= span; k++) begin
        int s;
        s = (last_acked + k) & 12'hfff;
        if (ack_time[s] < 0 && resent_time[s] < stream_start) begin
          fail($sformatf("replay from core cycle %0d ended without resending seq %0d", stream_start, s));
          break;
        end
      end
    endfunction

    // A PHY reset drops every packet already chosen. That is at most two
    // flits (the one on the lane and the next), or up to six one-word packets
    // from the display FIFO head; which coalesced acks were chosen is not
    // visible, so every uncovered owed ack becomes optional.
    function void tx_cut();
      stream_cut = 1;
      cut_time = now;
      stream_skip_allowance = 2;
      hidden_allowance = 2;
      for (int i = display_next; i < displays.size(); i++)
        if (i < display_next + 6 && displays[i].state == EXPECTED)
          displays[i].state = OPTIONAL;
      for (int h = 0; h < 256; h++)
        for (int i = owed_next[h]; i < owed[h].size(); i++)
          if (owed[h][i].state == EXPECTED)
            owed[h][i].state = OPTIONAL;
      if (outstanding_reads() > 0)
        counters_exact = 0;
      excuse_reads();
    endfunction

    // A read waiting at a reset may lose its response, or still get it
    function void excuse_reads();
      for (int i = read_next; i < reads.size(); i++)
        reads[i].must_answer = 0;
    endfunction

    function void far_end_accept(logic [2047:0] data);
      int unsigned key;
      key = data[31:0];
      if (!key_index.exists(key))
        return;
      if (flits[key_index[key]].delivered)
        fail($sformatf("far end received flit key %08x twice", key));
      flits[key_index[key]].delivered = 1;
      flits_delivered++;
    endfunction

    //--------------------------------------------------------------
    // Receive-transport events
    //--------------------------------------------------------------

    function void take_event(logic [63:0] data, byte mode, logic [31:0] expected, bit in_reset);
      events_taken++;
      if (in_reset)
        counters_exact = 0;
      case (data[63:60])
        4'h1: take_far_ack(int'(data[11:0]), in_reset);
        4'h2: begin
          take_owed(data[47:40], data[15:0]);
          if (in_reset)
            owed[data[47:40]][owed[data[47:40]].size() - 1].state = OPTIONAL;
        end
        4'h3: take_write(data[47:32], data[31:0]);
        4'h4: begin
          take_read(data[47:32], data[23:16], mode, expected);
          if (in_reset)
            reads[reads.size() - 1].must_answer = 0;
        end
        default: event_drops++;
      endcase
    endfunction

    // An ack taken while its port was going into reset may have been lost
    // with the event FIFO, and the block then still holds its flits in flight
    function void take_far_ack(int seq, bit in_reset);
      int distance;
      distance = seq_distance(last_acked, seq);
      if (!link_enabled || distance == 0 || distance > in_flight()) begin
        stale_acks++;
        return;
      end
      for (int s = (last_acked + 1) & 12'hfff; s != ((seq + 1) & 12'hfff); s = (s + 1) & 12'hfff) begin
        ack_time[s] = now;
        ack_event[s] = events_taken;
        ack_doubtful[s] = in_reset;
      end
      last_acked = seq;
    endfunction

    function void take_owed(logic [7:0] hop, logic [15:0] seq);
      owed_t entry;
      entry.seq = seq;
      entry.state = EXPECTED;
      entry.core_cleared = 0;
      entry.event_index = events_taken;
      owed[hop].push_back(entry);
      owed_taken++;
    endfunction

    function void take_write(logic [15:0] addr, logic [31:0] data);
      logic [31:0] mask;
      case (addr)
        ADDR_CTRL: mask = 32'h1;
        ADDR_SEQ_NEXT: mask = link_enabled ? 32'h0 : 32'hfff;
        ADDR_REPLAY_TIMEOUT: mask = 32'hff_ffff;
        ADDR_SWEEP_INTERVAL: mask = 32'hffff;
        ADDR_ACK_QUANTUM: mask = 32'hff;
        ADDR_CALENDAR_LO, ADDR_CALENDAR_HI: mask = 32'hffff_ffff;
        default: mask = (addr >= ADDR_QUEUE_QUANTUM && addr < ADDR_QUEUE_QUANTUM + 16) ? 32'hff : 32'h0;
      endcase
      if (mask == 0)
        return;
      if (addr == ADDR_REPLAY_TIMEOUT)
        timeout_changed = now;
      regs[addr] = data & mask;

      // link start
      if (addr == ADDR_CTRL && data[0] && !link_enabled) begin
        link_enabled = 1;
        next_new_seq = int'(regs[ADDR_SEQ_NEXT]);
        last_acked = (next_new_seq - 1) & 12'hfff;
        newest_sent = last_acked;
        in_stream = 0;
      end
      if (addr == ADDR_CTRL && !data[0])
        link_enabled = 0;
    endfunction

    function logic [31:0] read_value(logic [15:0] addr);
      if (addr == ADDR_ID)
        return ID_VALUE;
      if (regs.exists(addr))
        return regs[addr];
      return 0;
    endfunction

    function void take_read(logic [15:0] addr, logic [7:0] tag, byte mode, logic [31:0] expected);
      read_t read;
      if (mode == READ_SHADOW && ((addr >= ADDR_IN_FLIGHT && addr <= ADDR_STALE_ACK_COUNT)
                                  || (addr == ADDR_SEQ_NEXT && link_enabled)))
        mode = READ_UNCHECKED;
      read.tag = tag;
      read.addr = addr;
      read.mode = mode;
      read.expected = (mode == READ_SHADOW) ? read_value(addr) : expected;
      read.must_answer = (read_next == reads.size());
      reads.push_back(read);
    endfunction

    // Reads before position end that got no response were discarded
    function void resolve_reads(int stop, bit check);
      for (int i = read_next; i < stop; i++) begin
        if (check && reads[i].must_answer)
          fail($sformatf("configuration read of %04x (tag %02x) got no response", reads[i].addr, reads[i].tag));
        reads_dropped++;
      end
      if (stop > read_next)
        read_next = stop;
    endfunction

    function int outstanding_reads();
      return reads.size() - read_next;
    endfunction

    //--------------------------------------------------------------
    // One-word packets at the PHY
    //--------------------------------------------------------------

    function void take_display(logic [63:0] data, bit in_reset);
      display_t entry;
      if (display_index.exists(data)) begin
        fail($sformatf("bench fault: display packet %016x reused", data));
        return;
      end
      entry.data = data;
      entry.state = in_reset ? OPTIONAL : EXPECTED;
      entry.core_cleared = 0;
      displays.push_back(entry);
      display_index[data] = displays.size() - 1;
    endfunction

    function void check_display(logic [63:0] data);
      int index;
      if (!display_index.exists(data)) begin
        fail($sformatf("display packet %016x was never taken", data));
        return;
      end
      index = display_index[data];
      if (index < display_next) begin
        fail($sformatf("display packet %016x sent again or out of order", data));
        return;
      end
      if (displays[index].state == DEAD)
        fail($sformatf("display packet %016x sent after rst_core_n cleared it", data));
      for (int i = display_next; i < index; i++)
        if (displays[i].state == EXPECTED)
          fail($sformatf("display packet %016x sent before %016x", data, displays[i].data));
      display_next = index + 1;
    endfunction

    // A coalesced ack covers every owed ack of its hop up to the one whose
    // seq it carries. Optional owed acks in that range may have been lost,
    // so the count lies between the expected ones and the whole range.
    function void check_cack(logic [7:0] hop, int count, logic [15:0] seq);
      int last;
      int expected;
      int dead;
      last = -1;
      cacks_seen[hop]++;
      for (int i = owed_next[hop]; i < owed[hop].size(); i++)
        if (owed[hop][i].seq == seq) begin
          last = i;
          break;
        end
      if (last < 0) begin
        fail($sformatf("coalesced ack hop %0d seq %04x count %0d matches no uncovered owed ack", hop, seq, count));
        return;
      end
      if (count == 0) begin
        fail($sformatf("coalesced ack hop %0d seq %04x with count 0", hop, seq));
        return;
      end
      expected = 0;
      dead = 0;
      for (int i = owed_next[hop]; i <= last; i++) begin
        if (owed[hop][i].state == EXPECTED)
          expected++;
        if (owed[hop][i].state == DEAD)
          dead++;
      end
      if (owed[hop][last].state == DEAD)
        fail($sformatf("coalesced ack hop %0d covers owed seq %04x cleared by rst_core_n", hop, seq));
      if (count < expected)
        fail($sformatf("coalesced ack hop %0d seq %04x count %0d, but %0d owed acks up to it were expected",
                       hop, seq, count, expected));
      if (count > last - owed_next[hop] + 1 - dead)
        fail($sformatf("coalesced ack hop %0d seq %04x count %0d covers more than the %0d owed acks not yet covered",
                       hop, seq, count, last - owed_next[hop] + 1 - dead));
      owed_covered += count;
      owed_next[hop] = last + 1;
    endfunction

    // rst_rx_n fell: the newest events may still have been in the FIFO
    function void rx_reset();
      for (int s = 0; s < 4096; s++)
        if (ack_time[s] >= 0 && ack_event[s] > events_taken - LOST_EVENT_WINDOW)
          ack_doubtful[s] = 1;
      for (int h = 0; h < 256; h++)
        for (int i = owed_next[h]; i < owed[h].size(); i++)
          if (owed[h][i].state == EXPECTED && owed[h][i].event_index > events_taken - LOST_EVENT_WINDOW)
            owed[h][i].state = OPTIONAL;
      excuse_reads();
    endfunction

    function void check_response(logic [127:0] word);
      logic [7:0]  tag;
      logic [15:0] addr;
      int          index;
      tag = word[55:48];
      addr = word[47:32];
      index = -1;
      responses_seen++;
      for (int i = read_next; i < reads.size(); i++)
        if (reads[i].tag == tag && reads[i].addr == addr) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("configuration response tag %02x address %04x answers no pending read", tag, addr));
        return;
      end
      resolve_reads(index, 1);
      read_next = index + 1;
      if (reads[index].mode != READ_UNCHECKED && word[31:0] != reads[index].expected)
        fail($sformatf("read of %04x (tag %02x) returned %08x, expected %08x", addr, tag, word[31:0], reads[index].expected));
    endfunction

    //--------------------------------------------------------------
    // End of run
    //--------------------------------------------------------------

    // A flit never becomes expected again once it is sent, delivered or
    // optional, so the counts skip the prefix that is settled
    function int unsent_flits();
      int count;
      while (unsent_from < flits.size() && (flits[unsent_from].sent || flits[unsent_from].state != EXPECTED))
        unsent_from++;
      count = 0;
      for (int i = unsent_from; i < flits.size(); i++)
        if (!flits[i].sent && flits[i].state == EXPECTED)
          count++;
      return count;
    endfunction

    function int missing_flits();
      int count;
      while (missing_from < flits.size() && (flits[missing_from].delivered || flits[missing_from].state != EXPECTED))
        missing_from++;
      count = 0;
      for (int i = missing_from; i < flits.size(); i++)
        if (flits[i].state == EXPECTED && !flits[i].delivered)
          count++;
      return count;
    endfunction

    function int missing_displays();
      int count;
      count = 0;
      for (int i = display_next; i < displays.size(); i++)
        if (displays[i].state == EXPECTED)
          count++;
      return count;
    endfunction

    function int missing_owed();
      int count;
      count = 0;
      for (int h = 0; h < 256; h++)
        for (int i = owed_next[h]; i < owed[h].size(); i++)
          if (owed[h][i].state == EXPECTED)
            count++;
      return count;
    endfunction

    function void report_missing();
      int shown;
      shown = 0;
      foreach (flits[i])
        if (flits[i].state == EXPECTED && !flits[i].delivered && shown < 5) begin
          fail($sformatf("flit key %08x queue %0d never reached the far end (sent %0d)",
                         flits[i].data[31:0], flits[i].queue, flits[i].sent));
          shown++;
        end
      for (int i = display_next; i < displays.size(); i++)
        if (displays[i].state == EXPECTED) begin
          fail($sformatf("display packet %016x never sent", displays[i].data));
          break;
        end
      for (int h = 0; h < 256; h++)
        for (int i = owed_next[h]; i < owed[h].size(); i++)
          if (owed[h][i].state == EXPECTED) begin
            fail($sformatf("owed ack hop %0d seq %04x never covered", h, owed[h][i].seq));
            h = 256;
            break;
          end
    endfunction

  endclass

endpackage
