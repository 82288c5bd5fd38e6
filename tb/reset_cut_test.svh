// Resets that cut a PDU at every beat of an egress link

  // Three PDUs follow each other on every bus in one queue: A of eight words, B of one word and
  // C of eight words. A cut position counts the beats of this stream that the controller took
  // before the reset, so positions 0 to 15 fall in A, 16 and 17 in B and 18 on in C.
  localparam int CUT_STREAM_PDUS = 3;
  localparam int CUT_POSITIONS = 19;
  localparam int CUT_FLOW_POSITIONS = 34;
  localparam int CUT_ENTRY = 40;
  localparam int CUT_COMBOS = 7;

  // Fate of one PDU of the stream on one bus, or the beats taken before its closing beat
  localparam int CUT_LOST = -1;
  localparam int CUT_WHOLE = 1000;
  localparam int CUT_BROKEN = 1001;
  localparam int CUT_OPEN = 2000;

  localparam bit [15:0] REG_RESET_DROPS = 16'h134;

  bit cut_watch;
  longint cut_edge_count;
  bit [31:0] cut_stream[BUSES][$];
  bit [1:0] cut_flags[BUSES][$];
  longint cut_edge[BUSES][$];
  int cut_budget[BUSES];
  Pdu cut_pdus[$];

  // Edges of the reset against the links, as core edge numbers: the last clk_quarter edge at
  // which a beat can be taken (n+3), the quiet span (n+4 to h) and the last edge at which a
  // closing beat owed after the reset is first offered. The specification's edges are those
  // at which the link launches a value, which the controller samples one quarter edge later.
  longint cut_stop_edge;
  longint cut_quiet_from;
  longint cut_quiet_to;
  longint cut_close_by;
  int cut_at_pin[BUSES];
  longint cut_offer_edge[BUSES];
  bit cut_offer_abort[BUSES];
  int cut_valid_in_reset[BUSES];
  int cut_lost_bus[BUSES];

  // Counter values after the last event
  bit [31:0] cut_sent_seen[BUSES];
  bit [31:0] cut_deadline_seen[BUSES];
  bit [31:0] cut_drops_seen[BUSES];

  // Coverage of the cut positions, for each reset combination
  bit cut_seen_stall[CUT_COMBOS][CUT_POSITIONS];
  bit cut_seen_flow[CUT_COMBOS][CUT_FLOW_POSITIONS];
  int cut_closings[CUT_COMBOS];
  int cut_lost[CUT_COMBOS];
  int cut_event_fates[4];

  // Start idle whatever the simulator puts in the bench's variables
  initial begin
    cut_watch = 1'b0;
    cut_edge_count = 0;
    cut_stop_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    cut_quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
    cut_quiet_to = -1;
    for (int b = 0; b < BUSES; b++) begin
      cut_budget[b] = -1;
      cut_offer_edge[b] = -1;
    end
    for (int combo = 0; combo < CUT_COMBOS; combo++) begin
      cut_closings[combo] = 0;
      cut_lost[combo] = 0;
      for (int k = 0; k < CUT_POSITIONS; k++) begin
        cut_seen_stall[combo][k] = 1'b0;
      end
      for (int k = 0; k < CUT_FLOW_POSITIONS; k++) begin
        cut_seen_flow[combo][k] = 1'b0;
      end
    end
  end

  // Record every beat that a controller takes and the first beat offered after the stop, and
  // hold ready once a bus has taken its budget. The pins are sampled here as the port monitor
  // samples them, before the edge's updates, and the edge count equals the bench's cycle once
  // both have moved past an edge.
  always @(posedge clk_core) begin
    cut_edge_count++;
    if (cut_watch && quarter_phase) begin
      for (int b = 0; b < BUSES; b++) begin
        if (egress_valid[b]) begin
          if (cut_edge_count >= cut_quiet_from && cut_edge_count <= cut_quiet_to) begin
            cut_valid_in_reset[b]++;
          end
          if (cut_offer_edge[b] < 0 && cut_edge_count > cut_stop_edge) begin
            cut_offer_edge[b] = cut_edge_count;
            cut_offer_abort[b] = egress_abort[b];
          end
        end
        if (egress_valid[b] && egress_ready[b]) begin
          cut_stream[b].push_back(egress_data[32*b +: 32]);
          cut_flags[b].push_back({egress_last[b], egress_abort[b]});
          cut_edge[b].push_back(cut_edge_count);
          if (cut_budget[b] >= 0 && cut_stream[b].size() >= cut_budget[b]) begin
            ready_mode[b] = READY_OFF;
          end
        end
      end
    end
  end

  function automatic string cut_combo_name(int combo);
    case (combo)
      0: return "quarter";
      1: return "core";
      2: return "half";
      3: return "core+quarter";
      4: return "half+quarter";
      5: return "core+half";
      default: return "core+half+quarter";
    endcase
  endfunction

  function automatic bit [2:0] cut_combo_resets(int combo);
    case (combo)
      0: return 3'b001;
      1: return 3'b100;
      2: return 3'b010;
      3: return 3'b101;
      4: return 3'b011;
      5: return 3'b110;
      default: return 3'b111;
    endcase
  endfunction

  function automatic string cut_pdu_name(int index);
    case (index)
      0: return "A";
      1: return "B";
      default: return "C";
    endcase
  endfunction

  function automatic int cut_beats_of(int index);
    return 2 * cut_pdus[index].routed_words();
  endfunction

  // First beat of the stream that belongs to a PDU
  function automatic int cut_base_of(int index);
    int base;
    base = 0;
    for (int i = 0; i < index; i++) begin
      base += cut_beats_of(i);
    end
    return base;
  endfunction

  // Beat of a PDU as the controller must see it. The remaining lifetime in beat 1 is judged
  // by the model, so only its other bits are given here, with the mask.
  function automatic bit [31:0] cut_beat(int index, int beat, output bit [31:0] mask);
    Pdu pdu;
    bit [63:0] value;
    bit [5:0] length;
    bit [63:0] word;
    pdu = cut_pdus[index];
    value = pdu.versions[0];
    length = 6'(8 * pdu.routed_words() - 1);
    mask = 32'hFFFF_FFFF;
    if (beat == 0) begin
      return {length[4:0], entry_ident(value), entry_rewrite(value)};
    end
    if (beat == 1) begin
      mask = 32'hFFFC_0001;
      return {31'd0, length[5]};
    end
    word = pdu.words[beat / 2];
    return (beat % 2 == 0) ? word[31:0] : word[63:32];
  endfunction

  function automatic bit cut_beat_matches(int index, int beat, bit [31:0] data);
    bit [31:0] mask;
    bit [31:0] expected;
    if (beat >= cut_beats_of(index)) begin
      return 1'b0;
    end
    expected = cut_beat(index, beat, mask);
    return ((data ^ expected) & mask) == 0;
  endfunction

  function automatic int cut_header_of(bit [31:0] data, int from);
    for (int i = from; i < cut_pdus.size(); i++) begin
      if (cut_beat_matches(i, 0, data)) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Read what the controller of one bus saw as PDUs: each one whole, ended by a closing beat
  // after some beats, left open, or not seen. Anything else is a fault that a controller can't
  // reject.
  function automatic void cut_parse(int b, string where, output int fate[CUT_STREAM_PDUS], output longint close_edge[CUT_STREAM_PDUS],
                                    output int closings, output int stray);
    int current;
    int next;
    int beat;
    closings = 0;
    stray = 0;
    for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
      fate[i] = CUT_LOST;
      close_edge[i] = -1;
    end
    current = -1;
    next = 0;
    beat = 0;
    for (int i = 0; i < cut_stream[b].size(); i++) begin
      bit [31:0] data;
      bit last;
      bit abort;
      data = cut_stream[b][i];
      last = cut_flags[b][i][1];
      abort = cut_flags[b][i][0];

      // Closing beat
      if (abort) begin
        closings++;
        if (!last || data != 0) begin
          fail($sformatf("%s, bus %0d: closing beat with last %0d and data %08h", where, b, last, data));
        end
        if (current < 0) begin
          stray++;
        end else begin
          fate[current] = beat;
          close_edge[current] = cut_edge[b][i];
          current = -1;
          beat = 0;
        end
        continue;
      end

      // A header inside a PDU joins two PDUs
      if (current >= 0 && !cut_beat_matches(current, beat, data)) begin
        int joined;
        joined = cut_header_of(data, current + 1);
        if (joined >= 0) begin
          fail($sformatf("%s, bus %0d: PDU %s joined to PDU %s after %0d of its %0d beats, with no closing beat between",
                         where, b, cut_pdu_name(current), cut_pdu_name(joined), beat, cut_beats_of(current)));
        end else begin
          bit [31:0] mask;
          fail($sformatf("%s, bus %0d: beat %0d of PDU %s reads %08h, expected %08h", where, b, beat, cut_pdu_name(current),
                         data, cut_beat(current, beat, mask)));
        end
        fate[current] = CUT_BROKEN;
        current = -1;
        beat = 0;
      end

      // A header opens one of the PDUs still owed
      if (current < 0) begin
        current = cut_header_of(data, next);
        if (current < 0) begin
          fail($sformatf("%s, bus %0d: beat %08h opens none of the PDUs still owed", where, b, data));
          continue;
        end
        next = current + 1;
        beat = 0;
      end

      // Last beat, where the PDU must be whole
      if (last) begin
        if (beat == cut_beats_of(current) - 1) begin
          fate[current] = CUT_WHOLE;
        end else begin
          fail($sformatf("%s, bus %0d: PDU %s ended by egress_last without egress_abort after %0d of %0d beats",
                         where, b, cut_pdu_name(current), beat + 1, cut_beats_of(current)));
          fate[current] = CUT_BROKEN;
        end
        current = -1;
        beat = 0;
        continue;
      end
      beat++;
    end
    if (current >= 0) begin
      fate[current] = CUT_OPEN + beat;
    end
  endfunction

  function automatic string cut_fate_text(int fate);
    if (fate == CUT_WHOLE) begin
      return "sent whole";
    end
    if (fate == CUT_LOST) begin
      return "never seen";
    end
    if (fate == CUT_BROKEN) begin
      return "broken";
    end
    if (fate >= CUT_OPEN) begin
      return $sformatf("left open after %0d beats", fate - CUT_OPEN);
    end
    return $sformatf("closed after %0d beats", fate);
  endfunction

  function automatic bit cut_is_closed(int fate);
    return fate >= 0 && fate < CUT_WHOLE;
  endfunction

  // Data beats taken up to an edge
  function automatic int cut_taken_by(int b, longint edge_index);
    int count;
    count = 0;
    foreach (cut_stream[b][i]) begin
      if (cut_edge[b][i] <= edge_index && !cut_flags[b][i][0]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Judge one bus after one reset against the interface specification, Resets
  function automatic void cut_judge(int combo, bit flow, int b, string where);
    int fate[CUT_STREAM_PDUS];
    longint close_edge[CUT_STREAM_PDUS];
    int closings;
    int stray;
    int at_pin;
    int at_stop;
    int first_short;
    bit core;
    bit half;
    bit quarter;
    bit all_three;
    bit close_owed;
    string head;
    {core, half, quarter} = cut_combo_resets(combo);
    all_three = core && half && quarter;

    cut_parse(b, where, fate, close_edge, closings, stray);
    for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
      if (fate[i] == CUT_WHOLE) begin
        cut_event_fates[0]++;
      end else if (cut_is_closed(fate[i])) begin
        cut_event_fates[1]++;
      end else if (fate[i] >= CUT_OPEN) begin
        cut_event_fates[2]++;
      end else if (fate[i] == CUT_LOST) begin
        cut_event_fates[3]++;
      end
    end

    at_pin = cut_at_pin[b];
    at_stop = cut_taken_by(b, cut_stop_edge);
    head = $sformatf("%s, bus %0d (%0d beats taken at the reset pin)", where, b, at_pin);
    if (quarter) begin
      head = $sformatf("%s, bus %0d (%0d beats taken at the reset pin, %0d by edge n+3)", where, b, at_pin, at_stop);
    end
    cut_lost_bus[b] = 0;
    if (!flow && at_pin < CUT_POSITIONS) begin
      cut_seen_stall[combo][at_pin] = 1'b1;
    end

    if (stray > 0) begin
      fail($sformatf("%s: %0d closing beats with no PDU open", head, stray));
    end
    if (closings > 1) begin
      fail($sformatf("%s: %0d closing beats after one reset", head, closings));
    end
    if (quarter && cut_valid_in_reset[b] > 0) begin
      fail($sformatf("%s: egress_valid high at %0d clk_quarter edges from n+4 to h", head, cut_valid_in_reset[b]));
    end

    for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
      if (cut_is_closed(fate[i])) begin
        int position;
        position = cut_base_of(i) + fate[i];
        cut_closings[combo]++;
        if (flow && position < CUT_FLOW_POSITIONS) begin
          cut_seen_flow[combo][position] = 1'b1;
        end
      end
    end

    // Half reset alone: the links run on
    if (!core && !quarter) begin
      for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
        if (fate[i] != CUT_WHOLE && fate[i] != CUT_BROKEN) begin
          fail($sformatf("%s: PDU %s %s under a half reset, which leaves the links running", head, cut_pdu_name(i), cut_fate_text(fate[i])));
        end
      end
      return;
    end

    // Quarter reset without the core reset. PDUs taken whole by n+3 are sent, the one open
    // after n+3 ends with the closing beat that the link offers first after the reset, those
    // taken for the link with no beat taken are dropped and counted, and those behind them wait.
    if (!core) begin
      bit sent_behind;
      sent_behind = 1'b0;
      close_owed = 1'b0;
      for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
        string name;
        int base;
        name = $sformatf("%s: PDU %s", head, cut_pdu_name(i));
        base = cut_base_of(i);
        if (fate[i] == CUT_BROKEN) begin
          continue;
        end
        if (at_stop >= base + cut_beats_of(i)) begin
          if (fate[i] != CUT_WHOLE) begin
            fail($sformatf("%s, taken whole by n+3, %s", name, cut_fate_text(fate[i])));
          end
        end else if (at_stop > base) begin
          close_owed = 1'b1;
          if (fate[i] != at_stop - base) begin
            fail($sformatf("%s was open after n+3 with %0d of %0d beats taken, and %s", name, at_stop - base, cut_beats_of(i),
                           cut_fate_text(fate[i])));
          end
        end else if (fate[i] == CUT_LOST) begin
          cut_lost_bus[b]++;
          if (sent_behind) begin
            fail($sformatf("%s was dropped although a PDU queued behind it was sent", name));
          end
        end else if (fate[i] == CUT_WHOLE) begin
          sent_behind = 1'b1;
        end else begin
          fail($sformatf("%s, not started by n+3, %s", name, cut_fate_text(fate[i])));
        end
      end
      if (cut_lost_bus[b] > 3) begin
        fail($sformatf("%s: %0d PDUs dropped, more than the three that a link can hold", head, cut_lost_bus[b]));
      end
      if (close_owed) begin
        if (cut_offer_edge[b] < 0 || !cut_offer_abort[b]) begin
          fail($sformatf("%s: the first beat offered after the reset is not the closing beat", head));
        end else if (cut_offer_edge[b] > cut_close_by) begin
          fail($sformatf("%s: closing beat first offered at edge %0d, after edge %0d (h+7)", head, cut_offer_edge[b], cut_close_by));
        end
      end
      cut_lost[combo] += cut_lost_bus[b];
      return;
    end

    // Core reset, alone or with others. It discards every PDU held in the partition, so once
    // one PDU is cut or missing, no later one may arrive. A PDU open on the link is closed by
    // one closing beat, except after a reset of all three domains, which closes nothing after
    // the reset.
    first_short = -1;
    close_owed = 1'b0;
    for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
      string name;
      int base;
      name = $sformatf("%s: PDU %s", head, cut_pdu_name(i));
      base = cut_base_of(i);
      if (fate[i] == CUT_BROKEN) begin
        continue;
      end
      if (fate[i] == CUT_LOST) begin
        cut_lost[combo]++;
      end
      if (at_pin >= base + cut_beats_of(i)) begin
        if (fate[i] != CUT_WHOLE) begin
          fail($sformatf("%s, taken whole before the reset, %s", name, cut_fate_text(fate[i])));
        end
        continue;
      end
      if (first_short >= 0 && fate[i] != CUT_LOST) begin
        fail($sformatf("%s %s after PDU %s was cut or discarded by the core reset", name, cut_fate_text(fate[i]), cut_pdu_name(first_short)));
        continue;
      end
      if (fate[i] != CUT_WHOLE) begin
        first_short = i;
      end

      // Held stream: the PDU open at the pin is closed after exactly its beats under a quarter
      // reset, after at least them under a core reset alone, and not after all three
      if (!flow) begin
        if (at_pin > base) begin
          if (all_three) begin
            if (fate[i] != CUT_OPEN + at_pin - base) begin
              fail($sformatf("%s was open with %0d beats taken and %s, where a reset of all three domains closes nothing",
                             name, at_pin - base, cut_fate_text(fate[i])));
            end
          end else if (!cut_is_closed(fate[i]) || fate[i] < at_pin - base || (quarter && fate[i] != at_pin - base)) begin
            fail($sformatf("%s was open with %0d of %0d beats taken and %s", name, at_pin - base, cut_beats_of(i), cut_fate_text(fate[i])));
          end
          if (quarter && !all_three) begin
            close_owed = 1'b1;
          end
        end else if (fate[i] != CUT_LOST) begin
          fail($sformatf("%s, not started at the reset, %s, although the core reset discards it", name, cut_fate_text(fate[i])));
        end
        continue;
      end

      // Flowing stream with the quarter reset: nothing of the PDU is taken after n+3 but its
      // closing beat, which is taken by n+3 or is the first beat offered after the reset
      if (quarter && at_stop > base && at_stop < base + cut_beats_of(i)) begin
        if (cut_is_closed(fate[i]) && close_edge[i] <= cut_stop_edge) begin
          continue;
        end
        if (all_three) begin
          if (fate[i] != CUT_OPEN + at_stop - base) begin
            fail($sformatf("%s was open after n+3 with %0d beats taken and %s, where a reset of all three domains closes nothing",
                           name, at_stop - base, cut_fate_text(fate[i])));
          end
        end else begin
          close_owed = 1'b1;
          if (fate[i] != at_stop - base) begin
            fail($sformatf("%s was open after n+3 with %0d of %0d beats taken, and %s", name, at_stop - base, cut_beats_of(i),
                           cut_fate_text(fate[i])));
          end
        end
        continue;
      end
      if (quarter && at_stop <= base && fate[i] != CUT_LOST) begin
        fail($sformatf("%s, not started by n+3, %s, although the core reset discards it", name, cut_fate_text(fate[i])));
        continue;
      end
      if (fate[i] >= CUT_OPEN) begin
        fail($sformatf("%s %s, with no closing beat", name, cut_fate_text(fate[i])));
      end
    end

    // A closing beat owed after the reset is the first beat offered, in time, and nothing at
    // all is offered after a reset of all three domains or when no closing beat is owed
    if (quarter) begin
      if (close_owed) begin
        if (cut_offer_edge[b] < 0 || !cut_offer_abort[b]) begin
          fail($sformatf("%s: the first beat offered after the resets is not the closing beat", head));
        end else if (cut_offer_edge[b] > cut_close_by) begin
          fail($sformatf("%s: closing beat first offered at edge %0d, after edge %0d", head, cut_offer_edge[b], cut_close_by));
        end
      end else if (cut_offer_edge[b] >= 0) begin
        string offered;
        offered = "data";
        if (cut_offer_abort[b]) begin
          offered = "closing";
        end
        fail($sformatf("%s: a %s beat offered at edge %0d after the resets, with nothing owed", head, offered, cut_offer_edge[b]));
      end
    end
  endfunction

  function automatic bit [15:0] cut_entry_value(int index);
    return 16'h0F0 + 16'(index);
  endfunction

  // Wait until the links are quiet and the model owes nothing that a reset did not allow to go
  task automatic cut_wait_quiet(int limit);
    longint start;
    int quiet;
    start = cycle;
    quiet = 0;
    wait_ingress_idle();
    while (1) begin
      tick();
      quiet = (egress_valid == 0) ? quiet + 1 : 0;
      if (quiet >= 40 && model.pending_count() == 0) begin
        break;
      end
      if (quiet >= 200 && model.only_droppable()) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("reset_cut: links not quiet after %0d cycles, %0d copies pending", limit, model.pending_count()));
        break;
      end
    end
  endtask

  // Queue A, B and C on every bus
  task automatic cut_send_stream();
    cut_pdus.delete();
    for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
      Pdu pdu;
      pdu = new_pdu(CUT_ENTRY + i, (i == 1) ? 1 : 8, $sformatf("reset cut %s", cut_pdu_name(i)));
      cut_pdus.push_back(pdu);
      send(pdu);
    end
    wait_ingress_idle();
  endtask

  // Read the counters of every bus after an event. Under a quarter reset alone every PDU of
  // the stream is counted exactly once in SENT, DEADLINE_DROPS, RESET_DROPS or CUT.
  task automatic cut_counters(int combo, string where, bit [31:0] early[BUSES]);
    bit core;
    bit half;
    bit quarter;
    {core, half, quarter} = cut_combo_resets(combo);
    for (int b = 0; b < BUSES; b++) begin
      bit [31:0] cut_value;
      bit [31:0] drops;
      bit [31:0] sent;
      bit [31:0] late;
      string name;
      name = $sformatf("%s, bus %0d", where, b);
      axi_read(bus_register(b, REG_CUT), cut_value);
      axi_read(bus_register(b, REG_RESET_DROPS), drops);
      axi_read(bus_register(b, REG_SENT), sent);
      axi_read(bus_register(b, REG_DEADLINE_DROPS), late);
      if (cut_value != model.cut[b]) begin
        fail($sformatf("%s: CUT reads %0d, and %0d closing beats were taken since the quarter reset", name, cut_value, model.cut[b]));
      end
      if (core) begin
        if (drops != 0) begin
          fail($sformatf("%s: RESET_DROPS reads %0d after a core reset", name, drops));
        end
      end else begin
        if (drops - cut_drops_seen[b] != cut_lost_bus[b]) begin
          fail($sformatf("%s: RESET_DROPS moved by %0d, and %0d PDUs never reached the controller", name, drops - cut_drops_seen[b],
                         cut_lost_bus[b]));
        end
        if (quarter && drops != early[b]) begin
          fail($sformatf("%s: RESET_DROPS read %0d after the pin rose, and %0d later", name, early[b], drops));
        end
        if (quarter && (sent - cut_sent_seen[b]) + (late - cut_deadline_seen[b]) + (drops - cut_drops_seen[b]) + cut_value != CUT_STREAM_PDUS) begin
          fail($sformatf("%s: %0d PDUs queued, counted %0d in SENT, %0d in DEADLINE_DROPS, %0d in RESET_DROPS and %0d in CUT",
                         name, CUT_STREAM_PDUS, sent - cut_sent_seen[b], late - cut_deadline_seen[b], drops - cut_drops_seen[b], cut_value));
        end
      end
      cut_sent_seen[b] = sent;
      cut_deadline_seen[b] = late;
      cut_drops_seen[b] = drops;
    end
  endtask

  // One reset against the stream. A held stream stops each bus at its budget of beats and keeps
  // ready low until the reset is over. A flowing stream lets bus b run from the b-th quarter
  // edge, so that the reset falls at a different beat on each bus.
  task automatic cut_event(int combo, bit flow, int round, int length);
    bit core;
    bit half;
    bit quarter;
    int waited;
    longint released;
    bit [31:0] early[BUSES];
    string where;
    string kind;
    {core, half, quarter} = cut_combo_resets(combo);
    kind = "held";
    if (flow) begin
      kind = "flowing";
    end
    where = $sformatf("%s reset, %s stream %0d", cut_combo_name(combo), kind, round);

    // Hold every link at its budget, then queue the stream
    cut_wait_quiet(4000);
    ticks(8);
    cut_stop_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    cut_quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
    cut_quiet_to = -1;
    for (int b = 0; b < BUSES; b++) begin
      cut_stream[b].delete();
      cut_flags[b].delete();
      cut_edge[b].delete();
      cut_offer_edge[b] = -1;
      cut_offer_abort[b] = 1'b0;
      cut_valid_in_reset[b] = 0;
      cut_budget[b] = 0;
      if (!flow) begin
        cut_budget[b] = (b + 16 * round + 5 * combo) % CUT_POSITIONS;
      end
      ready_mode[b] = (cut_budget[b] > 0) ? READY_ON : READY_OFF;
    end
    cut_watch = 1'b1;
    tick_quarter();
    tick();
    cut_send_stream();

    // Wait until every bus holds its budget with the next beat offered, and the FIFOs are full
    waited = 0;
    while (waited < 2000) begin
      bit holding;
      holding = 1'b1;
      for (int b = 0; b < BUSES; b++) begin
        if (cut_stream[b].size() != cut_budget[b] || !egress_valid[b]) begin
          holding = 1'b0;
        end
      end
      if (holding) begin
        break;
      end
      tick();
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("%s: the links did not stop at their budgets", where));
    end
    ticks(48);

    // Reset in a given phase of clk_quarter. A flowing stream starts its links one quarter edge
    // apart and meets the reset 10 or 26 quarter cycles later.
    tick_until(quarter_at_or_after(cycle + 2) + (combo + round) % 4);
    if (half) begin
      axi_pause();
    end
    timing_quiet = 1'b1;
    egress_hold_check = 1'b0;
    fork
      if (flow) begin
        for (int step = 0; step < BUSES; step++) begin
          tick_quarter();
          cut_budget[step] = -1;
          ready_mode[step] = READY_ON;
        end
      end
      begin
        longint first_quarter;
        longint high_quarter;
        if (flow) begin
          ticks(4 * (round == 0 ? 10 : 26));
        end
        for (int b = 0; b < BUSES; b++) begin
          cut_at_pin[b] = cut_stream[b].size();
        end

        // Edges n, n+3 and h of the interface specification, and the time of the closing beat
        first_quarter = quarter_at_or_after(cycle + 1);
        high_quarter = quarter_at_or_after(cycle + length + 1);
        if (quarter) begin
          cut_stop_edge = first_quarter + 12;
          cut_quiet_from = first_quarter + 16;
          cut_quiet_to = high_quarter;
        end
        cut_close_by = high_quarter + 28;
        if (core && cycle + length + 1 + 38 > cut_close_by) begin
          cut_close_by = cycle + length + 1 + 38;
        end
        $display("[%0d] reset_cut: %s, %0d cycles from quarter phase %0d", cycle, where, length, (cycle + 1 - last_quarter_edge) % 4);
        pulse_resets(core, half, quarter, length);
        released = core_sampled_high - 1;
        after_reset(core, half, quarter, released);
      end
    join

    // RESET_DROPS has its final value once the pin has risen
    if (half) begin
      axi_paused = 1'b0;
    end
    if (quarter && !core) begin
      for (int b = 0; b < BUSES; b++) begin
        axi_read(bus_register(b, REG_RESET_DROPS), early[b]);
      end
    end
    if (core && half && quarter) begin
      for (int b = 0; b < BUSES; b++) begin
        partial_abandon[b] = 1'b1;
      end
    end

    // Hand the links back after the reset, and reopen the ingress after a half reset
    ticks(40);
    for (int b = 0; b < BUSES; b++) begin
      cut_budget[b] = -1;
      ready_mode[b] = READY_ON;
    end
    if (half) begin
      enable_ingress(1'b1);
    end
    cut_wait_quiet(4000);
    ticks(120);
    timing_quiet = 1'b0;
    egress_hold_check = 1'b1;
    cut_watch = 1'b0;

    // What each controller saw. A quarter reset clears CUT with the reset, so only the closing
    // beats taken after n+3 stay counted.
    cut_event_fates = '{0, 0, 0, 0};
    for (int b = 0; b < BUSES; b++) begin
      cut_judge(combo, flow, b, where);
      if (quarter) begin
        int counted;
        counted = 0;
        foreach (cut_flags[b][i]) begin
          if (cut_flags[b][i][0] && cut_edge[b][i] > cut_stop_edge) begin
            counted++;
          end
        end
        model.cut[b] = counted;
      end
    end
    // Settle the copies that the reset dropped or discarded before the next reset
    model.finish();
    $display("[%0d] reset_cut: %s: %0d PDUs whole, %0d closed by a closing beat, %0d left open, %0d not seen", cycle, where,
             cut_event_fates[0], cut_event_fates[1], cut_event_fates[2], cut_event_fates[3]);
    cut_counters(combo, where, early);
  endtask

  task automatic cut_report(int combo);
    string held;
    string flowing;
    int held_count;
    held = "";
    flowing = "";
    held_count = 0;
    for (int k = 0; k < CUT_POSITIONS; k++) begin
      if (cut_seen_stall[combo][k]) begin
        held_count++;
      end else begin
        held = {held, $sformatf(" %0d", k)};
      end
    end
    for (int k = 0; k < CUT_FLOW_POSITIONS; k++) begin
      if (cut_seen_flow[combo][k]) begin
        flowing = {flowing, $sformatf(" %0d", k)};
      end
    end
    if (held != "") begin
      held = {", missing", held};
    end
    if (flowing == "") begin
      flowing = " none";
    end
    $display("[%0d] reset_cut: %s: held stream judged at %0d of %0d positions%s; flowing stream cut at%s; %0d closing beats, %0d PDUs lost",
             cycle, cut_combo_name(combo), held_count, CUT_POSITIONS, held, flowing, cut_closings[combo], cut_lost[combo]);
    if (held_count != CUT_POSITIONS) begin
      fail($sformatf("reset_cut: %s: held stream not judged at every position (%s)", cut_combo_name(combo), held));
    end
  endtask

  // Every single reset and every combination, each against held and flowing streams
  task automatic test_reset_cut();
    int only;
    if (!judge) begin
      watchdog_cycles = 100000;
      start_run(20);
    end else begin
      watchdog_cycles = cycle + 100000;
    end
    cut_edge_count = cycle;
    if (!$value$plusargs("cut_combo=%d", only)) begin
      only = -1;
    end
    ingress_exact = 1'b0;
    for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
      table_write(CUT_ENTRY + i, entry(16'hFFFF, 0, cut_entry_value(i), 16'h4000));
    end
    enable_ingress(1'b1);
    ticks(30);
    for (int b = 0; b < BUSES; b++) begin
      axi_read(bus_register(b, REG_SENT), cut_sent_seen[b]);
      axi_read(bus_register(b, REG_DEADLINE_DROPS), cut_deadline_seen[b]);
      axi_read(bus_register(b, REG_RESET_DROPS), cut_drops_seen[b]);
    end
    $display("[%0d] reset_cut: PDUs of 8, 1 and 8 words on every bus, cut under each reset and each combination", cycle);

    for (int combo = 0; combo < CUT_COMBOS; combo++) begin
      if (only >= 0 && combo != only) begin
        continue;
      end
      cut_event(combo, 1'b0, 0, RESET_MIN_CYCLES);
      cut_event(combo, 1'b0, 1, 20);
      cut_event(combo, 1'b1, 0, RESET_MIN_CYCLES);
      cut_event(combo, 1'b1, 1, 16);
      drain(4000);
      check_counters($sformatf("reset_cut, %s", cut_combo_name(combo)));
      cut_report(combo);
    end
  endtask
