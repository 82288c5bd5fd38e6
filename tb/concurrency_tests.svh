// Concurrent requests

  // ---------------------------------------------------------------------------
  // Checks, counted, with every expectation moved by one under +concurrency_bad

  bit concurrency_bad;
  int concurrency_checks;
  int concurrency_caught;
  string concurrency_case;

  function automatic void expect_number(string what, longint seen, longint expected);
    concurrency_checks++;
    if (concurrency_bad) begin
      expected++;
      if (seen != expected) begin
        concurrency_caught++;
        $display("[%0d] bad input caught: %s is %0d, expected %0d", cycle, what, seen, expected);
      end else begin
        $display("[%0d] bad input passed: %s is %0d", cycle, what, seen);
      end
      return;
    end
    if (seen != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
    end else begin
      $display("[%0d] ok: %s is %0d", cycle, what, seen);
    end
  endfunction

  function automatic string at_h(int offset);
    return (offset < 0) ? $sformatf("H-%0d", -offset) : $sformatf("H+%0d", offset);
  endfunction

  function automatic bit case_selected(string name);
    return concurrency_case == "" || concurrency_case == name;
  endfunction

  // ---------------------------------------------------------------------------
  // Edges

  task automatic wait_edge(longint target);
    while (cycle < target) begin
      tick();
    end
  endtask

  function automatic bit is_quarter_edge(longint edge_index);
    longint offset;
    offset = (edge_index - last_quarter_edge) % 4;
    return offset == 0;
  endfunction

  function automatic longint half_at_or_after(longint edge_index);
    longint offset;
    offset = (last_seen_half - edge_index) % 2;
    if (offset < 0) begin
      offset += 2;
    end
    return edge_index + offset;
  endfunction

  // Half edge at or after a core edge, on the given side of the quarter grid
  function automatic longint half_with_phase(longint edge_index, bit on_quarter);
    longint candidate;
    candidate = half_at_or_after(edge_index);
    if (is_quarter_edge(candidate) != on_quarter) begin
      candidate += 2;
    end
    return candidate;
  endfunction

  // Core edge at or after the given one whose distance to a quarter edge is the given offset
  function automatic longint edge_before_quarter(longint edge_index, int start_value);
    return quarter_at_or_after(edge_index + start_value) - start_value;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite transfers placed on given edges
  //
  // The requests are driven after the core edge before 'present', so the slave first sees them
  // at 'present'. Every handshake edge and the edge at which BVALID or RVALID rises is kept.

  class AxiPlan;
    bit write;
    bit read;
    bit [15:0] write_address;
    bit [31:0] write_data;
    bit [15:0] read_address;
    longint present;
    int write_data_delay;
    bit second_write;
    bit [15:0] second_address;
    bit [31:0] second_data;

    longint aw_edge;
    longint w_edge;
    longint ar_edge;
    longint b_rise;
    longint r_rise;
    longint b_edge;
    longint r_edge;
    longint second_edge;
    longint second_b_edge;
    int b_halves;
    int r_halves;
    bit [31:0] read_data;

    function new();
      write = 1'b0;
      read = 1'b0;
      present = -1;
      write_data_delay = 0;
      second_write = 1'b0;
      aw_edge = -1;
      w_edge = -1;
      ar_edge = -1;
      b_rise = -1;
      r_rise = -1;
      b_edge = -1;
      r_edge = -1;
      second_edge = -1;
      second_b_edge = -1;
      b_halves = 0;
      r_halves = 0;
      read_data = 0;
    endfunction
  endclass

  task automatic axi_transfer(AxiPlan plan);
    bit write_open;
    bit read_open;
    bit second_open;
    bit b_rose;
    bit r_rose;
    bit b_seen;
    int waited;
    int writes_left;
    axi_pause();
    if (cycle > plan.present - 1) begin
      fail($sformatf("AXI transfer planned at %0d, already at %0d", plan.present, cycle));
    end
    wait_edge(plan.present - 1);
    writes_left = plan.write + plan.second_write;
    if (plan.write) begin
      s_axi_awaddr = plan.write_address;
      s_axi_wdata = plan.write_data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = (plan.write_data_delay == 0);
      outstanding_writes++;
    end
    if (plan.read) begin
      s_axi_araddr = plan.read_address;
      s_axi_arvalid = 1'b1;
      outstanding_reads++;
    end
    write_open = plan.write;
    read_open = plan.read;
    second_open = 1'b0;
    b_rose = 1'b0;
    r_rose = 1'b0;
    b_seen = 1'b0;
    waited = 0;
    while ((writes_left > 0 || read_open) && waited < 600) begin
      tick();
      waited++;

      // Address and data handshakes
      if (aw_handshake && write_open) begin
        plan.aw_edge = cycle;
        s_axi_awvalid = 1'b0;
      end
      if (w_handshake && write_open) begin
        plan.w_edge = cycle;
        s_axi_wvalid = 1'b0;
      end
      if (write_open && plan.aw_edge >= 0 && plan.w_edge >= 0) begin
        write_open = 1'b0;
        if (plan.second_write) begin
          s_axi_awaddr = plan.second_address;
          s_axi_wdata = plan.second_data;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          outstanding_writes++;
          second_open = 1'b1;
        end
      end else if (second_open && aw_handshake) begin
        plan.second_edge = cycle;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        second_open = 1'b0;
      end
      if (plan.write && plan.write_data_delay > 0 && cycle == plan.present + plan.write_data_delay - 1) begin
        s_axi_wvalid = 1'b1;
      end
      if (ar_handshake && read_open && plan.ar_edge < 0) begin
        plan.ar_edge = cycle;
        s_axi_arvalid = 1'b0;
      end

      // Responses
      if (at_half && plan.aw_edge >= 0 && cycle > plan.aw_edge && !b_rose) begin
        plan.b_halves++;
      end
      if (at_half && plan.ar_edge >= 0 && cycle > plan.ar_edge && !r_rose) begin
        plan.r_halves++;
      end
      if (b_handshake) begin
        outstanding_writes--;
        writes_left--;
        if (!b_seen) begin
          plan.b_edge = cycle;
          b_seen = 1'b1;
        end else begin
          plan.second_b_edge = cycle;
        end
      end
      if (r_handshake && plan.ar_edge >= 0) begin
        plan.r_edge = cycle;
        plan.read_data = r_data_seen;
        outstanding_reads--;
        read_open = 1'b0;
      end
      if (s_axi_bvalid && plan.aw_edge >= 0 && !b_rose) begin
        plan.b_rise = cycle;
        b_rose = 1'b1;
      end
      if (s_axi_rvalid && plan.ar_edge >= 0 && !r_rose) begin
        plan.r_rise = cycle;
        r_rose = 1'b1;
      end
    end
    if (writes_left > 0 || read_open) begin
      fail($sformatf("AXI transfer presented at %0d did not complete", plan.present));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      outstanding_writes -= writes_left;
      outstanding_reads -= read_open;
    end
    axi_paused = 1'b0;
  endtask

  // Read with its address handshake at the given clk_half edge
  task automatic read_at(bit [15:0] address, longint handshake, output bit [31:0] data, output longint rise);
    AxiPlan plan;
    plan = new();
    plan.read = 1'b1;
    plan.read_address = address;
    plan.present = handshake - 2;
    axi_transfer(plan);
    if (plan.ar_edge != handshake) begin
      fail($sformatf("read of %04h: address handshake at %0d, planned at %0d", address, plan.ar_edge, handshake));
    end
    data = plan.read_data;
    rise = plan.r_rise;
  endtask

  // Write with its address handshake at the given clk_half edge
  task automatic write_at(bit [15:0] address, bit [31:0] data, longint handshake, output longint rise);
    AxiPlan plan;
    plan = new();
    plan.write = 1'b1;
    plan.write_address = address;
    plan.write_data = data;
    plan.present = handshake - 2;
    axi_transfer(plan);
    if (plan.aw_edge != handshake || plan.w_edge != handshake) begin
      fail($sformatf("write of %04h: handshakes at %0d and %0d, planned at %0d", address, plan.aw_edge, plan.w_edge, handshake));
    end
    rise = plan.b_rise;
  endtask

  // A clk_half edge far enough ahead to plan a transfer and the PDUs around it
  function automatic longint plan_half(int ahead, bit on_quarter);
    return half_with_phase(cycle + ahead, on_quarter);
  endfunction

  // ---------------------------------------------------------------------------
  // PDUs placed on given edges

  // A PDU whose header is offered first at the given edge
  function automatic Pdu pdu_at(int index, int words, longint header, string tag);
    Pdu pdu;
    pdu = new_pdu(index, words, tag);
    pdu.start_cycle = header;
    ingress_queue.push_back(pdu);
    return pdu;
  endfunction

  function automatic void expect_header(Pdu pdu, longint header);
    if (pdu.header_edge != header) begin
      fail($sformatf("PDU %0d (%s): header accepted at %0d, planned at %0d", pdu.serial, pdu.tag, pdu.header_edge, header));
    end
  endfunction

  // PDU with a creation time of its own, given on the 1,024 ns grid
  function automatic Pdu pdu_created(int index, int words, bit [37:0] grid, string tag);
    Pdu pdu;
    pdu = new_pdu(index, words, tag);
    pdu.words[0][63:16] = {grid, 10'd0};
    pdu.created = {grid, 10'd0};
    return pdu;
  endfunction

  function automatic longint first_beat(int bus, Pdu pdu);
    longint end_edge;
    return find_delivery(bus, pdu.serial, end_edge);
  endfunction

  function automatic longint last_beat(int bus, Pdu pdu);
    longint end_edge;
    void'(find_delivery(bus, pdu.serial, end_edge));
    return end_edge;
  endfunction

  function automatic bit delivered(int bus, Pdu pdu);
    return first_beat(bus, pdu) >= 0;
  endfunction

  function automatic int delivery_position(int bus, Pdu pdu);
    for (int k = 0; k < model.log_serial[bus].size(); k++) begin
      if (model.log_serial[bus][k] == pdu.serial) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Delivery order of some PDUs on a bus, as a check
  task automatic expect_order(int bus, Pdu pdus[$], string what);
    int previous;
    int ordered;
    previous = -1;
    ordered = 1;
    foreach (pdus[i]) begin
      int position;
      position = delivery_position(bus, pdus[i]);
      if (position < 0 || position <= previous) begin
        ordered = 0;
      end
      previous = position;
    end
    expect_number($sformatf("%s: bus %0d sends %0d PDUs in order", what, bus, pdus.size()), ordered, 1);
  endtask

  // Hand a link back, or take it, so that egress_ready is first sampled so at a clk_quarter edge
  task automatic set_link_at(int bus, longint quarter, bit ready);
    wait_edge(quarter - 6);
    ready_mode[bus] = ready ? READY_ON : READY_OFF;
  endtask

  // Network time held, and moved so that the given grid value is first seen at an edge
  task automatic time_at(longint edge_index, bit [37:0] grid);
    wait_edge(edge_index - 1);
    net_time = {grid, 10'd0};
  endtask

  // Wait until every link is quiet and nothing is pending that must still arrive
  task automatic wait_quiet(int limit);
    longint start;
    int quiet;
    start = cycle;
    quiet = 0;
    wait_ingress_idle();
    while (1) begin
      tick();
      quiet = (egress_valid == 0) ? quiet + 1 : 0;
      if (quiet > 40 && (model.pending_count() == 0 || model.only_droppable())) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("links not quiet after %0d cycles, %0d copies pending", limit, model.pending_count()));
        for (int b = 0; b < BUSES; b++) begin
          foreach (model.pending[b][i]) begin
            $display("  pending on bus %0d: %s", b, model.describe_copy(model.pending[b][i]));
          end
        end
        break;
      end
    end
  endtask

  task automatic hold_net_time();
    time_hold = 1'b1;
    tick();
    net_time = {net_time[47:10] + 38'd1, 10'd0};
    tick();
  endtask

  task automatic release_net_time();
    time_hold = 1'b0;
    tick();
  endtask

  function automatic bit [31:0] all_slots(int queue);
    bit [31:0] mask;
    mask = 0;
    mask[queue] = 1'b1;
    mask[16 + queue] = 1'b1;
    return mask;
  endfunction

  function automatic int queue_of_group(int group);
    return model.queue_of(4'(prio_of(group)));
  endfunction

  task automatic time_slots(int bus, bit [31:0] mask01, bit [31:0] mask23);
    axi_write(bus_register(bus, REG_SLOT_MASK01), mask01);
    axi_write(bus_register(bus, REG_SLOT_MASK23), mask23);
    set_config(bus, 1'b1, model_cap[bus]);
  endtask

  task automatic reset_settings(int bus);
    set_config(bus, 1'b0, 16);
    axi_write(bus_register(bus, REG_SLOT_CYCLES), 32'd64);
    axi_write(bus_register(bus, REG_SLOT_MASK01), 32'hFFFF_FFFF);
    axi_write(bus_register(bus, REG_SLOT_MASK23), 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite port: order of requests that wait together

  task automatic concurrent_axi();
    AxiPlan plan;
    bit [31:0] value;
    longint handshake;
    bit [15:0] slot_cycles;
    bit [15:0] quantum;
    slot_cycles = bus_register(5, REG_SLOT_CYCLES);
    quantum = bus_register(6, REG_QUANTUM);

    // Write, data and read together, on a partition register and on CTRL
    $display("[%0d] concurrency axi: write and read of one register presented together", cycle);
    for (int phase = 0; phase < 2; phase++) begin
      axi_write(slot_cycles, 32'd64);
      plan = new();
      plan.write = 1'b1;
      plan.read = 1'b1;
      plan.write_address = slot_cycles;
      plan.read_address = slot_cycles;
      plan.write_data = 32'd77 + phase;
      plan.present = plan_half(10, phase) - 2;
      axi_transfer(plan);
      handshake = plan.present + 2;
      expect_number("partition write beside a read: write handshake", plan.aw_edge - handshake, 0);
      expect_number("partition write beside a read: BVALID after H", plan.b_rise - plan.aw_edge, 8);
      expect_number("partition write beside a read: read handshake after the write response", plan.ar_edge - plan.b_edge, 4);
      expect_number("partition write beside a read: RVALID after the read's H", plan.r_rise - plan.ar_edge, 8);
      expect_number("partition write beside a read: value read", plan.read_data, 32'd77 + phase);
    end
    axi_write(slot_cycles, 32'd64);
    axi_write(REG_CTRL, 32'd0);
    plan = new();
    plan.write = 1'b1;
    plan.read = 1'b1;
    plan.write_address = REG_CTRL;
    plan.read_address = REG_CTRL;
    plan.write_data = 32'd1;
    plan.present = plan_half(10, 1'b0) - 2;
    axi_transfer(plan);
    expect_number("CTRL write beside a read: BVALID after H", plan.b_rise - plan.aw_edge, 4);
    expect_number("CTRL write beside a read: read handshake after the write response", plan.ar_edge - plan.b_edge, 4);
    expect_number("CTRL write beside a read: RVALID after the read's H", plan.r_rise - plan.ar_edge, 4);
    expect_number("CTRL write beside a read: value read", plan.read_data, 1);

    // A second write waiting at the first write's response goes ahead of the read
    $display("[%0d] concurrency axi: a second write waiting at the response goes ahead of the read", cycle);
    plan = new();
    plan.write = 1'b1;
    plan.read = 1'b1;
    plan.write_address = quantum;
    plan.write_data = 32'h0000_0011;
    plan.second_write = 1'b1;
    plan.second_address = quantum;
    plan.second_data = 32'h0000_0022;
    plan.read_address = quantum;
    plan.present = plan_half(10, 1'b1) - 2;
    axi_transfer(plan);
    expect_number("second write: handshake after the first write's response", plan.second_edge - plan.b_edge, 4);
    expect_number("second write: read handshake after the second write's response", plan.ar_edge - plan.second_b_edge, 4);
    expect_number("second write: value read", plan.read_data & 32'hFF, 32'h22);
    axi_write(quantum, 32'h4040_4040);

    // Address of a write and a read without the write data: the read goes first
    $display("[%0d] concurrency axi: write address without data beside a read", cycle);
    axi_write(slot_cycles, 32'd64);
    plan = new();
    plan.write = 1'b1;
    plan.read = 1'b1;
    plan.write_address = slot_cycles;
    plan.write_data = 32'd90;
    plan.write_data_delay = 30;
    plan.read_address = slot_cycles;
    plan.present = plan_half(10, 1'b0) - 2;
    axi_transfer(plan);
    expect_number("write address without data: read handshake", plan.ar_edge - plan.present, 2);
    expect_number("write address without data: value read", plan.read_data, 64);
    expect_number("write address without data: write taken after the read", plan.aw_edge > plan.r_edge, 1);
    axi_expect(slot_cycles, 32'd90, "SLOT_CYCLES after the late write data");
    axi_write(slot_cycles, 32'd64);

    // A read presented while a write is in progress waits for the write's response
    $display("[%0d] concurrency axi: read presented while a write is in progress", cycle);
    begin
      AxiPlan first;
      AxiPlan second;
      first = new();
      first.write = 1'b1;
      first.write_address = slot_cycles;
      first.write_data = 32'd55;
      first.present = plan_half(10, 1'b1) - 2;
      second = new();
      second.read = 1'b1;
      second.read_address = slot_cycles;
      second.present = first.present + 4;
      fork
        axi_transfer(first);
        begin
          wait_edge(second.present - 1);
          s_axi_araddr = second.read_address;
          s_axi_arvalid = 1'b1;
          outstanding_reads++;
          while (!ar_handshake) begin
            tick();
          end
          second.ar_edge = cycle;
          s_axi_arvalid = 1'b0;
          while (!r_handshake) begin
            tick();
          end
          second.read_data = r_data_seen;
          outstanding_reads--;
        end
      join
      expect_number("read during a write: read handshake after the write response", second.ar_edge - first.b_edge, 4);
      expect_number("read during a write: value read", second.read_data, 55);
    end
    axi_write(slot_cycles, 32'd64);

    // Writes to read-only registers are ignored
    $display("[%0d] concurrency axi: writes to read-only registers", cycle);
    axi_read(REG_INGRESS_PDUS, value);
    axi_write(REG_INGRESS_PDUS, value + 32'd5);
    axi_read(REG_INGRESS_PDUS, value_holder);
    expect_number("INGRESS_PDUS after a write", value_holder, value);
    axi_read(bus_register(5, REG_REFS), value);
    axi_write(bus_register(5, REG_REFS), 32'd9);
    axi_read(bus_register(5, REG_REFS), value_holder);
    expect_number("REFS after a write", value_holder, value);
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite port: timing of one transaction

  task automatic concurrent_timing();
    bit [31:0] value;
    longint rise;
    longint handshake;
    $display("[%0d] concurrency timing: response edges of each kind of access", cycle);
    table_write(420, entry(16'h0001, 0, 16'h120, 16'h4000));
    for (int phase = 0; phase < 2; phase++) begin
      handshake = plan_half(8, phase);
      read_at(REG_ID, handshake, value, rise);
      expect_number("ID read: RVALID after H", rise - handshake, 4);
      handshake = plan_half(8, phase);
      read_at(REG_STATUS, handshake, value, rise);
      expect_number("STATUS read: RVALID after H", rise - handshake, 4);
      handshake = plan_half(8, phase);
      read_at(REG_INGRESS_INVALID, handshake, value, rise);
      expect_number("counter read: RVALID after H", rise - handshake, 4);
      handshake = plan_half(8, phase);
      write_at(REG_CTRL, 32'd1, handshake, rise);
      expect_number("CTRL write: BVALID after H", rise - handshake, 4);
      handshake = plan_half(8, phase);
      write_at(16'h1000 + 16'(8 * 421), 32'h0000_0001, handshake, rise);
      expect_number("TABLE_LO write: BVALID after H", rise - handshake, 4);
      handshake = plan_half(8, phase);
      write_at(16'h1004 + 16'(8 * 421), 32'h8000_0000, handshake, rise);
      model.write_entry(421, 64'h8000_0000_0000_0001, handshake);
      expect_number("TABLE_HI write: BVALID after H", rise - handshake, 6);
      handshake = plan_half(8, phase);
      read_at(16'h1000 + 16'(8 * 420), handshake, value, rise);
      expect_number("TABLE_LO read: RVALID after H", rise - handshake, 8);
      handshake = plan_half(8, phase);
      read_at(16'h1004 + 16'(8 * 420), handshake, value, rise);
      expect_number("TABLE_HI read: RVALID after H", rise - handshake, 4);
      handshake = plan_half(8, phase);
      write_at(bus_register(7, REG_SLOT_CYCLES), 32'd64, handshake, rise);
      expect_number("partition write: BVALID after H", rise - handshake, 8);
      handshake = plan_half(8, phase);
      read_at(bus_register(7, REG_SENT), handshake, value, rise);
      expect_number("partition read: RVALID after H", rise - handshake, 8);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Routing table: lookup against a write of the same entry

  task automatic concurrent_table();
    bit [63:0] old_entry;
    bit [63:0] new_entry;
    bit [31:0] value;
    longint rise;
    longint handshake;
    Pdu pdu;
    int index;

    // Lookup against a TABLE_HI write of its entry
    $display("[%0d] concurrency table: lookup against a write of the same entry", cycle);
    index = 400;
    for (int offset = -1; offset <= 5; offset++) begin
      old_entry = entry(16'h0001, 0, 16'h130, 16'h4000);
      new_entry = entry(16'h0002, 0, 16'h131, 16'h4000);
      table_write(index, old_entry);
      axi_write(16'h1000 + 16'(8 * index), new_entry[31:0]);
      ticks(16);
      handshake = plan_half(24, offset % 2 == 0);
      pdu = pdu_at(index, 1, handshake + offset, $sformatf("lookup at %s", at_h(offset)));
      model.write_entry(index, new_entry, handshake);
      write_at(16'h1004 + 16'(8 * index), new_entry[63:32], handshake, rise);
      expect_number($sformatf("TABLE_HI write, header at %s: BVALID after H", at_h(offset)), rise - handshake, (offset == 2) ? 8 : 6);
      drain(2000);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("header at %s: routed by the new entry", at_h(offset)), delivered(1, pdu), offset >= 3);
      expect_number($sformatf("header at %s: routed by the old entry", at_h(offset)), delivered(0, pdu), offset < 3);
    end

    // A header of another entry at H+2 delays the write as well
    $display("[%0d] concurrency table: header of another entry beside a table write", cycle);
    table_write(401, entry(16'h0004, 0, 16'h132, 16'h4000));
    new_entry = entry(16'h0008, 0, 16'h133, 16'h4000);
    axi_write(16'h1000 + 16'(8 * 402), new_entry[31:0]);
    ticks(16);
    handshake = plan_half(24, 1'b1);
    pdu = pdu_at(401, 1, handshake + 2, "other entry at H+2");
    model.write_entry(402, new_entry, handshake);
    write_at(16'h1004 + 16'(8 * 402), new_entry[63:32], handshake, rise);
    expect_number("TABLE_HI write, another header at H+2: BVALID after H", rise - handshake, 8);
    drain(2000);
    expect_header(pdu, handshake + 2);
    table_expect(402, new_entry);

    // Staging register: TABLE_LO of one index, TABLE_HI of another
    $display("[%0d] concurrency table: staging register shared by every index", cycle);
    begin
      bit [63:0] meant;
      bit [63:0] other;
      meant = entry(16'h0004, 0, 16'h134, 16'h4000);
      other = entry(16'h0008, 0, 16'h135, 16'h4000);
      table_write(403, meant);
      axi_write(16'h1000 + 16'(8 * 404), other[31:0]);
      axi_write(16'h1004 + 16'(8 * 403), meant[63:32]);
      model.write_entry(403, {meant[63:32], other[31:0]}, cycle);
      ticks(16);
      axi_read(16'h1000 + 16'(8 * 403), value);
      expect_number("TABLE_LO(403) after TABLE_LO(404) and TABLE_HI(403)", value, other[31:0]);
      pdu = new_pdu(403, 1, "staged low word of another index");
      send(pdu);
      drain(2000);
      expect_number("PDU of entry 403 routed by the low word written for 404", delivered(3, pdu), 1);
    end

    // TABLE_LO read against a lookup of the same entry
    $display("[%0d] concurrency table: TABLE_LO read against a lookup", cycle);
    index = 405;
    old_entry = entry(16'h0001, 0, 16'h136, 16'h4000);
    table_write(index, old_entry);
    ticks(16);
    for (int offset = 0; offset <= 4; offset++) begin
      handshake = plan_half(20, offset % 2 == 1);
      pdu = pdu_at(index, 1, handshake + offset, $sformatf("lookup beside a read at %s", at_h(offset)));
      read_at(16'h1000 + 16'(8 * index), handshake, value, rise);
      expect_number($sformatf("TABLE_LO read, header at %s: RVALID after H", at_h(offset)), rise - handshake, (offset == 2) ? 10 : 8);
      expect_number($sformatf("TABLE_LO read, header at %s: low word", at_h(offset)), value, old_entry[31:0]);
      drain(2000);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("TABLE_LO read, header at %s: PDU routed", at_h(offset)), delivered(0, pdu), 1);
    end

    // The kept high word stays until the next TABLE_LO read
    new_entry = entry(16'h0002, 0, 16'h137, 16'h4000);
    table_write(index, new_entry);
    axi_read(16'h1004 + 16'(8 * index), value);
    expect_number("TABLE_HI read after a rewrite: kept high word", value, old_entry[63:32]);
    axi_read(16'h1004 + 16'(8 * 17), value);
    expect_number("TABLE_HI of another index: kept high word", value, old_entry[63:32]);
    axi_read(16'h1000 + 16'(8 * index), value);
    axi_read(16'h1004 + 16'(8 * index), value);
    expect_number("TABLE_HI read after a new TABLE_LO read", value, new_entry[63:32]);
  endtask

  // ---------------------------------------------------------------------------
  // Ingress enable

  task automatic watch_ready(longint from_edge, longint to_edge, output longint rise, output longint fall);
    bit previous;
    rise = -1;
    fall = -1;
    wait_edge(from_edge);
    previous = ingress_ready;
    while (cycle < to_edge) begin
      tick();
      if (ingress_ready && !previous && rise < 0) begin
        rise = cycle;
      end
      if (!ingress_ready && previous && fall < 0) begin
        fall = cycle;
      end
      previous = ingress_ready;
    end
  endtask

  task automatic concurrent_enable();
    longint handshake;
    longint rise;
    longint ready_rise;
    longint ready_fall;
    Pdu pdu;
    Pdu behind;
    table_write(410, entry(16'h0010, 0, 16'h140, 16'h4000));

    // Set
    for (int phase = 0; phase < 2; phase++) begin
      $display("[%0d] concurrency enable: set with a PDU waiting", cycle);
      enable_ingress(1'b0);
      wait_quiet(2000);
      pdu = new_pdu(410, 2, "waiting for the enable");
      send(pdu);
      ticks(20);
      handshake = plan_half(12, phase);
      fork
        write_at(REG_CTRL, 32'd1, handshake, rise);
        watch_ready(handshake - 4, handshake + 8, ready_rise, ready_fall);
      join
      expect_number("INGRESS_EN set: ingress_ready rises after H", ready_rise - handshake, 3);
      expect_number("INGRESS_EN set: first header after H", pdu.header_edge - handshake, 4);
      drain(2000);
    end

    // Clear, with a header at H+3 and one offered at H+4
    for (int offset = 3; offset <= 4; offset++) begin
      $display("[%0d] concurrency enable: clear with a header offered at H+%0d", cycle, offset);
      wait_quiet(2000);
      handshake = plan_half(20, offset == 3);
      pdu = pdu_at(410, (offset == 3) ? 8 : 1, handshake + offset, $sformatf("header at H+%0d", offset));
      behind = new_pdu(410, 1, "behind the clear");
      send(behind);
      fork
        write_at(REG_CTRL, 32'd0, handshake, rise);
        watch_ready(handshake - 4, handshake + 30, ready_rise, ready_fall);
      join
      ticks(60);
      if (offset == 3) begin
        expect_number("INGRESS_EN clear: header at H+3 accepted", pdu.header_edge - handshake, 3);
        expect_number("INGRESS_EN clear: PDU taken whole, last word", pdu.last_edge - handshake, 10);
        expect_number("INGRESS_EN clear: ingress_ready falls after the last word", ready_fall - handshake, 10);
      end else begin
        expect_number("INGRESS_EN clear: header offered at H+4 accepted", pdu.header_edge >= 0, 0);
        expect_number("INGRESS_EN clear: ingress_ready falls after H", ready_fall - handshake, 3);
      end
      expect_number("INGRESS_EN clear: no later header accepted", behind.header_edge >= 0, 0);
      enable_ingress(1'b1);
      drain(2000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Counters read while counting

  // Read a counter with its handshake at H and return the change since an earlier read
  task automatic counter_change(bit [15:0] address, longint handshake, bit [31:0] start_value, output longint change);
    bit [31:0] value;
    longint rise;
    read_at(address, handshake, value, rise);
    change = longint'(value) - longint'(start_value);
  endtask

  task automatic concurrent_counters();
    bit [31:0] start_value;
    longint handshake;
    longint change;
    Pdu pdu;
    bit [37:0] grid;

    table_write(430, entry(16'h0001, 0, 16'h150, 16'h4000));
    table_write(431, make_entry(1'b0, 16'h5151, 11'h151, 16'h4000, 4'd0, 16'h0001));
    table_write(432, entry(16'h000F, 0, 16'h152, 16'h4000));
    table_write(433, entry(16'h0002, 0, 16'h153, 16'h0002));
    table_write(434, entry(16'h0002, 0, 16'h154, 16'h4000));
    table_write(435, entry(16'h0004, 0, 16'h155, 16'h4000));
    table_write(436, entry(16'h0008, 0, 16'h156, 16'h4000));
    ticks(16);

    // INGRESS_PDUS, header at A <= H
    $display("[%0d] concurrency counters: INGRESS_PDUS", cycle);
    for (int offset = -1; offset <= 1; offset++) begin
      wait_quiet(2000);
      axi_read(REG_INGRESS_PDUS, start_value);
      handshake = plan_half(16, offset != 0);
      pdu = pdu_at(430, 1, handshake + offset, "INGRESS_PDUS");
      counter_change(REG_INGRESS_PDUS, handshake, start_value, change);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("INGRESS_PDUS, header at %s", at_h(offset)), change, offset <= 0);
    end

    // INGRESS_INVALID, header at A <= H-3
    $display("[%0d] concurrency counters: INGRESS_INVALID", cycle);
    for (int offset = -4; offset <= -2; offset++) begin
      wait_quiet(2000);
      axi_read(REG_INGRESS_INVALID, start_value);
      handshake = plan_half(16, offset != -3);
      pdu = pdu_at(431, 1, handshake + offset, "INGRESS_INVALID");
      counter_change(REG_INGRESS_INVALID, handshake, start_value, change);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("INGRESS_INVALID, header at %s", at_h(offset)), change, offset <= -3);
    end

    // INGRESS_LONG, ninth word at N <= H
    $display("[%0d] concurrency counters: INGRESS_LONG", cycle);
    for (int offset = -1; offset <= 1; offset++) begin
      wait_quiet(2000);
      axi_read(REG_INGRESS_LONG, start_value);
      handshake = plan_half(24, offset != 0);
      pdu = pdu_at(430, 9, handshake + offset - 8, "INGRESS_LONG");
      counter_change(REG_INGRESS_LONG, handshake, start_value, change);
      expect_header(pdu, handshake + offset - 8);
      expect_number($sformatf("INGRESS_LONG, ninth word at %s", at_h(offset)), change, offset <= 0);
    end

    // ENQUEUED, all four copies of one PDU or none, last word at L <= H-3
    $display("[%0d] concurrency counters: ENQUEUED", cycle);
    for (int offset = -4; offset <= -2; offset++) begin
      wait_quiet(2000);
      axi_read(part_register(0, REG_ENQUEUED), start_value);
      handshake = plan_half(16, offset != -3);
      pdu = pdu_at(432, 1, handshake + offset, "ENQUEUED");
      counter_change(part_register(0, REG_ENQUEUED), handshake, start_value, change);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("ENQUEUED, last word at %s", at_h(offset)), change, (offset <= -3) ? 4 : 0);
    end

    // SENT, last beat accepted at Q <= H+3
    $display("[%0d] concurrency counters: SENT", cycle);
    for (int offset = 0; offset <= 4; offset += 2) begin
      longint last;
      wait_quiet(2000);
      hold_link(0);
      pdu = new_pdu(430, 1, "SENT");
      send(pdu);
      wait_ingress_idle();
      ticks(40);
      axi_read(bus_register(0, REG_SENT), start_value);
      last = quarter_at_or_after(cycle + 30);
      handshake = last - offset;
      fork
        set_link_at(0, last - 4, 1'b1);
        counter_change(bus_register(0, REG_SENT), handshake, start_value, change);
      join
      wait_quiet(2000);
      expect_number($sformatf("SENT, last beat at H+%0d: edge of the last beat", offset), last_beat(0, pdu) - handshake, offset);
      expect_number($sformatf("SENT, last beat at H+%0d", offset), change, offset <= 3);
    end

    // DEADLINE_DROPS and REFS on bus 1, which holds its PDUs in time-slot mode with no queue set
    time_slots(1, 32'd0, 32'd0);
    hold_net_time();

    $display("[%0d] concurrency counters: DEADLINE_DROPS", cycle);
    for (int offset = 1; offset <= 3; offset++) begin
      grid = net_time[47:10];
      pdu = pdu_created(433, 1, grid, "DEADLINE_DROPS");
      pdu.must_drop = 1'b1;
      send(pdu);
      wait_ingress_idle();
      ticks(30);
      axi_read(bus_register(1, REG_DEADLINE_DROPS), start_value);
      handshake = plan_half(20, offset != 2);
      fork
        time_at(handshake + offset - DROP_DELAY, grid + 38'd2);
        counter_change(bus_register(1, REG_DEADLINE_DROPS), handshake, start_value, change);
      join
      expect_number($sformatf("DEADLINE_DROPS, drop in cycle H+%0d", offset), change, offset <= 2);
      ticks(20);
    end

    $display("[%0d] concurrency counters: REFS released by a drop", cycle);
    for (int offset = 3; offset <= 5; offset++) begin
      grid = net_time[47:10];
      pdu = pdu_created(433, 1, grid, "REFS drop");
      pdu.must_drop = 1'b1;
      send(pdu);
      wait_ingress_idle();
      ticks(30);
      axi_read(bus_register(1, REG_REFS), start_value);
      handshake = plan_half(20, offset != 4);
      fork
        time_at(handshake + offset - DROP_DELAY, grid + 38'd2);
        counter_change(bus_register(1, REG_REFS), handshake, start_value, change);
      join
      expect_number($sformatf("REFS, drop in cycle H+%0d", offset), change, (offset <= 4) ? -1 : 0);
      ticks(20);
    end

    $display("[%0d] concurrency counters: REFS taken by a header", cycle);
    for (int offset = -2; offset <= 0; offset++) begin
      axi_read(bus_register(1, REG_REFS), start_value);
      handshake = plan_half(16, offset != -1);
      pdu = pdu_at(434, 1, handshake + offset, "REFS header");
      counter_change(bus_register(1, REG_REFS), handshake, start_value, change);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("REFS, header at %s", at_h(offset)), change, offset <= -1);
    end
    release_net_time();
    time_slots(1, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    set_config(1, 1'b0, 16);
    drain(3000);

    // CAP_DROPS on bus 2, held with a blocker and a cap of one
    $display("[%0d] concurrency counters: CAP_DROPS", cycle);
    hold_link(2);
    set_config(2, 1'b0, 1);
    send(new_pdu(435, 8, "cap blocker"));
    wait_ingress_idle();
    ticks(30);
    for (int offset = -4; offset <= -2; offset++) begin
      axi_read(bus_register(2, REG_CAP_DROPS), start_value);
      handshake = plan_half(16, offset != -3);
      pdu = pdu_at(435, 1, handshake + offset, "CAP_DROPS");
      pdu.may_cap = 1'b1;
      counter_change(bus_register(2, REG_CAP_DROPS), handshake, start_value, change);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("CAP_DROPS, header at %s", at_h(offset)), change, offset <= -3);
    end
    ready_mode[2] = READY_ON;
    set_config(2, 1'b0, 16);
    drain(3000);

    // REFS falls at least 10 cycles before the last beat (bus 3)
    $display("[%0d] concurrency counters: REFS before the last beat", cycle);
    begin
      longint handback;
      longint last;
      bit [31:0] held;
      hold_link(3);
      pdu = new_pdu(436, 8, "REFS before the last beat");
      send(pdu);
      wait_ingress_idle();
      ticks(30);
      axi_read(bus_register(3, REG_REFS), held);
      handback = quarter_at_or_after(cycle + 30);
      last = handback + 60;
      handshake = last - 14;
      fork
        set_link_at(3, handback, 1'b1);
        counter_change(bus_register(3, REG_REFS), handshake, held, change);
      join
      wait_quiet(2000);
      expect_number("REFS before the last beat: edge of the last beat", last_beat(3, pdu) - handback, 60);
      expect_number("REFS read 8 cycles before the last beat", change, -1);
    end
  endtask

  // SLOT_DROPS on partition 1, with two of its links held and caps above the slots
  task automatic concurrent_slot_drops();
    bit [31:0] start_value;
    longint handshake;
    longint change;
    Pdu pdu;
    $display("[%0d] concurrency counters: SLOT_DROPS", cycle);
    table_write(437, entry(16'h0010, 0, 16'h157, 16'h4000));
    table_write(438, entry(16'h0020, 0, 16'h158, 16'h4000));
    ticks(16);
    hold_link(4);
    hold_link(5);
    set_config(4, 1'b0, 127);
    set_config(5, 1'b0, 127);
    slot_drops_possible = 1'b1;
    for (int i = 0; i < 70; i++) begin
      pdu = new_pdu(437 + (i % 2), 1, "slot filler");
      pdu.may_cap = 1'b1;
      send(pdu);
    end
    wait_ingress_idle();
    ticks(30);
    for (int offset = -4; offset <= -2; offset++) begin
      axi_read(part_register(1, REG_SLOT_DROPS), start_value);
      handshake = plan_half(16, offset != -3);
      pdu = pdu_at(437, 1, handshake + offset, "SLOT_DROPS");
      pdu.may_cap = 1'b1;
      counter_change(part_register(1, REG_SLOT_DROPS), handshake, start_value, change);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("SLOT_DROPS, header at %s", at_h(offset)), change, offset <= -3);
    end

    // Slots freed by the link are taken at once by new PDUs, each leaving with its own words
    ready_mode[4] = READY_ON;
    for (int i = 0; i < 12; i++) begin
      pdu = new_pdu(437, 1 + (i % 8), "slot reuse");
      pdu.may_cap = 1'b1;
      send(pdu);
    end
    wait_ingress_idle();
    ready_mode[5] = READY_ON;
    set_config(4, 1'b0, 16);
    set_config(5, 1'b0, 16);
    drain(4000);
  endtask

  // ---------------------------------------------------------------------------
  // Scheduler settings written while a bus sends

  task automatic concurrent_settings();
    bit [31:0] value;
    longint handshake;
    longint rise;
    Pdu pdu;
    Pdu group[$];
    int slot;
    int queues[4];
    bit [31:0] refs;
    bit [31:0] drops;

    for (int g = 0; g < 4; g++) begin
      queues[g] = queue_of_group(g);
      table_write(440 + g, entry(16'h0400, prio_of(g), 16'h160 + g, 16'h4000));
    end
    table_write(444, entry(16'h0100, 0, 16'h164, 16'h4000));
    table_write(445, entry(16'h0200, 0, 16'h165, 16'h4000));
    table_write(446, entry(16'h0800, 0, 16'h166, 16'h4000));
    table_write(447, entry(16'h0800, prio_of(1), 16'h167, 16'h4000));
    ticks(16);

    // CONFIG.CAP: headers at A >= H+2 see the new cap (bus 8)
    $display("[%0d] concurrency settings: CONFIG.CAP against a header", cycle);
    hold_link(8);
    send(new_pdu(444, 8, "cap blocker"));
    wait_ingress_idle();
    ticks(30);
    for (int offset = 1; offset <= 2; offset++) begin
      bit [31:0] drops_before;
      axi_read(bus_register(8, REG_REFS), refs);
      axi_read(bus_register(8, REG_CAP_DROPS), drops_before);
      handshake = plan_half(16, offset == 1);
      pdu = pdu_at(444, 1, handshake + offset, $sformatf("cap write at H+%0d", offset));
      pdu.may_cap = 1'b1;
      write_at(bus_register(8, REG_CONFIG), {17'd0, 7'(refs), 8'd0}, handshake, rise);
      expect_header(pdu, handshake + offset);
      ticks(20);
      axi_read(bus_register(8, REG_CAP_DROPS), drops);
      expect_number($sformatf("CONFIG.CAP lowered to REFS, header at H+%0d: copy dropped", offset), drops - drops_before, offset >= 2);
      set_config(8, 1'b0, 16);
    end

    // References above a lowered cap stay, new copies wait for REFS to fall below it
    $display("[%0d] concurrency settings: references above a lowered cap", cycle);
    group.delete();
    for (int i = 0; i < 3; i++) begin
      pdu = new_pdu(444, 2, "held above the cap");
      send(pdu);
      group.push_back(pdu);
    end
    wait_ingress_idle();
    ticks(30);
    set_config(8, 1'b0, 1);
    axi_read(bus_register(8, REG_CAP_DROPS), drops);
    pdu = new_pdu(444, 1, "above a lowered cap");
    pdu.may_cap = 1'b1;
    send(pdu);
    wait_ingress_idle();
    ticks(20);
    axi_read(bus_register(8, REG_CAP_DROPS), value);
    expect_number("copy while REFS is above a lowered cap: dropped", value - drops, 1);
    ready_mode[8] = READY_ON;
    wait_quiet(3000);
    foreach (group[i]) begin
      expect_number($sformatf("PDU %0d held above a lowered cap: sent", i), delivered(8, group[i]), 1);
    end
    axi_read(bus_register(8, REG_REFS), refs);
    expect_number("REFS once the held PDUs are sent", refs, 0);
    axi_read(bus_register(8, REG_CAP_DROPS), drops);
    axi_read(part_register(2, REG_SLOT_DROPS), refs);
    pdu = new_pdu(444, 2, "below the cap again");
    send(pdu);
    wait_quiet(2000);
    expect_number("copy once REFS is below the cap: sent", delivered(8, pdu), 1);
    axi_read(bus_register(8, REG_CAP_DROPS), value);
    expect_number("copy once REFS is below the cap: CAP_DROPS", value - drops, 0);
    axi_read(part_register(2, REG_SLOT_DROPS), value);
    expect_number("copy once REFS is below the cap: SLOT_DROPS", value - refs, 0);
    set_config(8, 1'b0, 16);

    // CONFIG.MODE: offers from H+8 on follow the new mode (bus 9, slot masks all clear)
    $display("[%0d] concurrency settings: CONFIG.MODE against an offer", cycle);
    axi_write(bus_register(9, REG_SLOT_MASK01), 32'd0);
    axi_write(bus_register(9, REG_SLOT_MASK23), 32'd0);
    for (int offset = -1; offset <= 0; offset++) begin
      wait_quiet(2000);
      handshake = plan_half(20, offset == 0);
      pdu = pdu_at(445, 1, handshake + offset, $sformatf("offer at %s", at_h(offset + 8)));
      write_at(bus_register(9, REG_CONFIG), 32'h0000_1001, handshake, rise);
      ticks(40);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("mode set to time slots, offer at %s: sent", at_h(offset + 8)), delivered(9, pdu), offset < 0);
      if (offset < 0) begin
        expect_number("offer before the mode change: first beat", first_beat(9, pdu), quarter_at_or_after(pdu.last_edge + 13));
      end
      set_config(9, 1'b0, 16);
      wait_quiet(2000);
    end
    axi_write(bus_register(9, REG_SLOT_MASK01), 32'hFFFF_FFFF);
    axi_write(bus_register(9, REG_SLOT_MASK23), 32'hFFFF_FFFF);

    // SLOT_CYCLES on bus 10, one queue in each slot
    $display("[%0d] concurrency settings: SLOT_CYCLES against the running slot", cycle);
    axi_write(bus_register(10, REG_SLOT_MASK01), (32'd1 << (16 + queues[1])) | (32'd1 << queues[0]));
    axi_write(bus_register(10, REG_SLOT_MASK23), (32'd1 << (16 + queues[3])) | (32'd1 << queues[2]));
    set_config(10, 1'b1, 16);
    axi_write(bus_register(10, REG_SLOT_CYCLES), 32'd65535);
    ticks(80);
    group.delete();
    for (int g = 0; g < 4; g++) begin
      pdu = new_pdu(440 + g, 1, $sformatf("slot %0d", g));
      send(pdu);
      group.push_back(pdu);
    end
    wait_ingress_idle();
    ticks(60);
    slot = -1;
    for (int g = 0; g < 4; g++) begin
      if (delivered(10, group[g])) begin
        if (slot >= 0) begin
          fail("two slots sent PDUs while SLOT_CYCLES is 65535");
        end
        slot = g;
      end
    end
    if (slot < 0) begin
      fail("no slot sent its PDU");
    end else begin
      longint first;
      longint second;
      longint freeze;
      first = plan_half(16, 1'b0);
      second = first + 16;
      freeze = first + 100;
      write_at(bus_register(10, REG_SLOT_CYCLES), 32'd20, first, rise);
      write_at(bus_register(10, REG_SLOT_CYCLES), 32'd40, second, rise);
      write_at(bus_register(10, REG_SLOT_CYCLES), 32'd65535, freeze, rise);
      wait_quiet(2000);
      expect_number("slot ended at H+7 by a shorter SLOT_CYCLES: first beat of the next slot's PDU",
                    first_beat(10, group[(slot + 1) % 4]), quarter_at_or_after(first + 13));
      expect_number("slot ended when its count reached a longer SLOT_CYCLES: first beat",
                    first_beat(10, group[(slot + 2) % 4]), quarter_at_or_after(first + 47 + 6));
      expect_number("slot of the new length: first beat",
                    first_beat(10, group[(slot + 3) % 4]), quarter_at_or_after(first + 87 + 6));
      slot = (slot + 3) % 4;
    end

    // SLOT_MASK: offers from H+8 on follow the new mask (bus 10, its slot now held)
    if (slot >= 0) begin
      bit [15:0] mask_register;
      bit [31:0] cleared;
      int queue;
      $display("[%0d] concurrency settings: SLOT_MASK against an offer in slot %0d", cycle, slot);
      queue = queues[0];
      mask_register = bus_register(10, (slot < 2) ? REG_SLOT_MASK01 : REG_SLOT_MASK23);
      cleared = 32'hFFFF_FFFF;
      cleared[16 * (slot % 2) + queue] = 1'b0;
      for (int offset = -1; offset <= 0; offset++) begin
        axi_write(bus_register(10, REG_SLOT_MASK01), 32'hFFFF_FFFF);
        axi_write(bus_register(10, REG_SLOT_MASK23), 32'hFFFF_FFFF);
        wait_quiet(2000);
        handshake = plan_half(20, offset == 0);
        pdu = pdu_at(440, 1, handshake + offset, $sformatf("mask offer at %s", at_h(offset + 8)));
        write_at(mask_register, cleared, handshake, rise);
        ticks(40);
        expect_header(pdu, handshake + offset);
        expect_number($sformatf("queue masked, offer at %s: sent", at_h(offset + 8)), delivered(10, pdu), offset < 0);
        axi_write(mask_register, 32'hFFFF_FFFF);
        wait_quiet(2000);
        expect_number($sformatf("queue unmasked again, offer at %s: sent", at_h(offset + 8)), delivered(10, pdu), 1);
      end
    end
    reset_settings(10);

    // A mask written while the link is held acts after the PDUs of its first three words (bus 11)
    $display("[%0d] concurrency settings: SLOT_MASK written while the link is held", cycle);
    begin
      Pdu first[$];
      Pdu masked[$];
      Pdu other[$];
      time_slots(11, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      hold_link(11);
      for (int i = 0; i < 5; i++) begin
        pdu = new_pdu(446, 1, "held queue 0");
        send(pdu);
        if (i < 3) begin
          first.push_back(pdu);
        end else begin
          masked.push_back(pdu);
        end
      end
      for (int i = 0; i < 2; i++) begin
        pdu = new_pdu(447, 1, "held other queue");
        send(pdu);
        other.push_back(pdu);
      end
      wait_ingress_idle();
      ticks(30);
      axi_write(bus_register(11, REG_SLOT_MASK01), ~all_slots(queues[0]));
      axi_write(bus_register(11, REG_SLOT_MASK23), ~all_slots(queues[0]));
      ready_mode[11] = READY_ON;
      ticks(200);
      foreach (first[i]) begin
        expect_number($sformatf("PDU %0d of the first three words: sent", i), delivered(11, first[i]), 1);
      end
      foreach (masked[i]) begin
        expect_number($sformatf("PDU %0d after the first three words: held by the mask", i), delivered(11, masked[i]), 0);
      end
      foreach (other[i]) begin
        expect_number($sformatf("PDU %0d of the other queue: sent", i), delivered(11, other[i]), 1);
      end
      reset_settings(11);
      wait_quiet(2000);
      foreach (other[i]) begin
        first.push_back(other[i]);
      end
      expect_order(11, first, "held link");
      expect_order(11, masked, "held link, masked queue");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Queues: enqueue, take and drop

  task automatic concurrent_queues();
    Pdu pdu;
    Pdu behind;
    Pdu group[$];
    longint handshake;
    longint change;
    bit [31:0] start_value;
    bit [37:0] grid;
    longint last;
    int queues[4];

    for (int g = 0; g < 4; g++) begin
      queues[g] = queue_of_group(g);
    end
    table_write(450, entry(16'h1000, 0, 16'h170, 16'h4000));
    table_write(451, entry(16'h2000, 0, 16'h171, 16'h0002));
    table_write(452, entry(16'h2000, 0, 16'h172, 16'h4000));
    table_write(453, entry(16'h2000, 0, 16'h173, 16'h0001));
    for (int g = 0; g < 4; g++) begin
      table_write(454 + g, entry(16'h4000, prio_of(g), 16'h180 - g, (g == 3) ? 16'h4000 : 16'h0002));
    end
    table_write(458, entry(16'h8000, 0, 16'h184, 16'h0003));
    table_write(459, entry(16'h8000, 0, 16'h185, 16'h4000));
    table_write(460, entry(16'h1000, 0, 16'h186, 16'h0001));
    ticks(16);

    // Enqueue against a take (bus 12)
    $display("[%0d] concurrency queues: enqueue against a take", cycle);
    for (int phase = 0; phase < 4; phase++) begin
      wait_quiet(2000);
      last = cycle + 30 + phase;
      pdu = pdu_at(450, 8, last - 7, "taken");
      behind = pdu_at(450, 1, last + 3, "enqueued at the take");
      wait_quiet(2000);
      expect_header(behind, last + 3);
      expect_number("enqueue against a take: first beat of the taken PDU", first_beat(12, pdu), quarter_at_or_after(last + 13));
      group.delete();
      group.push_back(pdu);
      group.push_back(behind);
      expect_order(12, group, "enqueue against a take");
    end

    // Enqueue against a drop (bus 13, queue masked)
    $display("[%0d] concurrency queues: enqueue against a drop", cycle);
    time_slots(13, 32'd0, 32'd0);
    hold_net_time();
    grid = net_time[47:10];
    axi_read(bus_register(13, REG_DEADLINE_DROPS), start_value);
    pdu = pdu_created(451, 1, grid, "dropped at the enqueue");
    pdu.must_drop = 1'b1;
    send(pdu);
    wait_ingress_idle();
    ticks(30);
    last = cycle + 20;
    behind = pdu_at(452, 1, last, "enqueued at the drop");
    time_at(last - 1, grid + 38'd2);
    ticks(30);
    axi_read(bus_register(13, REG_DEADLINE_DROPS), value_holder);
    expect_header(behind, last);
    expect_number("enqueue against a drop: DEADLINE_DROPS", value_holder - start_value, 1);
    expect_number("enqueue against a drop: PDU enqueued meanwhile held", delivered(13, behind), 0);
    time_slots(13, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    wait_quiet(2000);
    expect_number("enqueue against a drop: PDU enqueued meanwhile sent", delivered(13, behind), 1);

    // A head late when it is loaded at L+6 is dropped in cycle L+7, and its reference goes
    $display("[%0d] concurrency queues: head already late at its load", cycle);
    for (int offset = -6; offset <= -4; offset++) begin
      grid = net_time[47:10];
      axi_read(bus_register(13, REG_DEADLINE_DROPS), start_value);
      handshake = plan_half(16, offset != -5);
      pdu = pdu_created(453, 1, grid - 38'd4, "late at its load");
      pdu.must_drop = 1'b1;
      pdu.start_cycle = handshake + offset;
      send(pdu);
      counter_change(bus_register(13, REG_DEADLINE_DROPS), handshake, start_value, change);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("DEADLINE_DROPS, late PDU with its last word at %s", at_h(offset)), change, offset <= -5);
      ticks(20);
    end
    for (int offset = -4; offset <= -2; offset++) begin
      axi_read(bus_register(13, REG_REFS), start_value);
      handshake = plan_half(16, offset != -3);
      pdu = pdu_created(453, 1, net_time[47:10] - 38'd4, "late at its load");
      pdu.must_drop = 1'b1;
      pdu.start_cycle = handshake + offset;
      send(pdu);
      counter_change(bus_register(13, REG_REFS), handshake, start_value, change);
      expect_header(pdu, handshake + offset);
      expect_number($sformatf("REFS, late PDU with its last word at %s", at_h(offset)), change, offset >= -2);
      ticks(20);
    end

    // Late heads are dropped one in each cycle before the bus takes a PDU (bus 14)
    $display("[%0d] concurrency queues: late heads against a take", cycle);
    begin
      Pdu late[$];
      Pdu fresh;
      longint reach;
      axi_write(bus_register(14, REG_SLOT_MASK01), all_slots(queues[3]));
      axi_write(bus_register(14, REG_SLOT_MASK23), all_slots(queues[3]));
      set_config(14, 1'b1, 16);
      grid = net_time[47:10];
      for (int g = 0; g < 3; g++) begin
        pdu = pdu_created(454 + g, 1, grid, "late head");
        pdu.must_drop = 1'b1;
        send(pdu);
        late.push_back(pdu);
      end
      wait_ingress_idle();
      ticks(30);
      axi_read(bus_register(14, REG_DEADLINE_DROPS), start_value);
      handshake = plan_half(24, 1'b0);
      reach = handshake - 5;
      fresh = pdu_at(457, 1, reach - 2, "taken after the drops");
      fork
        time_at(reach, grid + 38'd2);
        counter_change(bus_register(14, REG_DEADLINE_DROPS), handshake, start_value, change);
      join
      expect_header(fresh, reach - 2);
      expect_number("late heads: drops by cycle X+7", change, 2);
      wait_quiet(2000);
      axi_read(bus_register(14, REG_DEADLINE_DROPS), value_holder);
      expect_number("late heads: all dropped", value_holder - start_value, 3);
      expect_number("late heads: first beat of the PDU taken after the drops", first_beat(14, fresh) >= quarter_at_or_after(reach + 14), 1);
      reset_settings(14);
    end

    // A PDU taken before its deadline is sent whole, with the lifetime past it (bus 15)
    $display("[%0d] concurrency queues: PDU taken before it turns late", cycle);
    begin
      Pdu fillers[$];
      hold_link(15);
      for (int i = 0; i < 2; i++) begin
        pdu = new_pdu(459, 1, "filler");
        send(pdu);
        fillers.push_back(pdu);
      end
      grid = net_time[47:10];
      pdu = pdu_created(458, 1, grid, "taken, then late");
      send(pdu);
      wait_ingress_idle();
      ticks(30);
      axi_read(bus_register(15, REG_DEADLINE_DROPS), start_value);
      net_time = {grid + 38'd5, 10'd0};
      ticks(20);
      ready_mode[15] = READY_ON;
      wait_quiet(2000);
      axi_read(bus_register(15, REG_DEADLINE_DROPS), value_holder);
      expect_number("taken before late: sent", delivered(15, pdu), 1);
      expect_number("taken before late: not dropped", value_holder - start_value, 0);
      for (int k = 0; k < model.log_serial[15].size(); k++) begin
        if (model.log_serial[15][k] == pdu.serial) begin
          expect_number("taken before late: lifetime two units past the deadline", model.log_lifetime[15][k], 17'h1_FFFE);
        end
      end
    end
    release_net_time();

    // A descriptor behind a head that is dropped in cycle p is eligible in p+3 (bus 12)
    $display("[%0d] concurrency queues: descriptor behind a dropped head", cycle);
    hold_net_time();
    for (int offset = 1; offset <= 4; offset++) begin
      Pdu dropped;
      wait_quiet(2000);
      last = edge_before_quarter(cycle + 30, 16);
      dropped = pdu_created(460, 8, net_time[47:10] - 38'd4, "late ahead");
      dropped.must_drop = 1'b1;
      dropped.start_cycle = last - 7;
      send(dropped);
      behind = pdu_at(450, 1, last + offset, $sformatf("behind a dropped head, L+%0d", offset));
      wait_quiet(2000);
      expect_header(dropped, last - 7);
      expect_number($sformatf("behind a head dropped at L+7, its last word at L+%0d: first beat", offset),
                    first_beat(12, behind), quarter_at_or_after(last + ((offset <= 3) ? 10 : 11) + 6));
    end
    release_net_time();
  endtask

  // ---------------------------------------------------------------------------
  // Descriptor store: writes against refills

  task automatic concurrent_descriptors();
    Pdu ahead[$];
    Pdu full_pdu;
    Pdu one_word;
    longint handshake;
    longint rise;
    $display("[%0d] concurrency descriptors: eight writes within two cycles", cycle);
    table_write(470, entry(16'h00F0, 0, 16'h190, 16'h4000));
    ticks(16);
    for (int trial = 0; trial < 6; trial++) begin
      int depth;
      longint last;
      depth = 1 + trial / 3;
      for (int b = 4; b < 8; b++) begin
        axi_write(bus_register(b, REG_SLOT_MASK01), 32'd0);
        axi_write(bus_register(b, REG_SLOT_MASK23), 32'd0);
        set_config(b, 1'b1, 16);
      end
      ahead.delete();
      for (int i = 0; i < depth; i++) begin
        ahead.push_back(new_pdu(470, 1 + 3 * i, "ahead"));
        send(ahead[i]);
      end
      wait_ingress_idle();
      ticks(20);
      last = cycle + 40;
      full_pdu = pdu_at(470, 8, last - 8, "64 bytes");
      one_word = pdu_at(470, 1, last, "one word");

      // Release the four buses so that the head leaves around the one_word PDU's enqueue
      handshake = half_at_or_after(last + 5 + 2 * (trial % 3) - 8);
      write_at(bus_register(4, REG_CONFIG), 32'h0000_1000, handshake, rise);
      for (int b = 5; b < 8; b++) begin
        axi_write(bus_register(b, REG_CONFIG), 32'h0000_1000);
      end
      wait_quiet(3000);
      expect_header(one_word, last);
      for (int b = 4; b < 8; b++) begin
        Pdu order[$];
        order = ahead;
        order.push_back(full_pdu);
        order.push_back(one_word);
        expect_order(b, order, $sformatf("descriptors ahead %0d, trial %0d", depth, trial));
      end
    end
    for (int b = 4; b < 8; b++) begin
      reset_settings(b);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Payload store: read port and banks

  task automatic concurrent_payload();
    Pdu pdu;
    Pdu stream[$];
    longint last;
    table_write(475, entry(16'h000F, 0, 16'h1A0, 16'h4000));
    table_write(476, entry(16'h0001, 0, 16'h1A1, 16'h4000));
    table_write(477, entry(16'h0002, 0, 16'h1A2, 16'h4000));
    ticks(16);

    // Four buses read word 0 of one PDU, the lowest first
    $display("[%0d] concurrency payload: four buses reading at once", cycle);
    for (int phase = 0; phase < 4; phase++) begin
      wait_quiet(2000);
      last = edge_before_quarter(cycle + 30, 13) + phase;
      pdu = pdu_at(475, 1, last, "four readers");
      wait_quiet(2000);
      expect_header(pdu, last);
      for (int b = 0; b < 4; b++) begin
        expect_number($sformatf("read port shared, last word at quarter-%0d: first beat on bus %0d", 13 - phase, b),
                      first_beat(b, pdu), quarter_at_or_after(last + 13 + b));
      end
    end

    // Three 64-byte PDUs on four links at the full rate, written while the links read
    $display("[%0d] concurrency payload: four links at the full rate", cycle);
    wait_quiet(2000);
    stream.delete();
    for (int i = 0; i < 3; i++) begin
      pdu = new_pdu(475, 8, "full rate");
      send(pdu);
      stream.push_back(pdu);
    end
    wait_quiet(3000);
    for (int b = 0; b < 4; b++) begin
      expect_order(b, stream, "full rate");
      for (int i = 1; i < 3; i++) begin
        expect_number($sformatf("full rate: bus %0d, gap before PDU %0d", b, i),
                      first_beat(b, stream[i]) - last_beat(b, stream[i-1]), 0);
      end
    end

    // First read of one PDU against the writes of the next, in either bank
    $display("[%0d] concurrency payload: first read against the next PDU's writes", cycle);
    for (int trial = 0; trial < 6; trial++) begin
      Pdu next;
      longint seen;
      wait_quiet(2000);
      if (trial >= 3) begin
        send(new_pdu(477, 1, "slot shift"));
        wait_quiet(2000);
      end
      last = edge_before_quarter(cycle + 30, 13);
      pdu = pdu_at(476, 8, last - 7, "read against a write");
      next = pdu_at(477, 8, last + 1 + (trial % 3), "written against a read");
      wait_quiet(2000);
      seen = first_beat(0, pdu);
      if (seen == quarter_at_or_after(last + 14) && seen != quarter_at_or_after(last + 13)) begin
        $display("[%0d] first read of the PDU waited for a write", cycle);
      end
      expect_number("first read against a write: first beat on time or one core cycle late",
                    seen == quarter_at_or_after(last + 13) || seen == quarter_at_or_after(last + 14), 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Egress links

  task automatic concurrent_links();
    longint seen;
    Pdu held[$];
    Pdu pdu;
    longint last;
    $display("[%0d] concurrency links: a held link beside a free one", cycle);
    table_write(480, entry(16'h0020, 0, 16'h1B0, 16'h4000));
    table_write(481, entry(16'h0040, 0, 16'h1B1, 16'h4000));
    ticks(16);
    hold_link(5);
    for (int i = 0; i < 5; i++) begin
      pdu = new_pdu(480, 1 + 2 * i, "held link");
      send(pdu);
      held.push_back(pdu);
    end
    wait_ingress_idle();
    ticks(100);
    expect_number("held link: nothing accepted", delivered(5, held[0]), 0);
    for (int phase = 0; phase < 2; phase++) begin
      last = edge_before_quarter(cycle + 30, 13) + phase;
      pdu = pdu_at(481, 1, last, "free link");
      wait_delivery(6, pdu, 400, seen);
      expect_header(pdu, last);
      expect_number("free link beside a held one: first beat", first_beat(6, pdu), quarter_at_or_after(last + 13));
    end
    ready_percent = 40;
    ready_mode[5] = READY_RANDOM;
    wait_quiet(4000);
    ready_mode[5] = READY_ON;
    ready_percent = 100;
    expect_order(5, held, "link released at random");
  endtask

  // ---------------------------------------------------------------------------
  // Register bus of the partitions

  task automatic concurrent_partition_bus();
    AxiPlan plan;
    $display("[%0d] concurrency partition bus: requests back to back", cycle);
    for (int p = 0; p < PARTITIONS; p++) begin
      bit [15:0] address;
      bit [15:0] other;
      address = bus_register(4 * p + 1, REG_QUANTUM);
      other = bus_register(4 * p + 2, REG_QUANTUM);
      plan = new();
      plan.write = 1'b1;
      plan.read = 1'b1;
      plan.write_address = address;
      plan.write_data = 32'h0000_0031 + p;
      plan.second_write = 1'b1;
      plan.second_address = other;
      plan.second_data = 32'h0000_0041 + p;
      plan.read_address = address;
      plan.present = plan_half(10, p % 2) - 2;
      axi_transfer(plan);
      expect_number($sformatf("partition %0d: read after two writes", p), plan.read_data & 32'hFF, 32'h31 + p);
      axi_read(other, value_holder);
      expect_number($sformatf("partition %0d: second write", p), value_holder & 32'hFF, 32'h41 + p);
      axi_write(address, 32'h4040_4040);
      axi_write(other, 32'h4040_4040);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Divided clocks: transactions through a re-phase

  task automatic concurrent_div_sync();
    AxiPlan plan;
    bit [15:0] address;
    $display("[%0d] concurrency div_sync: transactions through a re-phase", cycle);
    address = bus_register(9, REG_SLOT_CYCLES);
    for (int offset = 0; offset < 8; offset++) begin
      plan = new();
      plan.write = 1'b1;
      plan.read = 1'b1;
      plan.write_address = address;
      plan.read_address = address;
      plan.write_data = 32'd100 + offset;
      plan.present = plan_half(10, 1'b0) - 2;
      fork
        axi_transfer(plan);
        begin
          wait_edge(plan.present + offset);
          pulse_div_sync(1);
        end
      join
      expect_number($sformatf("re-phase %0d edges after the request: value read", offset), plan.read_data, 100 + offset);
      expect_number($sformatf("re-phase %0d edges after the request: clk_half edges to BVALID", offset), plan.b_halves, 4);
      expect_number($sformatf("re-phase %0d edges after the request: clk_half edges to RVALID", offset), plan.r_halves, 4);
      ticks(20);
    end
    axi_write(address, 32'd64);
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite port: a blocked write beside a read that is not blocked, in a core reset

  task automatic concurrent_reset_order();
    AxiPlan plan;
    bit [15:0] address;
    bit [31:0] value;
    longint reset_end;
    address = bus_register(3, REG_SLOT_CYCLES);
    for (int phase = 0; phase < 2; phase++) begin
      $display("[%0d] concurrency reset order: partition write and STATUS read during a core reset", cycle);
      axi_write(address, 32'd64);
      wait_quiet(2000);
      plan = new();
      plan.write = 1'b1;
      plan.read = 1'b1;
      plan.write_address = address;
      plan.write_data = 32'd81 + phase;
      plan.read_address = REG_STATUS;
      timing_quiet = 1'b1;

      // Start a 40-cycle pulse so that the core reset ends 19 core edges after its last low
      // sample, on a clk_half edge or between two
      wait_edge(half_at_or_after(cycle + 80) - phase - 40 - 19);
      reset_end = cycle + 40 + 19;

      // Present both requests well after the half domain has seen the core reset
      plan.present = half_at_or_after(cycle + 24) - 2;
      fork
        begin
          pulse_resets(1'b1, 1'b0, 1'b0, 40);
          after_reset(1'b1, 1'b0, 1'b0, core_sampled_high - 1);
        end
        axi_transfer(plan);
      join
      ticks(40);
      timing_quiet = 1'b0;

      expect_number("core reset: STATUS read handshake", plan.ar_edge - plan.present, 2);
      expect_number("core reset: STATUS bit 0", plan.read_data & 32'h1, 1);
      expect_number("core reset: blocked write taken after the read", plan.aw_edge > plan.r_edge, 1);
      expect_number($sformatf("core reset ending %0d core edges before a clk_half edge: write handshake after its end", phase),
                    plan.aw_edge - reset_end, 8 - phase);
      axi_read(address, value);
      expect_number("core reset: value written once the blocking ended", value, 81 + phase);
      axi_read(REG_STATUS, value);
      expect_number("core reset: STATUS bit 0 after the reset", value & 32'h1, 0);
    end
    axi_write(address, 32'd64);
  endtask

  // ---------------------------------------------------------------------------
  // Run of every case, or of the one that +case=NAME names

  task automatic test_concurrency();
    concurrency_bad = $test$plusargs("concurrency_bad");
    if (!$value$plusargs("case=%s", concurrency_case)) begin
      concurrency_case = "";
    end
    concurrency_checks = 0;
    concurrency_caught = 0;
    // Run on from another test when the bench already runs
    if (!judge) begin
      start_run(20);
    end
    watchdog_cycles = cycle + 60000;
    enable_ingress(1'b1);
    ticks(20);

    // Fork each case into a process of its own, so that Verilator builds it as a function of
    // its own. Inlined into one process, the cases more than double the bench's build time.
    if (case_selected("axi")) begin
      fork
        concurrent_axi();
      join
    end
    if (case_selected("timing")) begin
      fork
        concurrent_timing();
      join
    end
    if (case_selected("table")) begin
      fork
        concurrent_table();
      join
    end
    if (case_selected("enable")) begin
      fork
        concurrent_enable();
      join
    end
    if (case_selected("counters")) begin
      fork
        concurrent_counters();
      join
    end
    if (case_selected("slot_drops")) begin
      fork
        concurrent_slot_drops();
      join
    end
    if (case_selected("settings")) begin
      fork
        concurrent_settings();
      join
    end
    if (case_selected("queues")) begin
      fork
        concurrent_queues();
      join
    end
    if (case_selected("descriptors")) begin
      fork
        concurrent_descriptors();
      join
    end
    if (case_selected("payload")) begin
      fork
        concurrent_payload();
      join
    end
    if (case_selected("links")) begin
      fork
        concurrent_links();
      join
    end
    if (case_selected("partition_bus")) begin
      fork
        concurrent_partition_bus();
      join
    end
    if (case_selected("div_sync")) begin
      fork
        concurrent_div_sync();
      join
    end
    if (case_selected("reset_order")) begin
      fork
        concurrent_reset_order();
      join
    end

    drain(4000);
    check_counters("concurrency");
    $display("[%0d] concurrency: %0d checks", cycle, concurrency_checks);
    if (concurrency_checks == 0) begin
      fail("no concurrency case ran");
    end
    if (concurrency_bad) begin
      $display("[%0d] concurrency: %0d of %0d checks failed on the bad input", cycle, concurrency_caught, concurrency_checks);
      if (concurrency_caught != concurrency_checks) begin
        fail("a check passed a wrong expectation");
      end
      fail("run with the wrong expectations of +concurrency_bad");
    end
  endtask
