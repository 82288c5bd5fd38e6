  // ---------------------------------------------------------------------------
  // Shared steps of the runs

  bit [31:0] value_holder;

  // Unicast entries 0 to 15, one per bus
  task automatic write_unicast_entries(int budget);
      for (int b = 0; b < BUSES; b++) begin
      table_write(b, entry(16'(1 << b), prio_of(b), 16'h100 + b, budget));
    end
  endtask

  // Background traffic within the links' capacity
  bit traffic_on;
  bit traffic_running;
  int traffic_entries[$];
  int traffic_max_words;
  int traffic_backlog_limit;
  int traffic_sent;

  task automatic traffic_thread();

      traffic_running = 1'b1;
    while (traffic_on) begin
      if (ingress_queue.size() < 2 && traffic_entries.size() > 0) begin
        int index;
        int words;
        bit [63:0] value;
        index = traffic_entries[random_below(traffic_entries.size())];
        value = model.entry_latest(index);
        words = 1 + random_below(traffic_max_words);
        if (backlog_of(value) <= traffic_backlog_limit) begin
          send(new_pdu(index, words, "traffic"));
          note_backlog(value, words);
          traffic_sent++;
        end
      end
      tick();
    end
    traffic_running = 1'b0;
  endtask

  task automatic traffic_start(int max_words, int backlog_limit);

      traffic_max_words = max_words;
    traffic_backlog_limit = backlog_limit;
    traffic_on = 1'b1;
    fork
      traffic_thread();
    join_none
    tick();
  endtask

  task automatic traffic_stop();

      traffic_on = 1'b0;
    while (traffic_running) begin
      tick();
    end
  endtask

  // Wait until the model holds nothing and every link is quiet
  task automatic wait_idle(int limit);
      longint start;
    int quiet;
    start = cycle;
    quiet = 0;
    wait_ingress_idle();
    while (quiet < 12) begin
      tick();
      if (egress_valid == 0 && model.pending_count() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle - start > limit) begin
        fail($sformatf("links not idle after %0d cycles, %0d copies pending", limit, model.pending_count()));
        return;
      end
    end
  endtask

  // Hand a link back at a given clk_quarter edge; the receiver drives ready after quarter edges
  task automatic release_at(int bus, longint edge_index);
      tick_until(edge_index - 5);
    ready_mode[bus] = READY_ON;
  endtask

  task automatic hold_link(int bus);

      ready_mode[bus] = READY_OFF;
    tick_quarter();
    tick();
  endtask

  // Delivery order of some PDUs on one bus
  task automatic check_order(int bus, int serials[$], string name);
      int positions[$];
    for (int i = 0; i < serials.size(); i++) begin
      longint end_edge;
      positions.push_back(-1);
      for (int k = 0; k < model.log_serial[bus].size(); k++) begin
        if (model.log_serial[bus][k] == serials[i]) begin
          positions[i] = k;
        end
      end
      if (positions[i] < 0) begin
        fail($sformatf("%s: PDU %0d not delivered on bus %0d", name, serials[i], bus));
        return;
      end
      if (i > 0 && positions[i] < positions[i-1]) begin
        string text;
        text = "";
        for (int k = 0; k < serials.size(); k++) begin
          text = {text, $sformatf(" %0d", serials[k])};
        end
        text = {text, " seen"};
        for (int k = 0; k < model.log_serial[bus].size(); k++) begin
          if (k >= positions[0] - 1) begin
            text = {text, $sformatf(" %0d", model.log_serial[bus][k])};
          end
        end
        fail($sformatf("%s: bus %0d order differs, expected%s", name, bus, text));
        return;
      end
    end
  endtask

  // Cycles from a blocker's header to the take of the PDU queued behind it on an idle link;
  // the blocker's last word is read only as its link drains the egress FIFO
  task automatic calibrate_take(int bus, int blocker, int behind, output longint delay);
    Pdu first;
    Pdu second;
    longint start;
    longint end_edge;
    longint seen;
    wait_idle(2000);
    ticks(4);
    start = quarter_at_or_after(cycle + 8);
    first = new_pdu(blocker, 8, "calibration blocker");
    first.start_cycle = start;
    second = new_pdu(behind, 1, "calibration");
    send(first);
    send(second);
    wait_idle(2000);
    seen = find_delivery(bus, second.serial, end_edge);
    delay = seen - DEQUEUE_DELAY - start;
    $display("[%0d] bus %0d: the PDU behind a blocker is taken about %0d cycles after the blocker's header", cycle, bus, delay);
  endtask

  // ---------------------------------------------------------------------------
  // Enqueue latency of a one-word PDU behind one of one to eight words
  //
  // The first beat rises at the first clk_quarter edge at least DEQUEUE_DELAY after
  // eligibility, so one measurement can overstate the latency by up to 3. Each case is run
  // with its last ingress word in each of the four core cycles of a clk_quarter period; one
  // of them meets the quarter edge exactly, so the least of the four is the exact latency of
  // an empty queue on an idle link.

  task automatic latency_cases(output int worst);
    worst = -1000;
    for (int words = 1; words <= 8; words++) begin
      for (int target = 0; target < 2; target++) begin
        int least_behind;
        int most_behind;
        int least_first;
        int most_first;
        int behind_bus;
        least_behind = 1000;
        most_behind = -1000;
        least_first = 1000;
        most_first = -1000;
        behind_bus = (target == 0) ? 1 : 4;
        for (int phase = 0; phase < 4; phase++) begin
          Pdu first;
          Pdu behind;
          longint start;
          longint seen;
          longint end_edge;
          int latency;
          wait_idle(3000);
          ticks(4);

          // In one partition, park the first PDU behind a held blocker so that the dequeue stays idle
          if (target == 0) begin
            Pdu blocker;
            hold_link(0);
            blocker = new_pdu(0, 8, "latency blocker");
            send(blocker);
            wait_ingress_idle();
            ticks(40);
          end
          start = quarter_at_or_after(cycle + 12) + phase;
          first = new_pdu(0, words, "latency first");
          first.start_cycle = start;
          behind = new_pdu(behind_bus, 1, "latency behind");
          send(first);
          send(behind);
          while (find_delivery(behind_bus, behind.serial, end_edge) < 0 && cycle < start + 400) begin
            tick();
          end
          ready_mode[0] = READY_ON;
          wait_idle(3000);
          seen = find_delivery(behind_bus, behind.serial, end_edge);
          latency = int'(seen - DEQUEUE_DELAY - behind.last_edge);
          if (latency < least_behind) least_behind = latency;
          if (latency > most_behind) most_behind = latency;
          if (target == 1) begin
            seen = find_delivery(0, first.serial, end_edge);
            latency = int'(seen - DEQUEUE_DELAY - first.last_edge);
            if (latency < least_first) least_first = latency;
            if (latency > most_first) most_first = latency;
          end
          if (behind.header_edge != first.header_edge + 8) begin
            fail($sformatf("one-word PDU accepted %0d cycles after a %0d-word PDU", behind.header_edge - first.header_edge, words));
          end
        end
        if (target == 0) begin
          $display("[%0d] latency: one word behind %0d words in its own partition: %0d (phases give %0d to %0d)",
                   cycle, words, least_behind, least_behind, most_behind);
        end else begin
          $display("[%0d] latency: one word behind %0d words in another partition: %0d (phases give %0d to %0d); the %0d-word PDU: %0d",
                   cycle, words, least_behind, least_behind, most_behind, words, least_first);
          if (least_first > worst) worst = least_first;
          if (most_first - least_first > 3) begin
            fail("latency moves by more than the quarter phase");
          end
        end
        if (most_behind - least_behind > 3) begin
          fail("latency moves by more than the quarter phase");
        end
        if (least_behind > worst) worst = least_behind;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload: 64-byte unicast spread evenly over the sixteen buses

  task automatic test_workload();

      int count;
    int first_measured;
    int last_measured;
    int latency;
    Pdu sent_pdus[$];
    real cycles_per_pdu;

    count = 1280;
    first_measured = 64;
    last_measured = 1216;
    watchdog_cycles = 30000;
    start_run(20);
    write_unicast_entries(16'h4000);
    enable_ingress(1'b1);
    ticks(30);
    ingress_exact = 1'b1;
    $display("[%0d] workload: %0d PDUs of 64 bytes", cycle, count);

    for (int round = 0; round < count / 16; round++) begin
      int order[16];
      for (int b = 0; b < 16; b++) begin
        order[b] = b;
      end
      for (int b = 15; b > 0; b--) begin
        int k;
        int swap;
        k = random_below(b + 1);
        swap = order[b];
        order[b] = order[k];
        order[k] = swap;
      end
      for (int b = 0; b < 16; b++) begin
        Pdu pdu;
        while (ingress_queue.size() > 2) begin
          tick();
        end
        pdu = new_pdu(order[b], 8, "workload");
        send(pdu);
        sent_pdus.push_back(pdu);
      end
      if (round % 20 == 19) begin
        $display("[%0d] workload: %0d PDUs offered", cycle, 16 * (round + 1));
      end
    end
    wait_ingress_idle();
    cycles_per_pdu = real'(sent_pdus[last_measured].header_edge - sent_pdus[first_measured].header_edge) / real'(last_measured - first_measured);
    $display("FIGURE cycles_per_pdu %0.3f", cycles_per_pdu);
    drain(3000);

    $display("[%0d] enqueue latency cases", cycle);
    latency_cases(latency);
    $display("FIGURE enqueue_latency_cycles %0d", latency);
    drain(2000);
    check_counters("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Short and one-word PDUs back to back

  task automatic test_short();

      int latency;
    watchdog_cycles = 30000;
    start_run(20);
    write_unicast_entries(16'h4000);
    table_write(16, entry(16'h000F, 8, 16'h080, 16'h4000));
    table_write(17, entry(16'h1248, 0, 16'h081, 16'h4000));
    enable_ingress(1'b1);
    ticks(30);
    ingress_exact = 1'b1;

    // Random lengths back to back
    $display("[%0d] short: PDUs of one to eight words back to back", cycle);
    for (int i = 0; i < 16; i++) begin
      traffic_entries.push_back(i);
    end
    traffic_entries.push_back(16);
    traffic_entries.push_back(17);
    traffic_start(8, 320);
    while (traffic_sent < 360) begin
      tick();
    end
    traffic_stop();

    // One-word PDUs in every slot, over four buses and then all on one
    $display("[%0d] short: one-word PDUs in every slot", cycle);
    for (int i = 0; i < 120; i++) begin
      send(new_pdu(4 * (i % 4) + 2, 1, "one word spread"));
    end
    for (int i = 0; i < 14; i++) begin
      send(new_pdu(9, 1, "one word burst"));
    end
    drain(4000);

    $display("[%0d] short: enqueue latency", cycle);
    latency_cases(latency);
    $display("FIGURE enqueue_latency_cycles %0d", latency);

    test_queue_empties_during_write();

    // Gaps inside PDUs lengthen the slot
    $display("[%0d] short: gaps inside PDUs", cycle);
    ingress_exact = 1'b0;
    for (int i = 0; i < 40; i++) begin
      Pdu pdu;
      pdu = new_pdu(random_below(16), 1 + random_below(8), "gaps");
      pdu.gap_before = random_below(3);
      pdu.gap_after_header = random_below(6);
      send(pdu);
    end
    drain(4000);
    check_counters("short");
  endtask

  // A one-word PDU B behind a 64-byte PDU A, both to all four buses of partition 0, with B's
  // queue holding one PDU X that is taken while B's descriptor write may still be pending.
  // X is taken when the blocker ahead of it has drained, so B's arrival is swept across that.
  task automatic test_queue_empties_during_write();
    int blocker;
    int x_index;
    int y_index;
    int a_index;
    int b_index;
    longint delay;

    $display("[%0d] short: queue that empties while a descriptor write is pending", cycle);
    blocker = 40;
    x_index = 41;
    y_index = 42;
    a_index = 43;
    b_index = 44;
    table_write(blocker, entry(16'h000F, 12, 16'h001, 16'hFFFF));
    table_write(x_index, entry(16'h000F, 4, 16'h020, 16'h4000));
    table_write(y_index, entry(16'h000F, 8, 16'h301, 16'h4000));
    table_write(a_index, entry(16'h000F, 8, 16'h300, 16'h4000));
    table_write(b_index, entry(16'h000F, 4, 16'h021, 16'h4000));
    ticks(20);
    calibrate_take(0, blocker, x_index, delay);

    for (int d = -3; d <= 9; d++) begin
      Pdu pdus[5];
      longint start;
      longint b_last;
      wait_idle(3000);
      ticks(4);
      start = quarter_at_or_after(cycle + 8);
      b_last = start + delay - d;
      if (b_last < start + 32) begin
        b_last = start + 32;
      end
      pdus[0] = new_pdu(blocker, 8, "issue blocker");
      pdus[1] = new_pdu(x_index, 1, "issue X");
      pdus[2] = new_pdu(y_index, 1, "issue Y");
      pdus[3] = new_pdu(a_index, 8, "issue A");
      pdus[4] = new_pdu(b_index, 1, "issue B");
      pdus[0].start_cycle = start;
      pdus[3].start_cycle = b_last - 8;
      for (int i = 0; i < 5; i++) begin
        send(pdus[i]);
      end
      wait_idle(3000);
      if (pdus[4].last_edge != b_last) begin
        fail($sformatf("B accepted at %0d, planned %0d", pdus[4].last_edge, b_last));
      end

      for (int b = 0; b < 4; b++) begin
        longint seen;
        longint end_edge;
        longint link_free;
        longint bound;
        seen = find_delivery(b, pdus[4].serial, end_edge);
        link_free = previous_end(b, pdus[4].serial);
        bound = quarter_at_or_after(pdus[4].last_edge + LATENCY_BOUND + DEQUEUE_DELAY);
        if (link_free > bound) begin
          bound = link_free;
        end
        if (b == 0) begin
          longint x_seen;
          x_seen = find_delivery(b, pdus[1].serial, end_edge);
          $display("[%0d] X taken about %0d cycles after B's last word; B's first beat %0d cycles after it, link free at %0d",
                   cycle, x_seen - DEQUEUE_DELAY - pdus[4].last_edge, seen - pdus[4].last_edge, link_free - pdus[4].last_edge);
        end
        if (seen > bound) begin
          fail($sformatf("bus %0d: B's first beat at %0d, later than both the latency bound and the end of the PDU before it (%0d)",
                         b, seen, bound));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Multicast within and across partitions, a burst to one queue, multicast into a queue
  // holding one descriptor

  task automatic test_multicast();

      bit [15:0] masks[7];
    longint delay;
    int burst[$];
    watchdog_cycles = 40000;
    start_run(20);
    write_unicast_entries(16'h4000);
    masks = '{16'h000F, 16'h0006, 16'h1111, 16'h8421, 16'hFFFF, 16'h0180, 16'h00F0};
    for (int i = 0; i < 7; i++) begin
      table_write(20 + i, entry(masks[i], prio_of(i), 16'h200 + 16 * i, 16'h4000));
      traffic_entries.push_back(20 + i);
    end
    traffic_entries.push_back(3);
    traffic_entries.push_back(12);
    enable_ingress(1'b1);
    ticks(30);

    $display("[%0d] multicast: mixed traffic", cycle);
    traffic_start(8, 240);
    while (traffic_sent < 260) begin
      tick();
    end
    traffic_stop();
    drain(6000);

    // Sixteen PDUs to one queue fill the bus's cap exactly
    $display("[%0d] multicast: burst of 16 PDUs to one queue", cycle);
    for (int i = 0; i < 16; i++) begin
      Pdu pdu;
      pdu = new_pdu(7, 8, "burst");
      send(pdu);
      burst.push_back(pdu.serial);
    end
    drain(6000);
    check_order(7, burst, "burst");

    // Multicast into a queue that holds one descriptor, around the take of that descriptor
    $display("[%0d] multicast: into a queue holding one descriptor", cycle);
    table_write(30, entry(16'h0020, 12, 16'h002, 16'hFFFF));
    table_write(31, entry(16'h0020, 0, 16'h040, 16'h4000));
    table_write(32, entry(16'h00E0, 0, 16'h041, 16'h4000));
    ticks(20);
    calibrate_take(5, 30, 31, delay);
    for (int d = -3; d <= 10; d++) begin
      Pdu blocker;
      Pdu held;
      Pdu multicast;
      longint start;
      longint m_last;
      int order[$];
      wait_idle(3000);
      ticks(4);
      start = quarter_at_or_after(cycle + 8);
      m_last = start + delay - d;
      if (m_last < start + 17) begin
        m_last = start + 17;
      end
      blocker = new_pdu(30, 8, "refill blocker");
      blocker.start_cycle = start;
      held = new_pdu(31, 1, "refill held");
      multicast = new_pdu(32, 2, "refill multicast");
      multicast.start_cycle = m_last - 1;
      send(blocker);
      send(held);
      send(multicast);
      wait_idle(3000);
      order = '{blocker.serial, held.serial, multicast.serial};
      check_order(5, order, "multicast behind one descriptor");
    end

    // Mixed traffic under random link backpressure
    $display("[%0d] multicast: random backpressure", cycle);
    ready_percent = 60;
    link_rate_percent = 50;
    for (int b = 0; b < BUSES; b++) begin
      ready_mode[b] = READY_RANDOM;
    end
    traffic_sent = 0;
    traffic_start(8, 120);
    while (traffic_sent < 160) begin
      tick();
    end
    traffic_stop();
    drain(8000);
    for (int b = 0; b < BUSES; b++) begin
      ready_mode[b] = READY_ON;
    end
    drain(2000);
    check_counters("multicast");
  endtask

  // ---------------------------------------------------------------------------
  // Deficit round-robin and time-slot scheduling

  // Queue up contenders on a held bus behind three blockers, then release and compare the order
  task automatic drr_case(int bus, int blocker, int indices[$], int words[$], string name);
      Pdu blockers[3];
    Pdu contenders[$];
    int idents[$];
    int lengths[$];
    int queues[$];
    int quanta[16];
    int order[$];
    int expected[$];
    longint release_edge;

    wait_idle(4000);
    hold_link(bus);
    for (int i = 0; i < 3; i++) begin
      blockers[i] = new_pdu(blocker, 8, "blocker");
      send(blockers[i]);
    end
    foreach (indices[i]) begin
      Pdu pdu;
      bit [63:0] value;
      pdu = new_pdu(indices[i], words[i], name);
      send(pdu);
      contenders.push_back(pdu);
      value = model.entry_latest(indices[i]);
      idents.push_back(int'(entry_ident(value)));
      lengths.push_back(8 * words[i]);
      queues.push_back(model.queue_of(entry_prio(value)));
    end
    wait_ingress_idle();
    ticks(30);
    release_edge = quarter_at_or_after(cycle + 8);
    release_at(bus, release_edge);

    for (int q = 0; q < 16; q++) begin
      quanta[q] = model_quantum[bus][q];
    end
    model.drr_order(idents, lengths, queues, quanta, order);
    for (int i = 0; i < 3; i++) begin
      expected.push_back(blockers[i].serial);
    end
    foreach (order[i]) begin
      expected.push_back(contenders[order[i]].serial);
    end
    wait_idle(6000);
    check_order(bus, expected, name);
  endtask

  task automatic test_sched();

      int indices[$];
    int words[$];
    int block_queue;
    int slot_queues[4];
    Pdu group[$];
    int expected[$];
    int remaining[4];
    watchdog_cycles = 40000;
    start_run(20);
    enable_ingress(1'b1);

    // Four queues of four filled while the link is held, up to the cap, then released (bus 14)
    $display("[%0d] sched: four queues of four on a held link", cycle);
    for (int g = 0; g < 4; g++) begin
      table_write(84 + g, entry(16'h4000, prio_of(g), 16'h058 - 16'(g), 16'h4000));
    end
    ticks(20);
    hold_link(14);
    group.delete();
    for (int i = 0; i < 16; i++) begin
      Pdu pdu;
      pdu = new_pdu(84 + (i % 4), 1 + (i % 3), "held queues");
      send(pdu);
      group.push_back(pdu);
    end
    wait_ingress_idle();
    ticks(60);
    axi_read(bus_register(14, REG_REFS), value_holder);
    if (value_holder > 16 || value_holder < 14) begin
      fail($sformatf("REFS of a held bus with 16 PDUs reads %0d", value_holder));
    end
    ready_mode[14] = READY_ON;
    wait_idle(1500);
    for (int g = 0; g < 4; g++) begin
      int serials[$];
      for (int i = g; i < 16; i += 4) begin
        serials.push_back(group[i].serial);
      end
      check_order(14, serials, $sformatf("held queue %0d", g));
    end

    // Refilled head with the lowest identifier (bus 2)
    $display("[%0d] sched: the refilled head holds the lowest identifier", cycle);
    table_write(50, entry(16'h0004, 12, 16'h000, 16'hFFFF));
    table_write(51, entry(16'h0004, 0, 16'h010, 16'h4000));
    table_write(52, entry(16'h0004, 0, 16'h011, 16'h4000));
    table_write(53, entry(16'h0004, 4, 16'h100, 16'h4000));
    block_queue = model.queue_of(12);
    set_quantum(2, block_queue, 255);
    ticks(20);
    indices = '{51, 52, 53};
    words = '{1, 1, 1};
    drr_case(2, 50, indices, words, "refill order");
    indices = '{53, 51, 52, 51, 53, 52};
    words = '{1, 2, 1, 1, 3, 1};
    drr_case(2, 50, indices, words, "refill order, mixed");

    // Quanta that differ (bus 10)
    $display("[%0d] sched: deficit round-robin with unequal quanta", cycle);
    table_write(60, entry(16'h0400, 12, 16'h000, 16'hFFFF));
    for (int i = 0; i < 9; i++) begin
      table_write(61 + i, entry(16'h0400, prio_of(i % 3), 16'h020 + 16'(random_below(1500)), 16'h4000));
    end
    set_quantum(10, model.queue_of(12), 255);
    set_quantum(10, model.queue_of(0), 16);
    set_quantum(10, model.queue_of(4), 64);
    set_quantum(10, model.queue_of(8), 40);
    ticks(20);
    for (int round = 0; round < 3; round++) begin
      indices.delete();
      words.delete();
      for (int i = 0; i < 12; i++) begin
        indices.push_back(61 + random_below(9));
        words.push_back(1 + random_below(8));
      end
      drr_case(10, 60, indices, words, $sformatf("unequal quanta %0d", round));
    end

    // A queue with a zero quantum is not served until its quantum is set
    $display("[%0d] sched: zero quantum", cycle);
    set_quantum(10, model.queue_of(4), 0);
    group.delete();
    for (int i = 0; i < 4; i++) begin
      Pdu pdu;
      pdu = new_pdu(62, 1, "zero quantum");
      send(pdu);
      group.push_back(pdu);
    end
    ticks(400);
    for (int i = 0; i < 4; i++) begin
      longint end_edge;
      if (find_delivery(10, group[i].serial, end_edge) >= 0) begin
        fail("a queue with a zero quantum was served");
      end
    end
    set_quantum(10, model.queue_of(4), 64);
    wait_idle(3000);

    // Time slots with one fixed mask (bus 9)
    $display("[%0d] sched: time slots, fixed mask", cycle);
    for (int g = 0; g < 4; g++) begin
      slot_queues[g] = model.queue_of(prio_of(g));
    end
    for (int i = 0; i < 8; i++) begin
      table_write(70 + i, entry(16'h0200, prio_of(i % 4), 16'h030 + 16'(random_below(1500)), 16'h4000));
    end
    set_config(9, 1'b1, 16);
    axi_write(bus_register(9, REG_SLOT_MASK01), {2{16'(1 << slot_queues[2])}});
    axi_write(bus_register(9, REG_SLOT_MASK23), {2{16'(1 << slot_queues[2])}});
    ticks(20);
    group.delete();
    for (int i = 0; i < 16; i++) begin
      Pdu pdu;
      pdu = new_pdu(70 + random_below(8), 1 + random_below(2), "fixed mask");
      send(pdu);
      group.push_back(pdu);
    end
    wait_ingress_idle();
    ticks(600);
    expected.delete();
    foreach (group[i]) begin
      longint end_edge;
      bit eligible;
      eligible = model.queue_of(entry_prio(group[i].versions[0])) == slot_queues[2];
      if (eligible) begin
        expected.push_back(group[i].serial);
      end
      if ((find_delivery(9, group[i].serial, end_edge) >= 0) != eligible) begin
        fail($sformatf("time slots: PDU %0d of queue %0d %s", group[i].serial,
                       model.queue_of(entry_prio(group[i].versions[0])), eligible ? "not sent" : "sent against its mask"));
      end
    end
    check_order(9, expected, "fixed mask, eligible queue");

    // Open every slot: the rest leave by lowest identifier among the heads
    begin
      int heads[16][$];
      expected.delete();
      foreach (group[i]) begin
        int q;
        q = model.queue_of(entry_prio(group[i].versions[0]));
        if (q != slot_queues[2]) begin
          heads[q].push_back(i);
        end
      end
      while (1) begin
        int best;
        best = -1;
        for (int q = 0; q < 16; q++) begin
          if (heads[q].size() > 0) begin
            if (best < 0 || entry_ident(group[heads[q][0]].versions[0]) < entry_ident(group[heads[best][0]].versions[0])) begin
              best = q;
            end
          end
        end
        if (best < 0) begin
          break;
        end
        expected.push_back(group[heads[best].pop_front()].serial);
      end
    end
    axi_write(bus_register(9, REG_SLOT_MASK01), 32'hFFFF_FFFF);
    axi_write(bus_register(9, REG_SLOT_MASK23), 32'hFFFF_FFFF);
    wait_idle(4000);
    check_order(9, expected, "fixed mask opened");

    // Rotating slots: each slot serves one queue
    $display("[%0d] sched: rotating time slots", cycle);
    axi_write(bus_register(9, REG_SLOT_MASK01), 32'h0);
    axi_write(bus_register(9, REG_SLOT_MASK23), 32'h0);
    axi_write(bus_register(9, REG_SLOT_CYCLES), 32'd160);
    group.delete();
    for (int g = 0; g < 4; g++) begin
      table_write(80 + g, entry(16'h0200, prio_of(g), 16'h050 + 16'(g), 16'h4000));
      remaining[g] = 4;
    end
    ticks(20);
    for (int i = 0; i < 16; i++) begin
      Pdu pdu;
      pdu = new_pdu(80 + (i % 4), 1, "rotating");
      send(pdu);
      group.push_back(pdu);
    end
    wait_ingress_idle();
    ticks(100);
    foreach (group[i]) begin
      longint end_edge;
      if (find_delivery(9, group[i].serial, end_edge) >= 0) begin
        fail("time slots: a PDU left while every mask was clear");
      end
    end
    begin
      int start;
      int previous;
      start = model.log_serial[9].size();
      axi_write(bus_register(9, REG_SLOT_MASK01), {16'(1 << slot_queues[1]), 16'(1 << slot_queues[0])});
      axi_write(bus_register(9, REG_SLOT_MASK23), {16'(1 << slot_queues[3]), 16'(1 << slot_queues[2])});
      wait_idle(6000);
      previous = -1;
      begin
        string text;
        text = "";
        for (int k = start; k < model.log_serial[9].size(); k++) begin
          text = {text, $sformatf(" %0d@%0d", model.log_queue[9][k], model.log_first[9][k])};
        end
        $display("[%0d] rotating slots: queues and first beats:%s", cycle, text);
      end
      for (int k = start; k < model.log_serial[9].size(); k++) begin
        int g;
        g = -1;
        for (int s = 0; s < 4; s++) begin
          if (model.log_queue[9][k] == slot_queues[s]) begin
            g = s;
          end
        end
        if (g < 0) begin
          fail("rotating slots: PDU from an unexpected queue");
          continue;
        end
        if (previous >= 0 && g != previous) begin
          int next;
          next = (previous + 1) % 4;
          while (remaining[next] == 0 && next != previous) begin
            next = (next + 1) % 4;
          end
          if (g != next) begin
            fail($sformatf("rotating slots: slot %0d followed by slot %0d, expected %0d", previous, g, next));
          end
        end
        remaining[g]--;
        previous = g;
      end
    end

    // Slot length 0 counts as 1
    $display("[%0d] sched: slot length zero", cycle);
    axi_write(bus_register(9, REG_SLOT_CYCLES), 32'd0);
    axi_write(bus_register(9, REG_SLOT_MASK01), {16'(1 << slot_queues[1]), 16'(1 << slot_queues[0])});
    axi_write(bus_register(9, REG_SLOT_MASK23), {16'(1 << slot_queues[3]), 16'(1 << slot_queues[2])});
    for (int i = 0; i < 24; i++) begin
      int index;
      int words;
      index = 80 + random_below(4);
      words = 1 + random_below(8);
      while (backlog_of(model.entry_latest(index)) > 160) begin
        tick();
      end
      send(new_pdu(index, words, "short slots"));
      note_backlog(model.entry_latest(index), words);
    end
    drain(6000);
    check_counters("sched");
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite registers and the routing table, also during traffic

  task automatic test_axi();

      bit [31:0] value;
    bit [63:0] versions[3];
    Pdu early[$];
    int quantum_words;
    watchdog_cycles = 40000;
    start_run(20);

    // Reset values
    $display("[%0d] axi: reset values", cycle);
    axi_expect(REG_CTRL, 0, "CTRL");
    axi_expect(REG_STATUS, 0, "STATUS");
    for (int b = 0; b < BUSES; b++) begin
      axi_expect(bus_register(b, REG_CONFIG), 32'h0000_1000, $sformatf("CONFIG(%0d)", b));
      axi_expect(bus_register(b, REG_SLOT_CYCLES), 32'd64, $sformatf("SLOT_CYCLES(%0d)", b));
      axi_expect(bus_register(b, REG_SLOT_MASK01), 32'hFFFF_FFFF, $sformatf("SLOT_MASK01(%0d)", b));
      axi_expect(bus_register(b, REG_SLOT_MASK23), 32'hFFFF_FFFF, $sformatf("SLOT_MASK23(%0d)", b));
      for (int k = 0; k < 4; k++) begin
        bit [31:0] expected;
        expected = 0;
        for (int i = 0; i < 4; i++) begin
          if (4 * k + i < queues_per_bus) begin
            expected[8*i +: 8] = 8'h40;
          end
        end
        axi_expect(bus_register(b, REG_QUANTUM + 16'(4 * k)), expected, $sformatf("QUANTUM(%0d,%0d)", b, k));
      end
    end

    // PDUs offered before the ingress is enabled wait
    $display("[%0d] axi: PDUs offered before the ingress enable", cycle);
    write_unicast_entries(16'h4000);
    for (int i = 0; i < 6; i++) begin
      Pdu pdu;
      pdu = new_pdu(i, 1 + i, "before enable");
      send(pdu);
      early.push_back(pdu);
    end
    ticks(300);
    if (early[0].header_edge >= 0) begin
      fail("PDU accepted before the ingress enable was set");
    end
    enable_ingress(1'b1);
    axi_expect(REG_CTRL, 1, "CTRL");
    drain(3000);

    // Read-write registers
    $display("[%0d] axi: register access", cycle);
    for (int b = 0; b < BUSES; b += 5) begin
      bit [31:0] pattern;
      pattern = random32();
      axi_write(bus_register(b, REG_SLOT_CYCLES), pattern);
      axi_expect(bus_register(b, REG_SLOT_CYCLES), {16'd0, pattern[15:0]}, "SLOT_CYCLES");
      axi_write(bus_register(b, REG_SLOT_CYCLES), 32'd64);
      axi_write(bus_register(b, REG_CONFIG), 32'h0000_0C01);
      axi_expect(bus_register(b, REG_CONFIG), 32'h0000_0C01, "CONFIG");
      axi_write(bus_register(b, REG_CONFIG), 32'h0000_1000);
      pattern = random32();
      axi_write(bus_register(b, REG_SLOT_MASK01), pattern);
      axi_read(bus_register(b, REG_SLOT_MASK01), value);
      for (int i = 0; i < 2; i++) begin
        for (int q = 0; q < queues_per_bus; q++) begin
          if (value[16*i + q] != pattern[16*i + q]) begin
            fail($sformatf("SLOT_MASK01(%0d) reads %08h after writing %08h", b, value, pattern));
          end
        end
      end
      axi_write(bus_register(b, REG_SLOT_MASK01), 32'hFFFF_FFFF);
      pattern = random32();
      axi_write(bus_register(b, REG_QUANTUM), pattern);
      axi_read(bus_register(b, REG_QUANTUM), value);
      for (int i = 0; i < 4 && i < queues_per_bus; i++) begin
        if (value[8*i +: 8] != pattern[8*i +: 8]) begin
          fail($sformatf("QUANTUM(%0d,0) reads %08h after writing %08h", b, value, pattern));
        end
      end
      axi_write(bus_register(b, REG_QUANTUM), 32'h4040_4040);
    end

    // Counters are read-only, unused addresses read zero
    $display("[%0d] axi: read-only and unused addresses", cycle);
    axi_write(REG_INGRESS_PDUS, 32'h1234_5678);
    axi_write(bus_register(3, REG_SENT), 32'h1234_5678);
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_expect(REG_ID, 32'h5044_0000 + queues_per_bus, "ID after a write");
    axi_expect(REG_STATUS, 0, "STATUS after a write");
    axi_write(16'h000C, 32'hFFFF_FFFF);
    axi_expect(16'h000C, 0, "unused 000C");
    axi_expect(16'h0020, 0, "unused 0020");
    axi_expect(16'h0FFC, 0, "unused 0FFC");
    axi_write(part_register(1, 16'h00C), 32'hFFFF_FFFF);
    axi_expect(part_register(1, 16'h00C), 0, "unused partition 00C");
    axi_expect(bus_register(6, 16'h134), 0, "unused bus 134");
    axi_expect(16'h3000, 0, "unused 3000");
    axi_expect(16'hFFFC, 0, "unused FFFC");

    // Write and read at once: the write is served first
    $display("[%0d] axi: write and read at once", cycle);
    for (int i = 0; i < 3; i++) begin
      AxiBatch batch;
      bit [15:0] address;
      bit [31:0] data;
      address = (i == 0) ? bus_register(4, REG_SLOT_CYCLES) : ((i == 1) ? REG_CTRL : bus_register(13, REG_QUANTUM));
      data = (i == 0) ? 32'd99 : ((i == 1) ? 32'd1 : 32'h2040_6080);
      batch = new();
      batch.add(AXI_WRITE_READ, address, data);
      axi_run(batch);
      if (batch.result[0] != data) begin
        fail($sformatf("read beside a write of %04h returned %08h, expected the new %08h", address, batch.result[0], data));
      end
    end
    axi_write(bus_register(4, REG_SLOT_CYCLES), 32'd64);
    axi_write(bus_register(13, REG_QUANTUM), 32'h4040_4040);

    // Table words: staging, commit, captured high word
    $display("[%0d] axi: table words", cycle);
    table_write(100, 64'h0123_4567_89AB_CDEF);
    table_write(101, 64'hFEDC_BA98_7654_3210);
    table_expect(100, 64'h0123_4567_89AB_CDEF);
    table_expect(101, 64'hFEDC_BA98_7654_3210);
    begin
      AxiBatch batch;
      batch = new();
      batch.add(AXI_WRITE, 16'h1000 + 16'(8 * 102), 32'h1111_1111);
      batch.add(AXI_WRITE, 16'h1000 + 16'(8 * 103), 32'h2222_2222);
      batch.add(AXI_WRITE, 16'h1004 + 16'(8 * 102), 32'h3333_3333);
      batch.add(AXI_READ, 16'h1000 + 16'(8 * 100), 0);
      batch.add(AXI_READ, 16'h1004 + 16'(8 * 300), 0);
      axi_run(batch);
      if (batch.result[3] != 32'h89AB_CDEF || batch.result[4] != 32'h0123_4567) begin
        fail($sformatf("high word of another index reads %08h_%08h after reading entry 100", batch.result[4], batch.result[3]));
      end
    end
    table_expect(102, 64'h3333_3333_2222_2222);

    // Invalid entries drop their PDUs
    $display("[%0d] axi: invalid entries", cycle);
    table_write(110, make_entry(1'b0, 16'h7777, 11'h010, 16'h4000, 4'd0, 16'hFFFF));
    table_write(111, make_entry(1'b1, 16'h7778, 11'h011, 16'h4000, 4'd0, 16'h0000));
    table_write(112, entry(16'h0801, 4, 16'h012, 16'h4000));
    ticks(20);
    for (int i = 0; i < 30; i++) begin
      send(new_pdu(110 + (i % 3), 1 + random_below(8), "invalid mix"));
    end

    // PDU of more than eight words: its first eight are routed
    $display("[%0d] axi: PDUs of more than eight words", cycle);
    send(new_pdu(5, 9, "nine words"));
    send(new_pdu(6, 12, "twelve words"));
    send(new_pdu(7, 1, "after long"));
    drain(3000);

    // Rewrite an entry while its PDU ID streams; every PDU sees one whole version
    $display("[%0d] axi: rewriting an entry while its PDU ID streams", cycle);
    versions[0] = make_entry(1'b1, 16'hA000, 11'h0FF, 16'h0FFF, 4'd0, 16'h0003);
    versions[1] = make_entry(1'b1, 16'hA001, 11'h100, 16'h1000, 4'd8, 16'h0300);
    versions[2] = make_entry(1'b1, 16'hA002, 11'h7FF, 16'h8000, 4'd15, 16'hC000);
    table_write(300, versions[0]);
    ticks(20);
    fork
      begin
        for (int i = 0; i < 120; i++) begin
          Pdu pdu;
          while (ingress_queue.size() > 1) begin
            tick();
          end
          pdu = new_pdu(300, 1, "rewritten");
          pdu.gap_before = 6;
          send(pdu);
        end
      end
      begin
        for (int i = 0; i < 24; i++) begin
          table_write(300, versions[(i + 1) % 3]);
          ticks(random_below(12));
        end
      end
    join

    // Register reads during traffic
    $display("[%0d] axi: register reads during traffic", cycle);
    for (int i = 0; i < 16; i++) begin
      traffic_entries.push_back(i);
    end
    traffic_start(8, 200);
    for (int i = 0; i < 40; i++) begin
      int b;
      b = random_below(16);
      axi_expect(bus_register(b, REG_CONFIG), 32'h0000_1000, "CONFIG during traffic");
      axi_read(bus_register(b, REG_SENT), value);
      axi_expect(REG_ID, 32'h5044_0000 + queues_per_bus, "ID during traffic");
      table_write(120 + (i % 8), entry(16'(1 << b), 0, i, 16'h4000));
      table_expect(120 + (i % 8), model.entry_latest(120 + (i % 8)));
    end
    traffic_stop();
    drain(4000);
    check_counters("axi");
  endtask

  // ---------------------------------------------------------------------------
  // Deadline drops

  // Hold a bus behind three blockers of long budget and queue the given PDUs behind them
  task automatic queue_behind_blockers(int bus, int blocker, Pdu pdus[$]);
      hold_link(bus);
    for (int i = 0; i < 3; i++) begin
      send(new_pdu(blocker, 8, "deadline blocker"));
    end
    foreach (pdus[i]) begin
      send(pdus[i]);
    end
    wait_ingress_idle();
    ticks(30);
  endtask

  task automatic expect_deadline_drops(int bus, int expected, string where);

      axi_expect(bus_register(bus, REG_DEADLINE_DROPS), expected, $sformatf("DEADLINE_DROPS(%0d) %s", bus, where));
  endtask

  task automatic test_deadline();

      bit [31:0] value;
    Pdu group[$];
    Pdu pdu;
    bit [47:0] base;
    bit [37:0] deadline;
    int drops;
    watchdog_cycles = 30000;
    start_run(20);
    table_write(0, entry(16'h1000, 12, 16'h001, 16'hFFFF));
    table_write(1, entry(16'h1000, 0, 16'h100, 16'h0003));
    table_write(2, entry(16'h1000, 0, 16'h101, 16'h0005));
    table_write(3, entry(16'h1000, 4, 16'h102, 16'hFFFF));
    table_write(4, entry(16'h1000, 4, 16'h103, 16'h0001));
    table_write(5, entry(16'h2000, 0, 16'h104, 16'h0040));
    enable_ingress(1'b1);
    ticks(20);
    drops = 0;

    // Grid edge: creation time on the grid and one ns after it
    $display("[%0d] deadline: grid edge", cycle);
    base = {net_time[47:10] + 38'd4, 10'd0};
    group.delete();
    pdu = new_pdu(1, 1, "on grid");
    pdu.words[0][63:16] = base;
    pdu.created = base;
    group.push_back(pdu);
    pdu = new_pdu(1, 2, "one after grid");
    pdu.words[0][63:16] = base + 1;
    pdu.created = base + 1;
    group.push_back(pdu);
    queue_behind_blockers(12, 0, group);
    deadline = deadline_of(base, 3);
    time_hold = 1'b1;
    set_time({deadline - 38'd1, 10'h3FF});
    ticks(40);
    expect_deadline_drops(12, drops, "one ns before the deadline");
    set_time({deadline, 10'h000});
    ticks(40);
    drops++;
    expect_deadline_drops(12, drops, "at the deadline of the PDU on the grid");
    set_time({deadline, 10'h3FF});
    ticks(40);
    expect_deadline_drops(12, drops, "one ns before the deadline of the PDU after the grid");
    set_time({deadline + 38'd1, 10'h000});
    ticks(40);
    drops++;
    expect_deadline_drops(12, drops, "at the deadline of the PDU after the grid");
    time_hold = 1'b0;
    ready_mode[12] = READY_ON;
    drain(4000);

    // Lifetime rewrite: a PDU created four units ago with a budget of five leaves with one unit
    $display("[%0d] deadline: remaining lifetime", cycle);
    set_time({net_time[47:10] + 38'd1, 10'h000});
    base = {net_time[47:10] - 38'd4, 10'd0};
    pdu = new_pdu(2, 1, "lifetime");
    pdu.words[0][63:16] = base;
    pdu.created = base;
    send(pdu);
    drain(4000);
    begin
      longint end_edge;
      for (int k = 0; k < model.log_serial[12].size(); k++) begin
        if (model.log_serial[12][k] == pdu.serial && model.log_lifetime[12][k] != 1) begin
          fail($sformatf("lifetime %0d one unit before the deadline", model.log_lifetime[12][k]));
        end
      end
      if (find_delivery(12, pdu.serial, end_edge) < 0) begin
        fail("PDU one unit before its deadline was not sent");
      end
    end

    // Across the wrap of the 18-bit stored deadline
    $display("[%0d] deadline: across the wrap of the stored field", cycle);
    base = {net_time[47:28] + 20'd1, 18'h3FFFD, 10'd0};
    set_time(base);
    ticks(4);
    group.delete();
    for (int i = 0; i < 3; i++) begin
      pdu = new_pdu(2, 1, "wrap");
      pdu.words[0][63:16] = base;
      pdu.created = base;
      group.push_back(pdu);
    end
    deadline = deadline_of(base, 5);
    queue_behind_blockers(12, 0, group);
    axi_read(bus_register(12, REG_DEADLINE_DROPS), value);
    drops = int'(value);
    for (int step = 1; step <= 4; step++) begin
      set_time({base[47:10] + 38'(step), 10'h100});
      ticks(30);
      expect_deadline_drops(12, drops, $sformatf("%0d units after the wrap point", step));
    end
    set_time({deadline, 10'h000});
    ticks(60);
    expect_deadline_drops(12, drops + 3, "at a deadline past the wrap");
    drops += 3;
    foreach (group[i]) begin
      group[i].must_drop = 1'b1;
    end
    ready_mode[12] = READY_ON;
    drain(4000);

    // Delivery across the wrap with the right lifetime
    base = {net_time[47:28] + 20'd1, 18'h3FFFE, 10'd0};
    set_time(base);
    ticks(4);
    pdu = new_pdu(5, 2, "sent across the wrap");
    send(pdu);
    ticks(3);
    set_time({base[47:10] + 38'd3, 10'd0});
    drain(3000);

    // A link held off for longer than the largest budget
    $display("[%0d] deadline: link held off past the largest budget", cycle);
    group.delete();
    for (int i = 0; i < 10; i++) begin
      pdu = new_pdu(3 + (i % 2), 1 + random_below(8), "held past budget");
      pdu.must_drop = 1'b1;
      group.push_back(pdu);
    end
    queue_behind_blockers(12, 0, group);
    axi_read(bus_register(12, REG_DEADLINE_DROPS), value);
    drops = int'(value);
    for (int step = 0; step < 100; step++) begin
      time_jump = 48'd1 << 20;
      ticks(6);
    end
    ticks(60);
    axi_read(bus_register(12, REG_DEADLINE_DROPS), value_holder);
    if (int'(value_holder) < drops + 10) begin
      fail($sformatf("held link: %0d heads dropped, expected at least 10", int'(value_holder) - drops));
    end
    ready_mode[12] = READY_ON;
    drain(4000);

    // Fresh PDUs after the long hold are sent normally
    for (int i = 0; i < 8; i++) begin
      send(new_pdu(5, 1 + random_below(8), "after hold"));
    end
    drain(3000);
    check_counters("deadline");
  endtask

  // ---------------------------------------------------------------------------
  // One link held off for a long time under traffic

  task automatic test_backpressure();

      bit [31:0] value;
    longint hold_start;
    int held_bus;
    int delivered;
    watchdog_cycles = 40000;
    start_run(20);
    write_unicast_entries(16'h4000);
    table_write(16, entry(16'h0041, 8, 16'h090, 16'h4000));
    table_write(17, entry(16'h0C80, 4, 16'h091, 16'h4000));
    enable_ingress(1'b1);
    ticks(30);
    held_bus = 6;
    for (int i = 0; i < 16; i++) begin
      traffic_entries.push_back(i);
    end
    traffic_entries.push_back(16);
    traffic_entries.push_back(17);

    // Traffic runs, then bus 6 stops taking beats
    $display("[%0d] backpressure: bus %0d held off", cycle, held_bus);
    traffic_start(8, 200);
    ticks(600);
    hold_link(held_bus);
    hold_start = cycle;
    model.bus_may_cap[held_bus] = 1'b1;
    backlog_ignore[held_bus] = 1'b1;
    ticks(5000);

    // The other buses keep delivering
    for (int b = 0; b < BUSES; b++) begin
      if (b != held_bus) begin
        for (int i = 0; i < model.pending[b].size(); i++) begin
          if (model.pending[b][i].pdu.header_edge >= 0 && model.pending[b][i].pdu.header_edge < cycle - 800) begin
            fail($sformatf("bus %0d: PDU %0d still waiting %0d cycles after acceptance while bus %0d is held",
                           b, model.pending[b][i].pdu.serial, cycle - model.pending[b][i].pdu.header_edge, held_bus));
            break;
          end
        end
      end
    end
    axi_expect(bus_register(held_bus, REG_REFS), 16, "REFS of the held bus");
    axi_read(bus_register(held_bus, REG_CAP_DROPS), value);
    if (value == 0) begin
      fail("no cap drops on the held bus");
    end
    $display("[%0d] backpressure: %0d cap drops on bus %0d", cycle, value, held_bus);

    // Release: the held bus drains what it kept
    traffic_stop();
    wait_ingress_idle();
    ticks(20);
    model.bus_may_cap[held_bus] = 1'b0;
    backlog_ignore[held_bus] = 1'b0;
    backlog[held_bus] = cycle;
    delivered = model.log_serial[held_bus].size();
    ready_mode[held_bus] = READY_ON;
    drain(6000);
    delivered = model.log_serial[held_bus].size() - delivered;
    if (delivered < 16 || delivered > 18) begin
      fail($sformatf("held bus delivered %0d PDUs after its release, expected its cap of 16 and the one being sent", delivered));
    end

    // A lower cap on another bus
    $display("[%0d] backpressure: cap of 4 on bus 11", cycle);
    set_config(11, 1'b0, 4);
    hold_link(11);
    for (int i = 0; i < 12; i++) begin
      Pdu pdu;
      pdu = new_pdu(11, 8, "cap 4");
      pdu.may_cap = 1'b1;
      send(pdu);
    end
    wait_ingress_idle();
    ticks(40);
    axi_expect(bus_register(11, REG_REFS), 4, "REFS with a cap of 4");
    delivered = model.log_serial[11].size();
    ready_mode[11] = READY_ON;
    drain(4000);
    delivered = model.log_serial[11].size() - delivered;
    if (delivered < 4 || delivered > 6) begin
      fail($sformatf("bus with a cap of 4 delivered %0d of 12", delivered));
    end
    set_config(11, 1'b0, 16);

    // Traffic after the hold
    traffic_start(8, 200);
    ticks(1500);
    traffic_stop();
    drain(4000);
    check_counters("backpressure");
  endtask

  // ---------------------------------------------------------------------------
  // Overload past the links' capacity

  task automatic test_overload();

      int count;
    watchdog_cycles = 40000;
    start_run(20);
    write_unicast_entries(16'h4000);
    table_write(16, entry(16'hFFFF, 8, 16'h0A0, 16'h4000));
    enable_ingress(1'b1);
    ticks(30);
    ingress_exact = 1'b1;

    // 64-byte PDUs at the full ingress rate to the four buses of partition 1
    $display("[%0d] overload: partition 1 at twice its links' rate", cycle);
    for (int i = 0; i < 800; i++) begin
      Pdu pdu;
      while (ingress_queue.size() > 2) begin
        tick();
      end
      pdu = new_pdu(4 + (i % 4), 8, "overload");
      pdu.may_cap = 1'b1;
      send(pdu);
    end

    // Multicast to all sixteen buses at the full rate
    $display("[%0d] overload: multicast to every bus", cycle);
    for (int i = 0; i < 120; i++) begin
      Pdu pdu;
      while (ingress_queue.size() > 2) begin
        tick();
      end
      pdu = new_pdu(16, 1 + random_below(8), "overload multicast");
      pdu.may_cap = 1'b1;
      send(pdu);
    end
    wait_ingress_idle();
    ingress_exact = 1'b0;
    drain(20000);
    check_counters("overload, caps summing to 64");

    // Caps summing past 64 on partition 2: slot drops become possible
    $display("[%0d] overload: caps of 32 on partition 2", cycle);
    for (int b = 8; b < 12; b++) begin
      set_config(b, 1'b0, 32);
    end
    slot_drops_possible = 1'b1;
    ingress_exact = 1'b1;
    for (int i = 0; i < 700; i++) begin
      Pdu pdu;
      while (ingress_queue.size() > 2) begin
        tick();
      end
      pdu = new_pdu(8 + (i % 4), 8, "overload slots");
      pdu.may_cap = 1'b1;
      send(pdu);
    end
    wait_ingress_idle();
    ingress_exact = 1'b0;
    drain(20000);
    check_counters("overload, caps of 32");
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Model side of a reset, from the pins' release
  task automatic after_reset(bit core, bit half, bit quarter, longint released);
      if (core) begin
      model.core_reset_mark();
      tick_until(released + CORE_QUIESCE + 2);
      model.core_reset_purge(bus_busy);
    end
    if (half) begin
      model_settings_reset();
      ctrl_value = 0;
    end
  endtask

  // Wait until a 64-byte PDU is a few beats into its link
  task automatic wait_link_mid_pdu(int bus);
    int waited;
    waited = 0;
    while (!(beats[bus].size() >= 1 && beats[bus].size() <= 4 && beats[bus][0][31:27] == 5'h1F) && waited < 3000) begin
      tick();
      waited++;
    end
    if (waited >= 3000) begin
      fail($sformatf("no 64-byte PDU started on bus %0d", bus));
    end
  endtask

  task automatic reset_event(bit core, bit half, bit quarter, int length, bit cut_ingress, int phase);
    longint released;
    bit [31:0] value;
    string name;
    int cut_before;
    Pdu link_pdu;
    name = $sformatf("%s%s%s", core ? "core " : "", half ? "half " : "", quarter ? "quarter " : "");

    // A 64-byte PDU on bus 15 that the reset will cut, and a PDU held open at the ingress
    link_pdu = new_pdu(15, 8, "cut on the link");
    ingress_queue.push_front(link_pdu);
    while (link_pdu.header_edge < 0) begin
      tick();
    end
    if (cut_ingress) begin
      Pdu open_pdu;
      open_pdu = new_pdu(0, 8, "cut at the ingress");
      open_pdu.gap_after_header = 120;
      ingress_queue.push_front(open_pdu);
      while (open_pdu.header_edge < 0) begin
        tick();
      end
    end
    wait_link_mid_pdu(15);
    cut_before = model.cut[15];
    if (phase >= 0) begin
      tick_until(quarter_at_or_after(cycle + 2) + phase);
    end

    // The AXI master belongs to the half domain; no access stands open across its reset
    if (half) begin
      axi_pause();
    end
    if (core && half) begin
      ingress_abandon = 1'b1;
    end
    if (core && quarter) begin
      fork
        begin
          // Once both link domains are in reset no closing beat is owed
          ticks(22);
          for (int b = 0; b < BUSES; b++) begin
            partial_abandon[b] = 1'b1;
          end
        end
      join_none
    end
    ingress_exact = 1'b0;
    timing_quiet = 1'b1;
    egress_hold_check = 1'b0;
    $display("[%0d] reset %s(%0d cycles, quarter phase %0d)", cycle, name, length, (cycle + 1 - last_quarter_edge) % 4);

    if (core && !half && length >= 20) begin
      // Registers answer during a core reset and STATUS shows it; a table write waits for its end
      fork
        begin
          pulse_resets(core, half, quarter, length);
          after_reset(core, half, quarter, core_sampled_high - 1);
        end
        begin
          AxiBatch batch;
          bit [63:0] value5;
          ticks(CORE_QUIESCE + 4);
          axi_read(REG_STATUS, value);
          if (value[0] != 1'b1) begin
            fail($sformatf("STATUS reads %08h during a core reset", value));
          end
          value5 = model.entry_latest(5);
          value5[62:47] = value5[62:47] + 16'h0100;
          batch = new();
          batch.add(AXI_WRITE, 16'h1000 + 16'(8 * 5), value5[31:0]);
          batch.add(AXI_WRITE, 16'h1004 + 16'(8 * 5), value5[63:32]);
          batch.table_index = 5;
          batch.table_value = value5;
          axi_run(batch);
          // The core reset ends CORE_QUIESCE + 3 edges after the last low sample, and the half
          // domain's view of it two clk_half cycles later
          if (batch.accepted[1] < core_sampled_high - 1 + CORE_QUIESCE + 3 + 4) begin
            fail($sformatf("table write accepted at %0d during a core reset whose last low sample was %0d", batch.accepted[1],
                           core_sampled_high - 1));
          end
          table_expect(5, value5);
        end
      join
      released = core_sampled_high - 1;
    end else begin
      pulse_resets(core, half, quarter, length);
      released = core_sampled_high - 1;
      after_reset(core, half, quarter, released);
    end

    // An access in the first cycle after the release
    if (half) begin
      axi_paused = 1'b0;
      if (!core) begin
        fork
          axi_write(REG_CTRL, 32'd1);
        join_none
      end
    end
    if (core || !half) begin
      fork
        begin
          bit [63:0] expected;
          longint accepted;
          bit [31:0] low;
          AxiBatch batch;
          expected = model.entry_latest(3);
          batch = new();
          batch.add(AXI_READ, 16'h1000 + 16'(8 * 3), 0);
          axi_run(batch);
          low = batch.result[0];
          accepted = batch.accepted[0];
          if (core && accepted >= 0 && accepted < released + CORE_QUIESCE + 1) begin
            fail($sformatf("table read accepted %0d cycles after the core reset pin rose, before the reset ended", accepted - released));
          end
          if (low != expected[31:0]) begin
            fail($sformatf("table entry 3 reads %08h after the reset", low));
          end
        end
      join_none
    end
    ingress_abandon = 1'b0;
    if (half) begin
      if (core) begin
        axi_write(REG_CTRL, 32'd1);
      end
      for (int b = 0; b < BUSES; b += 7) begin
        axi_expect(bus_register(b, REG_CONFIG), 32'h0000_1000, "CONFIG after a half reset");
      end
    end
    ticks(120);
    timing_quiet = 1'b0;
    egress_hold_check = 1'b1;

    // A PDU cut on its link ends with one closing beat, unless both link domains were reset
    if ((core || quarter) && !(core && quarter)) begin
      int expected;
      expected = quarter ? 1 : cut_before + 1;
      if (model.cut[15] != expected) begin
        fail($sformatf("bus 15: CUT model count %0d after a %sreset cut its PDU, expected %0d", model.cut[15], name, expected));
      end
    end
  endtask

  task automatic test_reset();

      bit [31:0] value;
    watchdog_cycles = 40000;
    start_run(20);
    write_unicast_entries(16'h4000);
    table_write(16, entry(16'h000F, 8, 16'h0C0, 16'h4000));
    table_write(17, entry(16'h8421, 4, 16'h0C1, 16'h4000));
    enable_ingress(1'b1);
    ticks(30);
    for (int i = 0; i < 18; i++) begin
      traffic_entries.push_back(i);
    end
    traffic_start(8, 200);
    ticks(800);

    // Core reset alone, cutting a PDU at the ingress
    $display("[%0d] reset: core alone in mid-traffic", cycle);
    reset_event(1'b1, 1'b0, 1'b0, 24, 1'b1, -1);
    ticks(600);
    if (model.ingress_cut != 1) begin
      fail("the core reset did not cut a PDU at the ingress");
    end
    axi_expect(REG_INGRESS_CUT, model.ingress_cut, "INGRESS_CUT after a cut PDU");

    // Half reset alone: settings return to reset values, the ingress closes until enabled
    $display("[%0d] reset: half alone in mid-traffic", cycle);
    set_config(3, 1'b0, 12);
    set_quantum(3, 0, 32);
    reset_event(1'b0, 1'b1, 1'b0, 16, 1'b0, -1);
    ticks(600);

    // Quarter reset alone
    $display("[%0d] reset: quarter alone in mid-traffic", cycle);
    reset_event(1'b0, 1'b0, 1'b1, 16, 1'b0, -1);
    ticks(600);

    // Core reset between PDUs discards nothing
    $display("[%0d] reset: core between PDUs", cycle);
    traffic_stop();
    wait_ingress_idle();
    ticks(20);
    reset_event(1'b1, 1'b0, 1'b0, 16, 1'b0, -1);
    traffic_start(8, 200);
    ticks(600);
    traffic_stop();
    drain(6000);
    check_counters("reset");
  endtask

  // Minimum-length resets from a random start, alone and together, in each quarter phase
  task automatic test_reset_min();
      watchdog_cycles = 40000;
    start_run(RESET_MIN_CYCLES);
    write_unicast_entries(16'h4000);
    table_write(16, entry(16'h0F0F, 8, 16'h0D0, 16'h4000));
    enable_ingress(1'b1);
    ticks(30);
    for (int i = 0; i < 17; i++) begin
      traffic_entries.push_back(i);
    end
    traffic_start(8, 160);
    ticks(300);
    for (int kind = 0; kind < 4; kind++) begin
      for (int phase = 0; phase < 4; phase++) begin
        bit core;
        bit half;
        bit quarter;
        core = (kind == 0 || kind == 3);
        half = (kind == 1 || kind == 3);
        quarter = (kind == 2 || kind == 3);
        reset_event(core, half, quarter, RESET_MIN_CYCLES, core && (phase % 2 == 0), phase);
        ticks(200 + random_below(100));
      end
    end
    traffic_stop();
    drain(6000);
    check_counters("reset_min");
  endtask

  // ---------------------------------------------------------------------------
  // Divider re-phase in and out of phase, under traffic

  task automatic test_div_sync();

      bit [31:0] value;
    watchdog_cycles = 30000;
    start_run(20);
    write_unicast_entries(16'h4000);
    table_write(16, entry(16'h3C3C, 8, 16'h0E0, 16'h4000));
    enable_ingress(1'b1);
    ticks(30);
    for (int i = 0; i < 17; i++) begin
      traffic_entries.push_back(i);
    end
    traffic_start(8, 200);
    ticks(200);
    for (int i = 0; i < 24; i++) begin
      int offset;
      int length;
      offset = i % 4;
      length = (i % 5 == 4) ? 6 : 1;
      tick_until(quarter_at_or_after(cycle + 8) + offset);
      $display("[%0d] div_sync: pulse of %0d cycles, %0d cycles after a quarter edge", cycle, length, offset);
      pulse_div_sync(length);
      ticks(20 + random_below(40));
      if (i % 6 == 5) begin
        axi_expect(REG_ID, 32'h5044_0000 + queues_per_bus, "ID after a re-phase");
      end
    end

    // A pulse during a core reset
    reset_event_with_sync();
    traffic_stop();
    drain(6000);
    check_counters("div_sync");
  endtask

  task automatic reset_event_with_sync();
    longint released;
    $display("[%0d] div_sync: pulse during a core reset", cycle);
    ingress_exact = 1'b0;
    timing_quiet = 1'b1;
    egress_hold_check = 1'b0;
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 20);
      begin
        ticks(9);
        pulse_div_sync(1);
      end
    join
    released = cycle;
    after_reset(1'b1, 1'b0, 1'b0, released);
    ticks(100);
    timing_quiet = 1'b0;
    egress_hold_check = 1'b1;
  endtask
