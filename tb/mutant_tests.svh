  // ---------------------------------------------------------------------------
  // Link outputs between beats
  //
  // egress_data, egress_last and egress_abort change only with a beat, at a clk_quarter edge
  // after which egress_valid is high. While egress_valid is low they keep the last beat, until
  // the quarter logic enters reset and clears them. That happens at the fourth quarter edge
  // after the pin is first sampled low, so the check keeps the pin as each quarter edge saw it.

  bit [3:0] hold_pin_low = '0;
  bit hold_pin_now = 1'b0;
  bit hold_after_quarter = 1'b0;
  bit hold_sampled = 1'b0;
  bit [33:0] hold_before[BUSES];
  int hold_errors = 0;

  always @(posedge clk_core) begin
    bit [33:0] now;
    bit in_reset;

    // Judge what the last quarter edge did to each link
    if (judge && hold_sampled && hold_after_quarter) begin
      in_reset = hold_pin_low[3];
      for (int b = 0; b < BUSES; b++) begin
        now = {egress_last[b], egress_abort[b], egress_data[32*b +: 32]};
        if (!egress_valid[b] && now != hold_before[b] && !(in_reset && now == 0)) begin
          hold_errors++;
          if (hold_errors < 6) begin
            fail($sformatf("bus %0d: link outputs changed from %09h to %09h with egress_valid low", b, hold_before[b], now));
          end
        end
      end
    end

    // Keep the outputs and the quarter pin as this edge sees them
    for (int b = 0; b < BUSES; b++) begin
      hold_before[b] = {egress_last[b], egress_abort[b], egress_data[32*b +: 32]};
    end
    hold_sampled = judge;
    hold_after_quarter = quarter_phase;
    if (quarter_phase) begin
      hold_pin_low = {hold_pin_low[2:0], hold_pin_now};
      hold_pin_now = !rst_quarter_n;
    end
  end

  // ---------------------------------------------------------------------------
  // A reset of the whole partition in each quarter phase, with a PDU half sent on buses 7 and
  // 15. When the core domain's notice reaches the quarter domain with or after the quarter
  // domain's own, no closing beat can leave, and the links must keep the last data beat until
  // the quarter reset clears it. Then quarter resets with every link idle, which must drop
  // nothing.

  task automatic test_link_hold();
    $display("[%0d] link_hold: whole resets with a PDU open on buses 7 and 15", cycle);
    table_write(15, entry(16'h8080, 12, 16'h0F7, 16'h4000));
    ticks(20);
    for (int phase = 0; phase < 4; phase++) begin
      reset_event(1'b1, 1'b1, 1'b1, 16, 1'b0, phase);
      ticks(300);
    end
    drain(4000);

    // Hold one PDU at every link, then take the next PDU for each link in the cycle in which
    // the controller takes the first beat of the held one. The release of ready is swept over
    // sixteen core cycles against the header of the PDU behind, in four rounds of four phases.
    $display("[%0d] link_hold: PDUs taken as the PDU ahead starts", cycle);
    for (int b = 0; b < BUSES; b++) begin
      table_write(40 + b, entry(16'(1 << b), 4, 16'h0E0 + b, 16'h4000));
    end
    for (int round = 0; round < 16; round++) begin
      take_at_start(round % 4, 4 * (round / 4));
    end

    // A quarter reset with every link idle finds no PDU taken and not started, so RESET_DROPS
    // stays. One PDU to every bus between two such resets covers both parities of the count of
    // PDUs each link has started.
    table_write(19, entry(16'hFFFF, 4, 16'h0F8, 16'h4000));
    for (int round = 0; round < 2; round++) begin
      bit [31:0] drops_before[BUSES];
      bit [31:0] value;
      int quiet;
      drain(4000);
      quiet = 0;
      while (quiet < 40) begin
        tick();
        quiet = (egress_valid == 0) ? quiet + 1 : 0;
      end
      for (int b = 0; b < BUSES; b++) begin
        axi_read(bus_register(b, 16'h134), drops_before[b]);
      end
      $display("[%0d] link_hold: quarter reset with every link idle", cycle);
      timing_quiet = 1'b1;
      egress_hold_check = 1'b0;
      pulse_resets(1'b0, 1'b0, 1'b1, 16);
      ticks(120);
      timing_quiet = 1'b0;
      egress_hold_check = 1'b1;
      for (int b = 0; b < BUSES; b++) begin
        axi_read(bus_register(b, 16'h134), value);
        if (value != drops_before[b]) begin
          fail($sformatf("bus %0d: RESET_DROPS moved from %0d to %0d under a quarter reset with the link idle", b, drops_before[b], value));
        end
      end
      if (round == 0) begin
        send(new_pdu(19, 2, "one PDU to every bus"));
        wait_ingress_idle();
      end
    end
    drain(4000);
    check_counters("link_hold");
    $display("[%0d] link_hold: %0d output changes with egress_valid low", cycle, hold_errors);
  endtask

  // One PDU held at each link, and one behind it. The first header behind comes a shift of
  // some core cycles after a clk_quarter edge, and each link's ready rises a given number of
  // cycles after the header of its own PDU behind.
  task automatic take_at_start(int shift, int release_after);
    Pdu behind[BUSES];
    bit [BUSES-1:0] released;
    int waited;

    // Hold a PDU at every link
    for (int b = 0; b < BUSES; b++) begin
      ready_mode[b] = READY_OFF;
    end
    for (int b = 0; b < BUSES; b++) begin
      send(new_pdu(40 + b, 1, "held at the link"));
    end
    wait_ingress_idle();
    waited = 0;
    while (egress_valid != '1 && waited < 400) begin
      tick();
      waited++;
    end
    if (egress_valid != '1) begin
      fail($sformatf("take_at_start: links offering %04h, expected every link", egress_valid));
    end

    // Send the PDUs behind, and release each link after its header
    for (int b = 0; b < BUSES; b++) begin
      behind[b] = new_pdu(40 + b, 1, "taken as the PDU ahead starts");
      if (b == 0) begin
        behind[b].start_cycle = quarter_at_or_after(cycle + 8) + shift;
      end
      send(behind[b]);
    end
    released = '0;
    waited = 0;
    while (released != '1 && waited < 1000) begin
      tick();
      waited++;
      for (int b = 0; b < BUSES; b++) begin
        if (!released[b] && behind[b].header_edge >= 0 && cycle >= behind[b].header_edge + release_after) begin
          ready_mode[b] = READY_ON;
          released[b] = 1'b1;
        end
      end
    end
    for (int b = 0; b < BUSES; b++) begin
      ready_mode[b] = READY_ON;
    end
    drain(4000);
  endtask
