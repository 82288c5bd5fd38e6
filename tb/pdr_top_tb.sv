// Top-level testbench of the routing engine
module pdr_top_tb;

  import pdr_model_pkg::*;

  // Core edges from a PDU's eligibility to the clk_quarter edge at which egress_valid can rise
  localparam int DEQUEUE_DELAY = 6;

  // Last ingress word to eligibility, the customer's bound
  localparam int LATENCY_BOUND = 10;

  // Reset sequencer: pin sampled through two flops, quiesce period in the domain's own cycles
  localparam int CORE_QUIESCE = 16;
  localparam int QUARTER_QUIESCE = 2;

  localparam int RESET_MIN_CYCLES = 12;

  // PDUs that a quarter reset may take from one link: the one being sent and those in its FIFO,
  // taken up to the time the core domain sees the quarter domain down
  localparam int LINK_FLIGHT_PDUS = 4;
  localparam int QUARTER_NOTICE_CYCLES = 16;
  localparam int ERROR_LIMIT = 40;

  // Register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_INGRESS_PDUS = 16'h0010;
  localparam bit [15:0] REG_INGRESS_INVALID = 16'h0014;
  localparam bit [15:0] REG_INGRESS_CUT = 16'h0018;
  localparam bit [15:0] REG_INGRESS_LONG = 16'h001C;
  localparam bit [15:0] REG_PART_ID = 16'h000;
  localparam bit [15:0] REG_ENQUEUED = 16'h004;
  localparam bit [15:0] REG_SLOT_DROPS = 16'h008;
  localparam bit [15:0] REG_CONFIG = 16'h100;
  localparam bit [15:0] REG_SLOT_CYCLES = 16'h104;
  localparam bit [15:0] REG_SLOT_MASK01 = 16'h108;
  localparam bit [15:0] REG_SLOT_MASK23 = 16'h10C;
  localparam bit [15:0] REG_QUANTUM = 16'h110;
  localparam bit [15:0] REG_SENT = 16'h120;
  localparam bit [15:0] REG_DEADLINE_DROPS = 16'h124;
  localparam bit [15:0] REG_CAP_DROPS = 16'h128;
  localparam bit [15:0] REG_CUT = 16'h12C;
  localparam bit [15:0] REG_REFS = 16'h130;

  // Ports
  logic clk_core;
  logic scan_clk;
  logic rst_core_n;
  logic rst_half_n;
  logic rst_quarter_n;
  logic div_sync;
  logic [63:0] ingress_data;
  logic ingress_valid;
  logic ingress_last;
  logic ingress_ready;
  logic [47:0] net_time;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic half_phase;
  logic [511:0] egress_data;
  logic [15:0] egress_valid;
  logic [15:0] egress_last;
  logic [15:0] egress_abort;
  logic [15:0] egress_ready;
  logic quarter_phase;
  logic test_mode;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  pdr_top dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .div_sync(div_sync),
    .ingress_data(ingress_data),
    .ingress_valid(ingress_valid),
    .ingress_last(ingress_last),
    .ingress_ready(ingress_ready),
    .net_time(net_time),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .half_phase(half_phase),
    .egress_data(egress_data),
    .egress_valid(egress_valid),
    .egress_last(egress_last),
    .egress_abort(egress_abort),
    .egress_ready(egress_ready),
    .quarter_phase(quarter_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  Model model;
  string test_name;
  int seed;
  real period_ns;
  real drive_delay_ns;
  longint watchdog_cycles;
  int errors;
  int queues_per_bus;
  bit [31:0] random_state;

  // Sampled at each core edge, read by the drivers after it
  longint cycle;
  bit at_half;
  bit at_quarter;
  bit ing_handshake;
  bit aw_handshake;
  bit w_handshake;
  bit b_handshake;
  bit ar_handshake;
  bit r_handshake;
  bit [1:0] b_resp_seen;
  bit [1:0] r_resp_seen;
  bit [31:0] r_data_seen;
  bit sampled_ready;
  longint last_quarter_edge;
  longint previous_quarter_edge;

  // Checks switched on by the tests
  bit judge;
  bit ingress_exact;
  bit egress_hold_check;
  bit timing_quiet;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0d cycle %0d: %s", errors, cycle, text);
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  task automatic finish_run();

      int total;
    total = errors + model.errors;
    $display("%s: %0d cycles, %0d bench errors, %0d model errors", test_name, cycle, errors, model.errors);
    if (total != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Stop a run that has gone wrong beyond use
  always @(posedge clk_core) begin
    if (errors + model.errors > ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      $display("watchdog: %0d cycles passed", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.142857;
    end
    drive_delay_ns = period_ns * 0.15;
    #(period_ns);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  task automatic tick();

      @(posedge clk_core);
    #(drive_delay_ns);
  endtask

  task automatic ticks(int count);

      repeat (count) begin
      tick();
    end
  endtask

  task automatic tick_half();

      do begin
      tick();
    end while (!at_half);
  endtask

  task automatic tick_quarter();

      do begin
      tick();
    end while (!at_quarter);
  endtask

  // Wait until the next core edge is the given one
  task automatic tick_until(longint target);
      while (cycle < target - 1) begin
      tick();
    end
  endtask

  // Next clk_quarter edge at or after a core edge, on the current grid
  function automatic longint quarter_at_or_after(longint edge_index);
    longint offset;
    offset = (last_quarter_edge - edge_index) % 4;
    if (offset < 0) begin
      offset += 4;
    end
    return edge_index + offset;
  endfunction

  // ---------------------------------------------------------------------------
  // Phase model of the divided clocks

  bit phase_known;
  longint phase_start_edge;
  longint next_quarter;
  longint next_half;
  longint last_seen_quarter;
  longint last_seen_half;
  longint sync_edge;
  bit sync_pending;
  int phase_errors;

  function automatic void phase_step(bit seen_half, bit seen_quarter);
    bit expect_half;
    bit expect_quarter;
    if (seen_quarter) begin
      last_seen_quarter = cycle;
    end
    if (seen_half) begin
      last_seen_half = cycle;
    end
    if (!phase_known) begin
      if (phase_start_edge > 0 && cycle >= phase_start_edge) begin
        phase_known = 1'b1;
        next_quarter = last_seen_quarter + 4;
        next_half = last_seen_half + 2;
      end
      return;
    end
    expect_quarter = (cycle == next_quarter);
    expect_half = (cycle == next_half);
    if (expect_quarter != seen_quarter || expect_half != seen_half) begin
      phase_errors++;
      if (phase_errors <= 8) begin
        fail($sformatf("phase outputs half %0d quarter %0d, expected %0d %0d", seen_half, seen_quarter, expect_half, expect_quarter));
      end
    end
    if (expect_quarter) begin
      next_quarter = cycle + 4;
    end
    if (expect_half) begin
      next_half = cycle + 2;
    end
    if (sync_pending && cycle == sync_edge + 1) begin
      longint previous;
      longint first;
      sync_pending = 1'b0;
      previous = next_quarter - 4;
      first = (sync_edge + 3 - previous < 4) ? sync_edge + 7 : sync_edge + 3;
      next_quarter = first;
      next_half = first;
    end
  endfunction

  // Pulse div_sync; the design first sees it at the next edge
  task automatic pulse_div_sync(int length);
      if (!div_sync) begin
      sync_edge = cycle + 1;
      sync_pending = phase_known;
    end
    div_sync = 1'b1;
    ticks(length);
    div_sync = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Monitor of every port, at each core edge

  bit [31:0] beats[BUSES][$];
  longint beat_first[BUSES];
  bit partial_abandon[BUSES];
  bit bus_busy[BUSES];
  bit held_beat[BUSES];
  bit [34:0] held_value[BUSES];
  bit [511:0] previous_egress_data;
  bit [47:0] previous_egress_flags;
  bit [40:0] previous_axi;
  bit previous_at_half;
  bit previous_at_quarter;
  int outstanding_writes;
  int outstanding_reads;
  longint quarter_low_from;
  longint quarter_low_to;
  longint ingress_closed_from;
  longint ingress_closed_to;
  longint last_header_edge;
  longint last_word_edge;
  bit ingress_header_offered;
  int stability_errors;

  always @(posedge clk_core) begin
    bit [40:0] axi_now;
    bit [47:0] egress_flags;

    cycle++;
    at_half = half_phase;
    at_quarter = quarter_phase;
    sampled_ready = ingress_ready;
    phase_step(half_phase, quarter_phase);
    model.note_time(cycle, net_time);
    if (at_quarter) begin
      previous_quarter_edge = last_quarter_edge;
      last_quarter_edge = cycle;
    end

    // Ingress handshake and slot rule
    ing_handshake = ingress_valid && ingress_ready;
    if (judge) begin
      if (ingress_ready && cycle >= ingress_closed_from && cycle <= ingress_closed_to) begin
        fail("ingress_ready high while a core reset is seen");
      end
      if (ingress_ready && last_word_edge >= last_header_edge && cycle > last_word_edge && cycle < last_header_edge + 8) begin
        fail($sformatf("ingress_ready high within the slot of the PDU accepted at %0d", last_header_edge));
      end
      if (ingress_exact && ingress_valid && !ingress_ready) begin
        longint open_edge;
        open_edge = (last_header_edge + 8 > last_word_edge + 1) ? last_header_edge + 8 : last_word_edge + 1;
        if (!ingress_header_offered || cycle >= open_edge) begin
          fail($sformatf("ingress_ready low when a word should be accepted (slot opens at %0d)", open_edge));
        end
      end
    end
    if (ing_handshake && $test$plusargs("trace_ingress")) begin
      $display("[%0d] ingress word %016h last %0d header %0d", cycle, ingress_data, ingress_last, ingress_header_offered);
    end
    if (ing_handshake) begin
      if (ingress_header_offered) begin
        if (judge && cycle < last_header_edge + 8) begin
          fail($sformatf("PDU header accepted %0d cycles after the previous one", cycle - last_header_edge));
        end
        last_header_edge = cycle;
      end
      if (ingress_last) begin
        last_word_edge = cycle;
      end
    end

    // AXI4-Lite handshakes at clk_half edges
    aw_handshake = 1'b0;
    w_handshake = 1'b0;
    b_handshake = 1'b0;
    ar_handshake = 1'b0;
    r_handshake = 1'b0;
    if (at_half) begin
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      b_handshake = s_axi_bvalid && s_axi_bready;
      ar_handshake = s_axi_arvalid && s_axi_arready;
      r_handshake = s_axi_rvalid && s_axi_rready;
      b_resp_seen = s_axi_bresp;
      r_resp_seen = s_axi_rresp;
      r_data_seen = s_axi_rdata;
      if (judge) begin
        if (b_handshake && outstanding_writes == 0) begin
          fail("write response without a write");
        end
        if (r_handshake && outstanding_reads == 0) begin
          fail("read response without a read");
        end
      end
    end

    // Outputs of a divided domain change only after its own edges
    axi_now = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid};
    egress_flags = {egress_valid, egress_last, egress_abort};
    if (judge && !timing_quiet) begin
      if (axi_now != previous_axi && !previous_at_half) begin
        stability_errors++;
        if (stability_errors < 6) begin
          fail("AXI4-Lite output changed after a core edge that is not a clk_half edge");
        end
      end
      if ((egress_flags != previous_egress_flags || egress_data != previous_egress_data) && !previous_at_quarter) begin
        stability_errors++;
        if (stability_errors < 6) begin
          fail("egress output changed after a core edge that is not a clk_quarter edge");
        end
      end
    end
    previous_axi = axi_now;
    previous_egress_flags = egress_flags;
    previous_egress_data = egress_data;
    previous_at_half = at_half;
    previous_at_quarter = at_quarter;

    // Egress beats at clk_quarter edges
    if (at_quarter && judge) begin
      for (int b = 0; b < BUSES; b++) begin
        egress_beat(b);
      end
    end
  end

  function automatic void egress_beat(int b);
    bit valid;
    bit last;
    bit abort;
    bit [31:0] data;
    valid = egress_valid[b];
    last = egress_last[b];
    abort = egress_abort[b];
    data = egress_data[32*b +: 32];

    if (valid && cycle >= quarter_low_from && cycle <= quarter_low_to) begin
      fail($sformatf("bus %0d: egress_valid high while the quarter domain is in reset", b));
    end

    // A beat offered and refused must stay until taken
    if (held_beat[b] && egress_hold_check) begin
      if (!valid || held_value[b] != {last, abort, 1'b0, data}) begin
        fail($sformatf("bus %0d: beat withdrawn or changed before it was taken", b));
      end
    end
    held_beat[b] = valid && !egress_ready[b];
    held_value[b] = {last, abort, 1'b0, data};

    if (!valid || !egress_ready[b]) begin
      return;
    end

    if (beats[b].size() == 0 && beat_first[b] < 0) begin
      beat_first[b] = previous_quarter_edge;
    end

    if (abort) begin
      if (!last || data != 0) begin
        fail($sformatf("bus %0d: closing beat with last %0d data %08h", b, last, data));
      end
      model.deliver(b, beats[b], 1'b1, beat_first[b], cycle);
      beats[b].delete();
      beat_first[b] = -1;
      partial_abandon[b] = 1'b0;
      bus_busy[b] = 1'b0;
      return;
    end

    // After a reset of both sides of a link, a PDU left open is not closed
    if (partial_abandon[b]) begin
      partial_abandon[b] = 1'b0;
      if (beats[b].size() != 0) begin
        $display("bus %0d: PDU left open by the reset of both link domains, %0d beats", b, beats[b].size());
        beats[b].delete();
        beat_first[b] = previous_quarter_edge;
      end
    end

    beats[b].push_back(data);
    bus_busy[b] = 1'b1;
    if (last) begin
      model.deliver(b, beats[b], 1'b0, beat_first[b], cycle);
      beats[b].delete();
      beat_first[b] = -1;
      bus_busy[b] = 1'b0;
    end else if (beats[b].size() >= 16) begin
      fail($sformatf("bus %0d: 16 beats without egress_last", b));
      beats[b].delete();
      beat_first[b] = -1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Network time, about 7.14 ns a core cycle

  bit [47:0] time_jump;
  bit time_set;
  bit time_hold;
  bit [47:0] time_value;

  initial begin
    int step;
    step = 0;
    forever begin
      tick();
      step++;
      if (time_set) begin
        net_time = time_value;
        time_set = 1'b0;
      end else if (!time_hold) begin
        net_time = net_time + 48'd7 + ((step % 7 == 0) ? 48'd1 : 48'd0) + time_jump;
      end
      time_jump = 0;
    end
  end

  // Set the network time at the next drive slot
  task automatic set_time(bit [47:0] value);
      time_value = value;
    time_set = 1'b1;
    tick();
  endtask

  // ---------------------------------------------------------------------------
  // Ingress source

  Pdu ingress_queue[$];
  Pdu ingress_current;
  bit ingress_open;
  int ingress_index;
  int ingress_gap;
  bit ingress_offering;
  bit ingress_discarding;
  bit ingress_abandon;
  bit ingress_hold;
  bit core_pin_low;

  initial begin
    forever begin
      tick();

      // Word taken at the edge just passed
      if (ingress_offering && ing_handshake) begin
        if (ingress_index == 0) begin
          ingress_current.header_edge = cycle;
          model.accept(ingress_current);
          ingress_gap = ingress_current.gap_after_header;
        end
        if (ingress_index == ingress_current.offered - 1) begin
          ingress_current.last_edge = cycle;
          if (ingress_discarding) begin
            model.ingress_cut++;
          end
          ingress_open = 1'b0;
          ingress_discarding = 1'b0;
        end else begin
          ingress_index++;
        end
      end

      // A core reset that closes the ingress inside a PDU cuts it
      if (core_pin_low && ingress_open && ingress_index > 0 && !sampled_ready) begin
        ingress_discarding = 1'b1;
      end
      // A source reset with the core and half domains drops its open PDU
      if (ingress_abandon && !sampled_ready && ingress_open && ingress_index > 0) begin
        ingress_open = 1'b0;
        ingress_discarding = 1'b0;
      end

      // Next PDU
      if (!ingress_open && !ingress_hold && ingress_queue.size() > 0) begin
        if (cycle + 1 >= ingress_queue[0].start_cycle) begin
          ingress_current = ingress_queue.pop_front();
          ingress_open = 1'b1;
          ingress_index = 0;
          ingress_gap = ingress_current.gap_before;
          ingress_discarding = 1'b0;
        end
      end

      // Drive
      ingress_offering = 1'b0;
      if (ingress_open) begin
        if (ingress_gap > 0) begin
          ingress_gap--;
        end else begin
          ingress_offering = 1'b1;
        end
      end
      ingress_valid = ingress_offering;
      ingress_header_offered = ingress_offering && ingress_index == 0;
      if (ingress_offering) begin
        ingress_data = ingress_current.words[ingress_index];
        ingress_last = (ingress_index == ingress_current.offered - 1);
      end else begin
        ingress_data = {random32(), random32()};
        ingress_last = random32() % 2;
      end
    end
  end

  function automatic bit ingress_idle();
    return !ingress_open && ingress_queue.size() == 0;
  endfunction

  task automatic wait_ingress_idle();

      while (!ingress_idle()) begin
      tick();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Egress receivers

  int ready_mode[BUSES];
  int ready_percent;

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;

  initial begin
    forever begin
      tick();
      if (at_quarter) begin
        for (int b = 0; b < BUSES; b++) begin
          case (ready_mode[b])
            READY_ON: egress_ready[b] = 1'b1;
            READY_OFF: egress_ready[b] = 1'b0;
            default: egress_ready[b] = (random_below(100) < ready_percent);
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master: one agent serves batches of accesses in order, driven after clk_half edges

  localparam int AXI_WRITE = 0;
  localparam int AXI_READ = 1;
  localparam int AXI_WRITE_READ = 2;

  class AxiBatch;
    int kind[$];
    bit [15:0] address[$];
    bit [31:0] data[$];
    bit [31:0] result[$];
    longint accepted[$];
    int table_index;
    bit [63:0] table_value;
    bit done;

    function new();
      table_index = -1;
      done = 1'b0;
    endfunction

    function void add(int op_kind, bit [15:0] op_address, bit [31:0] op_data);
      kind.push_back(op_kind);
      address.push_back(op_address);
      data.push_back(op_data);
      result.push_back(32'd0);
      accepted.push_back(-1);
    endfunction
  endclass

  AxiBatch axi_requests[$];
  bit axi_enabled;

  // A routing entry is recorded in the model once its high word is accepted
  bit table_commit_armed;
  int table_commit_index;
  bit [63:0] table_commit_value;
  bit axi_paused;
  bit axi_active;

  task automatic axi_write_raw(bit [15:0] address, bit [31:0] data, output longint accepted);
    bit aw_done;
    bit w_done;
    int waited;
    tick_half();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    outstanding_writes++;
    aw_done = 1'b0;
    w_done = 1'b0;
    accepted = -1;
    waited = 0;
    while (!(aw_done && w_done)) begin
      tick_half();
      waited++;
      if (aw_handshake) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_handshake) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (aw_done && w_done) begin
        accepted = cycle;
        if (table_commit_armed) begin
          table_commit_armed = 1'b0;
          model.write_entry(table_commit_index, table_commit_value, cycle);
          if (model.trace) begin
            $display("[%0d] table entry %0d = %016h accepted", cycle, table_commit_index, table_commit_value);
          end
        end
      end
      if (waited > 400) begin
        fail($sformatf("AXI write to %04h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        outstanding_writes--;
        return;
      end
    end
    waited = 0;
    while (1) begin
      tick_half();
      waited++;
      if (b_handshake) begin
        break;
      end
      if (waited > 200) begin
        fail($sformatf("AXI write to %04h got no response", address));
        break;
      end
    end
    outstanding_writes--;
    if (b_resp_seen != 2'b00) begin
      fail($sformatf("AXI write to %04h: response %0d", address, b_resp_seen));
    end
  endtask

  task automatic axi_read_raw(bit [15:0] address, output bit [31:0] data, output longint accepted);
    int waited;
    tick_half();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    outstanding_reads++;
    waited = 0;
    accepted = -1;
    data = 0;
    while (1) begin
      tick_half();
      waited++;
      if (ar_handshake) begin
        s_axi_arvalid = 1'b0;
        accepted = cycle;
        break;
      end
      if (waited > 400) begin
        fail($sformatf("AXI read of %04h not accepted", address));
        s_axi_arvalid = 1'b0;
        outstanding_reads--;
        return;
      end
    end
    waited = 0;
    while (1) begin
      tick_half();
      waited++;
      if (r_handshake) begin
        data = r_data_seen;
        break;
      end
      if (waited > 200) begin
        fail($sformatf("AXI read of %04h got no data", address));
        break;
      end
    end
    outstanding_reads--;
    if (r_resp_seen != 2'b00) begin
      fail($sformatf("AXI read of %04h: response %0d", address, r_resp_seen));
    end
  endtask

  // Write and read of one address presented in the same clk_half cycle
  task automatic axi_write_read_raw(bit [15:0] address, bit [31:0] data, output bit [31:0] result);
    bit b_done;
    bit r_done;
    int waited;
    tick_half();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_araddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    outstanding_writes++;
    outstanding_reads++;
    b_done = 1'b0;
    r_done = 1'b0;
    result = 0;
    waited = 0;
    while (!(b_done && r_done) && waited < 400) begin
      tick_half();
      waited++;
      if (aw_handshake) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_handshake) begin
        s_axi_wvalid = 1'b0;
      end
      if (ar_handshake) begin
        s_axi_arvalid = 1'b0;
      end
      if (b_handshake) begin
        b_done = 1'b1;
        outstanding_writes--;
      end
      if (r_handshake) begin
        r_done = 1'b1;
        outstanding_reads--;
        result = r_data_seen;
      end
    end
    if (!(b_done && r_done)) begin
      fail("write and read at once did not complete");
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  initial begin
    forever begin
      tick();
      if (axi_enabled && !axi_paused && axi_requests.size() > 0) begin
        AxiBatch batch;
        axi_active = 1'b1;
        batch = axi_requests.pop_front();
        for (int i = 0; i < batch.kind.size(); i++) begin
          bit [31:0] result;
          longint accepted;
          result = 0;
          accepted = -1;
          if (batch.table_index >= 0 && i == 1) begin
            table_commit_armed = 1'b1;
            table_commit_index = batch.table_index;
            table_commit_value = batch.table_value;
          end
          case (batch.kind[i])
            AXI_WRITE: axi_write_raw(batch.address[i], batch.data[i], accepted);
            AXI_READ: axi_read_raw(batch.address[i], result, accepted);
            default: axi_write_read_raw(batch.address[i], batch.data[i], result);
          endcase
          batch.result[i] = result;
          batch.accepted[i] = accepted;
        end
        batch.done = 1'b1;
        axi_active = 1'b0;
      end
    end
  end

  task automatic axi_run(AxiBatch batch);
    axi_requests.push_back(batch);
    while (!batch.done) begin
      tick();
    end
  endtask

  // Stop the agent between batches
  task automatic axi_pause();
    axi_paused = 1'b1;
    while (axi_active) begin
      tick();
    end
  endtask

  task automatic axi_write(bit [15:0] address, bit [31:0] data);
    AxiBatch batch;
    batch = new();
    batch.add(AXI_WRITE, address, data);
    axi_run(batch);
  endtask

  task automatic axi_read(bit [15:0] address, output bit [31:0] data);
    AxiBatch batch;
    batch = new();
    batch.add(AXI_READ, address, 0);
    axi_run(batch);
    data = batch.result[0];
  endtask

  task automatic axi_expect(bit [15:0] address, bit [31:0] expected, string name);
    AxiBatch batch;
    batch = new();
    batch.add(AXI_READ, address, 0);
    axi_run(batch);
    if (batch.result[0] !== expected) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address, batch.result[0], expected));
    end
  endtask

  function automatic bit [15:0] bus_register(int bus, bit [15:0] offset);
    return 16'h2000 + 16'(16'h400 * (bus / 4)) + 16'(16'h40 * (bus % 4)) + offset;
  endfunction

  function automatic bit [15:0] part_register(int part, bit [15:0] offset);
    return 16'h2000 + 16'(16'h400 * part) + offset;
  endfunction

  // Write a routing entry as two words; the high word commits it
  task automatic table_write(int index, bit [63:0] value);
    AxiBatch batch;
    batch = new();
    batch.add(AXI_WRITE, 16'h1000 + 16'(8 * index), value[31:0]);
    batch.add(AXI_WRITE, 16'h1004 + 16'(8 * index), value[63:32]);
    batch.table_index = index;
    batch.table_value = value;
    axi_run(batch);
  endtask

  task automatic table_expect(int index, bit [63:0] value);
    AxiBatch batch;
    batch = new();
    batch.add(AXI_READ, 16'h1000 + 16'(8 * index), 0);
    batch.add(AXI_READ, 16'h1004 + 16'(8 * index), 0);
    axi_run(batch);
    if ({batch.result[1], batch.result[0]} !== value) begin
      fail($sformatf("table entry %0d reads %016h, expected %016h", index, {batch.result[1], batch.result[0]}, value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  longint core_sampled_low;
  longint core_sampled_high;

  // Drive reset pins low for a number of core cycles, starting after the current edge
  task automatic pulse_resets(bit core, bit half, bit quarter, int length);
      longint first_low;
    longint last_low;
    longint quarter_first;
    int quarter_edges;
    first_low = cycle + 1;
    last_low = cycle + length;
    if (core) begin
      rst_core_n = 1'b0;
      core_pin_low = 1'b1;
      ingress_closed_from = first_low + 4;
      ingress_closed_to = last_low + CORE_QUIESCE + 1;
    end
    if (half) begin
      rst_half_n = 1'b0;
    end
    if (quarter) begin
      rst_quarter_n = 1'b0;
      model.quarter_reset(first_low + QUARTER_NOTICE_CYCLES, LINK_FLIGHT_PDUS);
    end
    quarter_first = -1;
    quarter_edges = 0;
    for (int i = 0; i < length; i++) begin
      tick();
      if (at_quarter) begin
        quarter_edges++;
        if (quarter_first < 0) begin
          quarter_first = cycle;
        end
      end
    end
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_quarter_n = 1'b1;
    core_pin_low = 1'b0;
    if (quarter && quarter_edges >= 2) begin
      // Sampled on clk_quarter edges, in reset two quarter cycles after the sequencer sees it
      quarter_low_from = quarter_first + 4 * (2 + QUARTER_QUIESCE) + 1;
      quarter_low_to = quarter_first + 4 * (2 + QUARTER_QUIESCE + quarter_edges - 1) - 1;
    end
    core_sampled_low = first_low;
    core_sampled_high = last_low + 1;
  endtask

  // ---------------------------------------------------------------------------
  // PDUs

  function automatic Pdu new_pdu(int index, int words, string tag);
    Pdu pdu;
    pdu = new();
    pdu.serial = model.next_serial++;
    pdu.index = 9'(index);
    pdu.offered = words;
    pdu.created = net_time;
    pdu.tag = tag;
    pdu.words.push_back({net_time, 7'(random32()), 9'(index)});
    for (int w = 1; w < words; w++) begin
      pdu.words.push_back({4'hC, 4'(w), 24'(pdu.serial), random32()});
    end
    return pdu;
  endfunction

  task automatic send(Pdu pdu);

      ingress_queue.push_back(pdu);
  endtask

  // Cycle until which each link is expected to be busy, from the traffic sent
  longint backlog[BUSES];
  bit backlog_ignore[BUSES];
  int link_rate_percent;

  function automatic void note_backlog(bit [63:0] entry, int words);
    for (int b = 0; b < BUSES; b++) begin
      if (entry[b] && !backlog_ignore[b]) begin
        longint start;
        start = (backlog[b] > cycle) ? backlog[b] : cycle;
        backlog[b] = start + (800 * words) / link_rate_percent;
      end
    end
  endfunction

  function automatic longint backlog_of(bit [63:0] entry);
    longint worst;
    worst = 0;
    for (int b = 0; b < BUSES; b++) begin
      if (entry[b] && !backlog_ignore[b] && backlog[b] - cycle > worst) begin
        worst = backlog[b] - cycle;
      end
    end
    return worst;
  endfunction

  function automatic longint find_delivery(int bus, int serial, output longint end_edge);
    for (int i = model.log_serial[bus].size() - 1; i >= 0; i--) begin
      if (model.log_serial[bus][i] == serial) begin
        end_edge = model.log_end[bus][i];
        return model.log_first[bus][i];
      end
    end
    end_edge = -1;
    return -1;
  endfunction

  // End of the PDU sent before the given one on a bus
  function automatic longint previous_end(int bus, int serial);
    for (int i = model.log_serial[bus].size() - 1; i > 0; i--) begin
      if (model.log_serial[bus][i] == serial) begin
        return model.log_end[bus][i-1];
      end
    end
    return -1;
  endfunction

  // Wait until every expected copy has arrived or may be dropped and the links are quiet
  task automatic drain(int limit);
      longint start;
    longint quiet_since;
    start = cycle;
    wait_ingress_idle();
    quiet_since = cycle;
    while (1) begin
      tick();
      if (egress_valid != 0) begin
        quiet_since = cycle;
      end
      if (model.pending_count() == 0 && cycle - quiet_since > 40) begin
        break;
      end
      if (model.only_droppable() && cycle - quiet_since > 400) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d copies still pending after %0d cycles", model.pending_count(), limit));
        break;
      end
    end
  endtask

  // Settle the model and compare every counter
  bit slot_drops_possible;

  task automatic check_counters(string where);

      bit [31:0] value;
    int cap_sum[PARTITIONS];
    int cap_seen[PARTITIONS];
    int slot_seen[PARTITIONS];
    $display("[%0d] %s: reading counters", cycle, where);
    model.finish();
    axi_expect(REG_INGRESS_PDUS, model.ingress_pdus, "INGRESS_PDUS");
    axi_expect(REG_INGRESS_INVALID, model.ingress_invalid, "INGRESS_INVALID");
    axi_expect(REG_INGRESS_CUT, model.ingress_cut, "INGRESS_CUT");
    axi_expect(REG_INGRESS_LONG, model.ingress_long, "INGRESS_LONG");
    for (int p = 0; p < PARTITIONS; p++) begin
      cap_sum[p] = 0;
      cap_seen[p] = 0;
    end
    for (int b = 0; b < BUSES; b++) begin
      axi_expect(bus_register(b, REG_SENT), model.sent[b], $sformatf("SENT(%0d)", b));
      axi_expect(bus_register(b, REG_DEADLINE_DROPS), model.deadline_drops[b], $sformatf("DEADLINE_DROPS(%0d)", b));
      axi_expect(bus_register(b, REG_CUT), model.cut[b], $sformatf("CUT(%0d)", b));
      axi_expect(bus_register(b, REG_REFS), 0, $sformatf("REFS(%0d)", b));
      axi_read(bus_register(b, REG_CAP_DROPS), value);
      cap_seen[b/4] += value;
      cap_sum[b/4] += model.skipped_cap[b];
      if (!slot_drops_possible && value != model.skipped_cap[b]) begin
        fail($sformatf("CAP_DROPS(%0d) reads %0d, expected %0d", b, value, model.skipped_cap[b]));
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      axi_read(part_register(p, REG_SLOT_DROPS), value);
      slot_seen[p] = value;
      if (!slot_drops_possible && value != 0) begin
        fail($sformatf("SLOT_DROPS(%0d) reads %0d with caps summing to 64", p, value));
      end
      if (slot_drops_possible && cap_seen[p] + slot_seen[p] != cap_sum[p]) begin
        fail($sformatf("partition %0d: %0d copies lost, counters give %0d cap and %0d slot drops", p, cap_sum[p], cap_seen[p], slot_seen[p]));
      end
      if (slot_drops_possible) begin
        axi_read(part_register(p, REG_ENQUEUED), value);
        if (value != model.enqueued[p]) begin
          fail($sformatf("ENQUEUED(%0d) reads %0d, expected %0d", p, value, model.enqueued[p]));
        end
      end else begin
        axi_expect(part_register(p, REG_ENQUEUED), model.enqueued[p], $sformatf("ENQUEUED(%0d)", p));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run start

  bit [31:0] ctrl_value;

  task automatic start_run(int reset_cycles);

      bit [31:0] value;

    // All resets low from the start, then a sync pulse to fix the divided phase
    ticks(3);
    pulse_div_sync(1);
    phase_start_edge = sync_edge + 9;
    ticks(reset_cycles - 4);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_quarter_n = 1'b1;
    ticks(2);
    $display("[%0d] resets released", cycle);

    // Judge the outputs once reset has acted
    ticks(40);
    previous_axi = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid};
    judge = 1'b1;
    egress_hold_check = 1'b1;
    axi_enabled = 1'b1;
    if (egress_valid != 0) begin
      fail("egress_valid high after reset");
    end
    if (ingress_ready) begin
      fail("ingress_ready high before the ingress is enabled");
    end

    axi_read(REG_ID, value);
    if (value[31:16] != 16'h5044 || value[15:0] < 4 || value[15:0] > 16) begin
      fail($sformatf("ID reads %08h", value));
    end
    queues_per_bus = int'(value[15:0]);
    model.queues_per_bus = queues_per_bus;
    $display("[%0d] ID %08h, %0d queues per bus", cycle, value, queues_per_bus);
    for (int p = 0; p < PARTITIONS; p++) begin
      axi_expect(part_register(p, REG_PART_ID), queues_per_bus, $sformatf("PART_ID(%0d)", p));
    end
  endtask

  task automatic enable_ingress(bit enable);

      ctrl_value = {31'd0, enable};
    axi_write(REG_CTRL, ctrl_value);
  endtask

  // Reset values of the scheduler settings
  int model_cap[BUSES];
  int model_quantum[BUSES][16];

  function automatic void model_settings_reset();
    for (int b = 0; b < BUSES; b++) begin
      model_cap[b] = 16;
      for (int q = 0; q < 16; q++) begin
        model_quantum[b][q] = 64;
      end
    end
  endfunction

  task automatic set_quantum(int bus, int queue, int value);

      bit [31:0] word;
    int k;
    k = queue / 4;
    model_quantum[bus][queue] = value;
    word = 0;
    for (int i = 0; i < 4; i++) begin
      word[8*i +: 8] = 8'(model_quantum[bus][4*k + i]);
    end
    axi_write(bus_register(bus, REG_QUANTUM + 16'(4 * k)), word);
  endtask

  task automatic set_config(int bus, bit mode, int cap);

      model_cap[bus] = cap;
    axi_write(bus_register(bus, REG_CONFIG), {17'd0, 7'(cap), 7'd0, mode});
  endtask

  // Entry with a unique rewrite field
  int rewrite_serial;

  function automatic bit [63:0] entry(bit [15:0] dest, int prio, int ident, int budget);
    rewrite_serial++;
    return make_entry(1'b1, 16'(16'h1000 + rewrite_serial), 11'(ident), 16'(budget), 4'(prio), dest);
  endfunction

  // Priorities that land in distinct queues for every queue count from 4 to 16
  function automatic int prio_of(int group);
    return 4 * (group % 4);
  endfunction

  `include "pdr_top_tests.svh"

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    model = new();
    errors = 0;
    cycle = 0;
    judge = 1'b0;
    ingress_exact = 1'b0;
    egress_hold_check = 1'b0;
    timing_quiet = 1'b0;
    phase_known = 1'b0;
    phase_start_edge = 0;
    sync_pending = 1'b0;
    phase_errors = 0;
    stability_errors = 0;
    last_seen_quarter = 0;
    last_seen_half = 0;
    last_quarter_edge = 0;
    previous_quarter_edge = 0;
    outstanding_writes = 0;
    outstanding_reads = 0;
    quarter_low_from = -1;
    quarter_low_to = -2;
    ingress_closed_from = -1;
    ingress_closed_to = -2;
    last_header_edge = -100;
    last_word_edge = -100;
    ingress_header_offered = 1'b0;
    ingress_open = 1'b0;
    ingress_index = 0;
    ingress_gap = 0;
    ingress_offering = 1'b0;
    ingress_discarding = 1'b0;
    ingress_abandon = 1'b0;
    ingress_hold = 1'b0;
    core_pin_low = 1'b0;
    axi_enabled = 1'b0;
    axi_paused = 1'b0;
    axi_active = 1'b0;
    table_commit_armed = 1'b0;
    time_jump = 0;
    time_set = 1'b0;
    time_hold = 1'b0;
    slot_drops_possible = 1'b0;
    rewrite_serial = 0;
    ready_percent = 100;
    link_rate_percent = 100;
    for (int b = 0; b < BUSES; b++) begin
      beat_first[b] = -1;
      partial_abandon[b] = 1'b0;
      bus_busy[b] = 1'b0;
      held_beat[b] = 1'b0;
      held_value[b] = 0;
      ready_mode[b] = READY_ON;
      backlog[b] = 0;
      backlog_ignore[b] = 1'b0;
    end
    model_settings_reset();

    // Inputs from time zero: resets asserted, test and scan off
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 0;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_quarter_n = 1'b0;
    div_sync = 1'b0;
    ingress_valid = 1'b0;
    ingress_last = 1'b0;
    ingress_data = 0;
    net_time = 48'h0000_1234_5000;
    s_axi_awaddr = 0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 0;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    egress_ready = '1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    watchdog_cycles = 60000;
    $display("test %s, seed %0d, period %0.6f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "short": test_short();
      "multicast": test_multicast();
      "sched": test_sched();
      "axi": test_axi();
      "deadline": test_deadline();
      "backpressure": test_backpressure();
      "overload": test_overload();
      "reset": test_reset();
      "reset_min": test_reset_min();
      "div_sync": test_div_sync();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
