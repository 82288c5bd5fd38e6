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

  bit cut_watch;
  longint cut_edge_count;
  bit [31:0] cut_stream[BUSES][$];
  bit [1:0] cut_flags[BUSES][$];
  longint cut_edge[BUSES][$];
  int cut_budget[BUSES];
  int cut_at_pin[BUSES];
  Pdu cut_pdus[$];
  int cut_problems;

  // Coverage of the cut positions, for each reset combination
  bit cut_seen_stall[CUT_COMBOS][CUT_POSITIONS];
  bit cut_seen_flow[CUT_COMBOS][CUT_FLOW_POSITIONS];
  int cut_closings[CUT_COMBOS];
  int cut_lost[CUT_COMBOS];
  int cut_event_fates[3];

  // Record every beat that a controller takes, and hold ready once a bus has taken its budget.
  // The pins are sampled here as the port monitor samples them, before the edge's updates.
  // The edge count equals the bench's cycle once both have moved past an edge.
  always @(posedge clk_core) begin
    cut_edge_count++;
    if (cut_watch && quarter_phase) begin
      for (int b = 0; b < BUSES; b++) begin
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
  // after some beats, or not seen. Anything else is a fault that the controller can't reject.
  function automatic void cut_parse(int b, string where, output int fate[CUT_STREAM_PDUS], output int closings, output int stray);
    int current;
    int next;
    int beat;
    closings = 0;
    stray = 0;
    for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
      fate[i] = CUT_LOST;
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
          current = -1;
          beat = 0;
        end
        continue;
      end

      // A header opens the next PDU, and a header within a PDU joins two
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
      if (current < 0) begin
        current = cut_header_of(data, next);
        if (current < 0) begin
          fail($sformatf("%s, bus %0d: beat %08h opens none of the PDUs still owed", where, b, data));
          continue;
        end
        if (fate[current] == CUT_BROKEN) begin
          current = -1;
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
      fail($sformatf("%s, bus %0d: PDU %s left open after %0d beats, with no closing beat", where, b, cut_pdu_name(current), beat));
      fate[current] = CUT_BROKEN;
    end
  endfunction

  // Judge one bus after one reset against what the interface specification states
  function automatic void cut_judge(int combo, bit flow, int b, string where);
    int fate[CUT_STREAM_PDUS];
    int closings;
    int stray;
    int taken;
    int open_index;
    int open_beats;
    bit core;
    bit half;
    bit quarter;
    {core, half, quarter} = cut_combo_resets(combo);

    cut_parse(b, where, fate, closings, stray);
    for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
      if (fate[i] == CUT_WHOLE) begin
        cut_event_fates[0]++;
      end else if (fate[i] == CUT_LOST) begin
        cut_event_fates[2]++;
      end else if (fate[i] != CUT_BROKEN) begin
        cut_event_fates[1]++;
      end
    end

    // PDU open on the link when the reset pin fell, and its beats taken by then
    taken = cut_at_pin[b];
    open_index = -1;
    open_beats = 0;
    for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
      if (taken >= cut_base_of(i) && taken < cut_base_of(i) + cut_beats_of(i)) begin
        open_index = i;
        open_beats = taken - cut_base_of(i);
      end
    end

    if (stray > 0) begin
      fail($sformatf("%s, bus %0d: %0d closing beats with no PDU open (%0d beats taken at the reset)", where, b, stray, taken));
    end
    if (closings > 1) begin
      fail($sformatf("%s, bus %0d: %0d closing beats after one reset", where, b, closings));
    end

    for (int i = 0; i < CUT_STREAM_PDUS; i++) begin
      string name;
      name = $sformatf("%s, bus %0d (%0d beats taken at the reset): PDU %s", where, b, taken, cut_pdu_name(i));
      if (fate[i] == CUT_BROKEN) begin
        continue;
      end

      // Taken whole before the reset
      if (taken >= cut_base_of(i) + cut_beats_of(i)) begin
        if (fate[i] != CUT_WHOLE) begin
          fail($sformatf("%s, taken whole before the reset, reads as %0d", name, fate[i]));
        end
        continue;
      end

      // Cut at a beat, with the position counted for coverage
      if (fate[i] != CUT_WHOLE && fate[i] != CUT_LOST) begin
        int position;
        position = cut_base_of(i) + fate[i];
        cut_closings[combo]++;
        if (flow && position < CUT_FLOW_POSITIONS) begin
          cut_seen_flow[combo][position] = 1'b1;
        end
        if (!core && !quarter) begin
          fail($sformatf("%s cut after %0d beats by a half reset, which leaves the links running", name, fate[i]));
        end else if (!flow && i != open_index) begin
          fail($sformatf("%s cut after %0d beats, although it was not open on the link at the reset", name, fate[i]));
        end else if (!flow && !core && fate[i] != open_beats) begin
          fail($sformatf("%s cut after %0d beats, but %0d were taken before the quarter reset", name, fate[i], open_beats));
        end else if (!flow && fate[i] < open_beats) begin
          fail($sformatf("%s cut after %0d beats, fewer than the %0d taken before the reset", name, fate[i], open_beats));
        end
        continue;
      end

      // Open on the link at the reset in a held stream: a core or quarter reset must close it
      if (!flow && i == open_index && open_beats > 0 && (core || quarter)) begin
        string outcome;
        outcome = "was then lost";
        if (fate[i] == CUT_WHOLE) begin
          outcome = "was then sent whole";
        end
        fail($sformatf("%s was open with %0d of %0d beats taken and %s, with no closing beat",
                       name, open_beats, cut_beats_of(i), outcome));
        continue;
      end

      // Lost: only a core reset takes queued PDUs without a count
      if (fate[i] == CUT_LOST) begin
        cut_lost[combo]++;
        if (!core) begin
          fail($sformatf("%s never reached the controller, and a %s reset names no counter for it", name, cut_combo_name(combo)));
        end
      end
    end

    if (!flow && taken < CUT_POSITIONS) begin
      cut_seen_stall[combo][taken] = 1'b1;
    end
  endfunction

  function automatic bit [15:0] cut_entry_value(int index);
    return 16'h0F0 + 16'(index);
  endfunction

  // Queue A, B and C on every bus, with each link taking its budget of beats (-1 for all)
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

  // One reset against the stream. A held stream stops each bus at its budget of beats and keeps
  // ready low until the reset is over. A flowing stream lets bus b run from quarter edge b, so
  // that the reset falls at a different beat on each bus.
  task automatic cut_event(int combo, bit flow, int round, int length);
    bit core;
    bit half;
    bit quarter;
    int waited;
    longint released;
    string where;
    string kind;
    {core, half, quarter} = cut_combo_resets(combo);
    kind = "held";
    if (flow) begin
      kind = "flowing";
    end
    where = $sformatf("%s reset, %s stream %0d", cut_combo_name(combo), kind, round);

    wait_idle(4000);
    ticks(8);
    for (int b = 0; b < BUSES; b++) begin
      cut_stream[b].delete();
      cut_flags[b].delete();
      cut_edge[b].delete();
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
      bit ready_all;
      ready_all = 1'b1;
      for (int b = 0; b < BUSES; b++) begin
        if (cut_stream[b].size() != cut_budget[b] || !egress_valid[b]) begin
          ready_all = 1'b0;
        end
      end
      if (ready_all) begin
        break;
      end
      tick();
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("%s: the links did not stop at their budgets", where));
    end
    ticks(48);

    // Reset in a given phase of clk_quarter, with the links running from staggered edges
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
          ready_mode[step] = READY_ON;
          cut_budget[step] = -1;
        end
      end
      begin
        if (flow) begin
          ticks(4 * (round == 0 ? 10 : 26));
        end
        for (int b = 0; b < BUSES; b++) begin
          cut_at_pin[b] = cut_stream[b].size();
        end
        $display("[%0d] reset_cut: %s, %0d cycles from quarter phase %0d", cycle, where, length, (cycle + 1 - last_quarter_edge) % 4);
        fork
          pulse_resets(core, half, quarter, length);
          begin
            // Allow no PDU to vanish on the link
            #(drive_delay_ns / 4.0);
            for (int b = 0; b < BUSES; b++) begin
              model.lose_allowance[b] = 0;
            end
          end
        join
        released = core_sampled_high - 1;
        after_reset(core, half, quarter, released);
      end
    join

    // Hand the links back well after the reset, and reopen the ingress after a half reset
    ticks(40);
    for (int b = 0; b < BUSES; b++) begin
      cut_budget[b] = -1;
      ready_mode[b] = READY_ON;
    end
    if (half) begin
      axi_paused = 1'b0;
      enable_ingress(1'b1);
    end
    wait_idle(4000);
    ticks(120);
    timing_quiet = 1'b0;
    egress_hold_check = 1'b1;
    cut_watch = 1'b0;

    // What each controller saw, and each bus's CUT counter. A quarter reset clears CUT at the
    // quarter edge at which its logic enters reset, so a closing beat taken up to that edge
    // is no longer counted.
    cut_event_fates = '{0, 0, 0};
    for (int b = 0; b < BUSES; b++) begin
      cut_judge(combo, flow, b, where);
      if (quarter) begin
        int counted;
        counted = 0;
        foreach (cut_flags[b][i]) begin
          if (cut_flags[b][i][0] && cut_edge[b][i] >= quarter_low_from) begin
            counted++;
          end
        end
        model.cut[b] = counted;
      end
    end
    $display("[%0d] reset_cut: %s: %0d PDUs whole, %0d closed by a closing beat, %0d lost", cycle, where,
             cut_event_fates[0], cut_event_fates[1], cut_event_fates[2]);
    for (int b = 0; b < BUSES; b++) begin
      axi_expect(bus_register(b, REG_CUT), model.cut[b], $sformatf("%s: CUT(%0d)", where, b));
    end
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
      watchdog_cycles = 60000;
      start_run(20);
    end else begin
      watchdog_cycles = cycle + 60000;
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
      model.lose_allowance[b] = 0;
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
