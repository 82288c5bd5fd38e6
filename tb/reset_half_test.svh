// Half resets at the ingress cut record and the AXI4-Lite port

  localparam int HALF_ENTRY_CUT = 1;
  localparam int HALF_ENTRY_NEXT = 2;
  localparam int HALF_ENTRY_READ = 5;
  localparam int HALF_ENTRY_TABLE = 91;
  localparam bit [63:0] HALF_TABLE_VALUE = 64'h891A_0AA9_C401_0004;
  localparam bit [31:0] HALF_STAGED_LOW = 32'hDEAD_0000;
  localparam bit [31:0] HALF_WRITE_HIGH = 32'h0000_BEEF;

  // Core edges from n, the first clk_half edge that samples rst_half_n low, to the half domain's
  // entry into reset
  localparam int HALF_ENTRY_EDGES = 12;

  // Ingress words driven by the test itself. They are driven later in the cycle than the
  // source's, so they win while raw_ingress is set.
  bit raw_ingress;
  bit raw_valid;
  bit raw_last;
  bit [63:0] raw_data;

  // Egress beats taken while half_watch is set
  bit half_watch;
  int half_beats_seen;

  initial begin
    raw_ingress = 1'b0;
    raw_valid = 1'b0;
    raw_last = 1'b0;
    raw_data = 0;
    half_watch = 1'b0;
    half_beats_seen = 0;
    forever begin
      @(posedge clk_core);
      #(2.0 * drive_delay_ns);
      if (raw_ingress) begin
        ingress_valid = raw_valid;
        ingress_data = raw_data;
        ingress_last = raw_last;
      end
    end
  end

  always @(posedge clk_core) begin
    if (half_watch && quarter_phase) begin
      for (int b = 0; b < BUSES; b++) begin
        if (egress_valid[b] && egress_ready[b]) begin
          half_beats_seen++;
        end
      end
    end
  end

  // Core edge at which a half reset ends
  function automatic longint half_reset_end(longint first_low, int length);
    return first_low + HALF_ENTRY_EDGES + 2 * ((length + 1) / 2);
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress cut record against a half reset
  //
  // A core reset cuts an 8-word PDU for entry 1 after its header and two more words, and ends at
  // core edge R. In the shape HALF_AFTER_CORE the half pin is first sampled low at R + offset
  // after the core pin has risen, and in the others both pins fall together, or a half pulse
  // falls inside a longer core pulse. Where the record is kept, the source sends the five words
  // that it held back, the first with 2 in bits 8:0, and the top must discard them. Where it is
  // dropped, the source starts a new PDU instead, which must be routed.

  localparam int HALF_AFTER_CORE = 0;
  localparam int HALF_WITH_CORE = 1;
  localparam int HALF_INSIDE_CORE = 2;

  task automatic half_cut_case(string name, int shape, int offset, bit kept);
    bit [63:0] words[8];
    bit [31:0] pdus_before;
    bit [31:0] cut_before;
    bit [31:0] value;
    longint core_end;
    longint core_last_low;
    longint half_low;
    int accepted;
    int waited;
    bit header_on_half;
    string where;
    Pdu next_pdu;
    where = $sformatf("reset_half cut, %s", name);

    // Build the words of the cut PDU
    words[0] = {net_time, 7'(random32()), 9'(HALF_ENTRY_CUT)};
    for (int w = 1; w < 8; w++) begin
      words[w] = {4'hD, 4'(w), 24'(random32()), random32()};
    end
    words[3] = {net_time, 7'(random32()), 9'(HALF_ENTRY_NEXT)};

    // Take the ingress pins from the source
    wait_quiet(3000);
    axi_pause();
    timing_quiet = 1'b1;
    egress_hold_check = 1'b0;
    half_beats_seen = 0;
    half_watch = 1'b1;
    raw_valid = 1'b0;
    raw_last = 1'b0;
    raw_ingress = 1'b1;

    // Offer the header for an edge of the parity that puts R + offset on a clk_half edge
    header_on_half = (shape != HALF_AFTER_CORE) || (offset % 2 != 0);
    waited = 0;
    while (!(ingress_ready && ((half_at_or_after(cycle + 1) == cycle + 1) == header_on_half)) && waited < 400) begin
      tick();
      waited++;
    end
    raw_data = words[0];
    raw_valid = 1'b1;
    tick();
    if (!ing_handshake) begin
      fail($sformatf("%s: header not accepted at %0d", where, cycle));
    end
    raw_valid = 1'b0;
    ticks(2);

    // Reset the core domain from n, three edges after the header, and offer words 1 and 2 at n
    // and n+2
    $display("[%0d] %s: header accepted at %0d, rst_core_n first sampled low at %0d", cycle, where, cycle - 2, cycle + 1);
    half_low = -1;
    fork
      begin
        if (shape == HALF_WITH_CORE) begin
          pulse_resets(1'b1, 1'b1, 1'b0, RESET_MIN_CYCLES);
        end else if (shape == HALF_INSIDE_CORE) begin
          fork
            pulse_resets(1'b1, 1'b0, 1'b0, 2 * RESET_MIN_CYCLES);
            begin
              ticks(4);
              rst_half_n = 1'b0;
              ticks(RESET_MIN_CYCLES);
              rst_half_n = 1'b1;
            end
          join
        end else begin
          pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN_CYCLES);
        end
        core_last_low = core_sampled_high - 1;
        core_end = core_last_low + CORE_QUIESCE + 3;
        if (shape == HALF_AFTER_CORE) begin
          fork
            after_reset(1'b1, 1'b0, 1'b0, core_last_low);
            begin
              wait_edge(core_end + offset - 1);
              half_low = cycle + 1;
              $display("[%0d] %s: core reset ends at R = %0d, rst_half_n first sampled low at R%s%0d", cycle, where, core_end,
                       (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
              pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN_CYCLES);
            end
          join
          after_reset(1'b0, 1'b1, 1'b0, 0);
        end else begin
          after_reset(1'b1, 1'b1, 1'b0, core_last_low);
        end
      end
      begin
        raw_data = words[1];
        raw_valid = 1'b1;
        tick();
        if (!ing_handshake) begin
          fail($sformatf("%s: word 1 not accepted at %0d, the edge that first samples rst_core_n low", where, cycle));
        end
        raw_valid = 1'b0;
        tick();
        raw_data = words[2];
        raw_valid = 1'b1;
        tick();
        if (!ing_handshake) begin
          fail($sformatf("%s: word 2 not accepted at %0d, two edges after rst_core_n is first sampled low", where, cycle));
        end
        raw_valid = 1'b0;
      end
    join

    // Enable the ingress again once both resets have ended
    if (half_low >= 0) begin
      tick_until(half_reset_end(half_low, RESET_MIN_CYCLES) + 8);
    end
    ticks(40);
    axi_paused = 1'b0;
    enable_ingress(1'b1);
    axi_read(REG_INGRESS_PDUS, pdus_before);
    axi_read(REG_INGRESS_CUT, cut_before);

    if (kept) begin
      // Send the five words held back, which the top must accept and discard
      accepted = 0;
      for (int w = 3; w < 8; w++) begin
        raw_data = words[w];
        raw_last = (w == 7);
        raw_valid = 1'b1;
        waited = 0;
        do begin
          tick();
          waited++;
        end while (!ing_handshake && waited < 200);
        if (!ing_handshake) begin
          break;
        end
        accepted++;
      end
      raw_valid = 1'b0;
      raw_last = 1'b0;
      raw_ingress = 1'b0;
      if (accepted != 5) begin
        fail($sformatf("%s: %0d of the 5 remaining words accepted", where, accepted));
      end
      model.ingress_cut++;
      ticks(150);
      $display("[%0d] %s: %0d remaining words accepted, %0d egress beats since the header", cycle, where, accepted, half_beats_seen);
      if (half_beats_seen != 0) begin
        fail($sformatf("%s: %0d egress beats after the rest of the cut PDU was sent, where it must be discarded", where,
                       half_beats_seen));
      end
      axi_read(REG_INGRESS_CUT, value);
      if (value != cut_before + 1) begin
        fail($sformatf("%s: INGRESS_CUT reads %0d after the rest of the cut PDU, %0d before it", where, value, cut_before));
      end
      axi_read(REG_INGRESS_PDUS, value);
      if (value != pdus_before) begin
        fail($sformatf("%s: INGRESS_PDUS reads %0d after the rest of the cut PDU, %0d before it", where, value, pdus_before));
      end
    end else begin
      raw_ingress = 1'b0;
    end

    // Send a new PDU, which must be routed
    next_pdu = new_pdu(HALF_ENTRY_NEXT, 2, where);
    send(next_pdu);
    wait_quiet(3000);
    if (!delivered(1, next_pdu)) begin
      fail($sformatf("%s: the PDU sent after the resets was not routed to bus 1", where));
    end
    axi_read(REG_INGRESS_CUT, value);
    $display("[%0d] %s: INGRESS_CUT %0d, PDU after the resets routed %0d", cycle, where, value, delivered(1, next_pdu));
    if (value != model.ingress_cut) begin
      fail($sformatf("%s: INGRESS_CUT reads %0d, expected %0d", where, value, model.ingress_cut));
    end
    axi_expect(REG_INGRESS_PDUS, model.ingress_pdus, $sformatf("%s: INGRESS_PDUS", where));
    half_watch = 1'b0;
    timing_quiet = 1'b0;
    egress_hold_check = 1'b1;
  endtask

  // The half domain raises its notice four core edges after its pin is first sampled low at m,
  // so the notice comes at R+5, R+3, at R itself, or a clk_half cycle before R, where the core
  // domain is still down
  task automatic half_cut_cases();
    half_cut_case("half reset after the core reset", HALF_AFTER_CORE, 1, 1'b1);
    half_cut_case("half pin low before the core reset ends", HALF_AFTER_CORE, -1, 1'b1);
    half_cut_case("half notice at the core reset's end", HALF_AFTER_CORE, -4, 1'b1);
    half_cut_case("half notice a clk_half cycle before the core reset's end", HALF_AFTER_CORE, -6, 1'b0);
    half_cut_case("core and half pins low together", HALF_WITH_CORE, 0, 1'b0);
    half_cut_case("half reset inside the core reset", HALF_INSIDE_CORE, 0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Request whose valids the master lowers before the handshake, as it is reset with the slave
  //
  // The slave sees the request at a clk_half edge and raises its readies. With the pin first
  // sampled low at that edge, the master lowers its valids after it, and the readies meet low
  // valids at the next clk_half edge. With the pin first sampled low one clk_half edge later, the
  // valids fall with the pin, before the edge of the handshake. Neither is a transfer.

  task automatic half_request_case(string name, bit write, bit [15:0] address, bit [31:0] data, bit with_pin);
    longint n;
    longint seen;
    longint window_end;
    longint response;
    longint handshake;
    bit readies_up;
    string response_name;
    string where;
    where = $sformatf("reset_half request, %s", name);

    // Set the entry and stage another low word
    if (write) begin
      table_write(HALF_ENTRY_TABLE, HALF_TABLE_VALUE);
      axi_write(16'h1000 + 16'(8 * HALF_ENTRY_TABLE), HALF_STAGED_LOW);
    end
    ticks(20);
    axi_pause();
    n = half_at_or_after(cycle + 12);
    seen = with_pin ? n - 2 : n;
    window_end = half_reset_end(n, RESET_MIN_CYCLES) + 40;
    readies_up = 1'b0;
    response = -1;
    handshake = -1;
    // Reset the half domain and present the request, watching the port until after the reset
    $display("[%0d] %s: request first seen at %0d, rst_half_n first sampled low at %0d", cycle, where, seen, n);
    fork
      begin
        wait_edge(n - 1);
        pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN_CYCLES);
        after_reset(1'b0, 1'b1, 1'b0, core_sampled_high - 1);
      end
      begin
        wait_edge(seen - 1);
        if (write) begin
          s_axi_awaddr = address;
          s_axi_wdata = data;
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end else begin
          s_axi_araddr = address;
          s_axi_arvalid = 1'b1;
        end
        while (cycle < window_end) begin
          tick();
          if (cycle == seen) begin
            readies_up = write ? (s_axi_awready && s_axi_wready) : s_axi_arready;
          end
          if (at_half && (aw_handshake || w_handshake || ar_handshake) && handshake < 0) begin
            handshake = cycle;
          end
          // Lower the valids as the master enters reset
          if (cycle == (with_pin ? n - 1 : n)) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_arvalid = 1'b0;
          end
          if ((s_axi_bvalid || s_axi_rvalid) && response < 0) begin
            response = cycle;
            response_name = s_axi_bvalid ? "BVALID" : "RVALID";
          end
        end
      end
    join
    axi_paused = 1'b0;

    // Judge the port and the entry
    if (!readies_up) begin
      fail($sformatf("%s: the slave did not raise its readies at %0d, where it first saw the request", where, seen));
    end
    if (handshake >= 0) begin
      fail($sformatf("%s: handshake at %0d with the valids low", where, handshake));
    end
    if (response >= 0) begin
      fail($sformatf("%s: %s rose at %0d, for a request whose valids fell before any handshake", where, response_name, response));
    end else begin
      $display("[%0d] %s: no handshake and no response", cycle, where);
    end
    if (write) begin
      table_expect(HALF_ENTRY_TABLE, HALF_TABLE_VALUE);
    end
    // Serve a read after the reset, and enable the ingress again
    axi_expect(REG_ID, 32'h5044_0000 + queues_per_bus, $sformatf("%s: ID after the reset", where));
    enable_ingress(1'b1);
  endtask

  task automatic half_request_cases();
    half_request_case("TABLE_HI write, valids lowered after the ready edge", 1'b1, 16'h1004 + 16'(8 * HALF_ENTRY_TABLE),
                      HALF_WRITE_HIGH, 1'b0);
    half_request_case("ID read, valid lowered after the ready edge", 1'b0, REG_ID, 0, 1'b0);
    half_request_case("TABLE_HI write, valids lowered with the pin", 1'b1, 16'h1004 + 16'(8 * HALF_ENTRY_TABLE),
                      HALF_WRITE_HIGH, 1'b1);
    half_request_case("TABLE_LO read, valid lowered with the pin", 1'b0, 16'h1000 + 16'(8 * HALF_ENTRY_TABLE), 0, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Response pending when the half domain enters reset
  //
  // The address handshake completes at H = n + offset, and the response is due at H + due, or
  // at n+12 or later when due is negative. The master holds BREADY and RREADY low until after
  // the entry at n+12 where late_ready is set, so that a response still offered then would be
  // taken with the slave in reset. From n+12 on, no ready and no response may be high.

  task automatic half_response_case(string name, bit write, bit [15:0] address, int offset, bit header, int due, int length,
                                    bit late_ready);
    longint n;
    longint h;
    longint window_end;
    longint handshake;
    longint rise;
    longint high_at[5];
    string signal_name[5];
    string high;
    string where;
    Pdu pdu;
    where = $sformatf("reset_half response, %s", name);
    signal_name = '{"AWREADY", "WREADY", "ARREADY", "BVALID", "RVALID"};

    wait_quiet(3000);
    axi_pause();
    n = half_at_or_after(cycle + 24);
    h = n + offset;
    window_end = half_reset_end(n, length) + 40;
    handshake = -1;
    rise = -1;
    for (int i = 0; i < 5; i++) begin
      high_at[i] = -1;
    end
    // Queue a header for H+2 where the case has one
    if (header) begin
      pdu = pdu_at(HALF_ENTRY_READ, 1, h + 2, where);
    end

    // Reset the half domain and run the transaction, watching the port until after the reset
    $display("[%0d] %s: rst_half_n first sampled low at n = %0d for %0d cycles, handshake planned at %0d", cycle, where, n,
             length, h);
    fork
      begin
        wait_edge(n - 1);
        pulse_resets(1'b0, 1'b1, 1'b0, length);
        after_reset(1'b0, 1'b1, 1'b0, core_sampled_high - 1);
      end
      begin
        wait_edge(h - 3);
        if (late_ready) begin
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;
        end
        if (write) begin
          s_axi_awaddr = address;
          s_axi_wdata = 32'd64;
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end else begin
          s_axi_araddr = address;
          s_axi_arvalid = 1'b1;
        end
        while (cycle < window_end) begin
          bit [4:0] outputs;
          tick();
          if (at_half && handshake < 0 && (write ? (aw_handshake && w_handshake) : ar_handshake)) begin
            handshake = cycle;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_arvalid = 1'b0;
          end
          // Take any response from the edge after the entry on
          if (late_ready && cycle == n + HALF_ENTRY_EDGES + 1) begin
            s_axi_bready = 1'b1;
            s_axi_rready = 1'b1;
          end
          if ((write ? s_axi_bvalid : s_axi_rvalid) && rise < 0) begin
            rise = cycle;
          end
          outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
          if (cycle >= n + HALF_ENTRY_EDGES) begin
            for (int i = 0; i < 5; i++) begin
              if (outputs[4 - i] && high_at[i] < 0) begin
                high_at[i] = cycle;
              end
            end
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
    join
    axi_paused = 1'b0;

    // Judge the transaction and the port from the entry on
    if (handshake != h) begin
      fail($sformatf("%s: address handshake at %0d, planned at %0d", where, handshake, h));
    end
    if (header) begin
      expect_header(pdu, h + 2);
    end
    if (due >= 0 && rise != h + due) begin
      fail($sformatf("%s: %s rose at %0d, expected at H+%0d = %0d", where, write ? "BVALID" : "RVALID", rise, due, h + due));
    end
    high = "none";
    for (int i = 0; i < 5; i++) begin
      if (high_at[i] >= 0) begin
        high = (high == "none") ? signal_name[i] : {high, " ", signal_name[i]};
        fail($sformatf("%s: %s high after edge %0d, n+%0d, where the half domain entered reset at n+%0d = %0d", where,
                       signal_name[i], high_at[i], high_at[i] - n, HALF_ENTRY_EDGES, n + HALF_ENTRY_EDGES));
      end
    end
    $display("[%0d] %s: handshake at n+%0d, response rose at %0s, high after n+%0d: %s", cycle, where, handshake - n,
             (rise < 0) ? "no edge" : $sformatf("n+%0d", rise - n), HALF_ENTRY_EDGES, high);
    // Serve a read after the reset, and enable the ingress again
    axi_expect(REG_ID, 32'h5044_0000 + queues_per_bus, $sformatf("%s: ID after the reset", where));
    enable_ingress(1'b1);
  endtask

  task automatic half_response_cases();
    bit [15:0] setting;
    bit [15:0] counter;
    setting = bus_register(6, REG_SLOT_CYCLES);
    counter = bus_register(6, REG_SENT);
    half_response_case("TABLE_LO read with a header at H+2, RVALID due at n+10", 1'b0, 16'h1000 + 16'(8 * HALF_ENTRY_READ), 0,
                       1'b1, 10, 21, 1'b1);
    half_response_case("partition write, BVALID due at n+10", 1'b1, setting, 2, 1'b0, 8, RESET_MIN_CYCLES, 1'b1);
    half_response_case("ID read at the last handshake edge, RVALID due at n+10", 1'b0, REG_ID, 6, 1'b0, 4, RESET_MIN_CYCLES,
                       1'b1);
    half_response_case("partition read, RVALID due at n+12", 1'b0, counter, 4, 1'b0, -1, RESET_MIN_CYCLES, 1'b0);
    half_response_case("partition write, BVALID due at n+12", 1'b1, setting, 4, 1'b0, -1, RESET_MIN_CYCLES, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run of the chosen parts

  task automatic test_reset_half(bit cut, bit request, bit response);
    if (!judge) begin
      watchdog_cycles = 30000;
      start_run(20);
    end else begin
      watchdog_cycles = cycle + 30000;
    end
    table_write(HALF_ENTRY_CUT, entry(16'h0001, 0, 16'h1A0, 16'h4000));
    table_write(HALF_ENTRY_NEXT, entry(16'h0002, 0, 16'h1A1, 16'h4000));
    table_write(HALF_ENTRY_READ, entry(16'h0020, 0, 16'h1A2, 16'h4000));
    enable_ingress(1'b1);
    ticks(30);

    // Fork each part into a process of its own, as the concurrency cases are
    if (cut) begin
      fork
        half_cut_cases();
      join
    end
    if (request) begin
      fork
        half_request_cases();
      join
    end
    if (response) begin
      fork
        half_response_cases();
      join
    end
    drain(4000);
    check_counters("reset_half");
  endtask
