// Top-level testbench of the routing engine
module pdr_top_tb;

  import pdr_model_pkg::*;

  // Core edges from a PDU's eligibility to the clk_quarter edge at which egress_valid can rise
  localparam int DEQUEUE_DELAY = 6;

  // Core edges from the network time at the pins to the cycle of a deadline drop
  localparam int DROP_DELAY = 6;

  // Last ingress word to eligibility, the customer's bound
  localparam int LATENCY_BOUND = 10;

  // Reset quiesce periods, in the domain's own cycles
  localparam int CORE_QUIESCE = 16;
  localparam int QUARTER_QUIESCE = 2;

  localparam int RESET_MIN_CYCLES = 12;

  // A quarter reset may take from each link the PDU being sent and those in its FIFO, up to the
  // time the core domain sees the quarter domain down
  localparam int LINK_FLIGHT_PDUS = 3;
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
        // Whatever the phase before the first pulse, the divided clocks now rise on its grid
        if ((last_seen_quarter - sync_edge - 3) % 4 != 0 || last_seen_half - last_seen_quarter > 2) begin
          fail($sformatf("after div_sync at %0d the last edges are quarter %0d, half %0d, off the grid of S+3",
                         sync_edge, last_seen_quarter, last_seen_half));
        end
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

  // Pulse div_sync, first seen by the design at the next edge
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
  longint header_edges[$];
  bit ingress_header_offered;
  int stability_errors;
  longint ready_low_edge[BUSES];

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
        header_edges.push_back(cycle);
        if (header_edges.size() > 64) begin
          void'(header_edges.pop_front());
        end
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

    for (int b = 0; b < BUSES; b++) begin
      if (!egress_ready[b]) begin
        ready_low_edge[b] = cycle;
      end
    end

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
      if (beats[b].size() == 0) begin
        fail($sformatf("bus %0d: closing beat with no PDU open on the link", b));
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
      if (model.last_copy[b] != null && model.last_copy[b].end_edge == cycle) begin
        judge_latency(b, model.last_copy[b]);
      end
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
  // Enqueue latency of every copy that met an empty queue on an idle partition
  //
  // A copy is judged when nothing else can have held it between its last ingress word and its
  // first beat: the link was ready, the bus had sent everything before it, no other bus of the
  // partition was reading the payload store, and no other PDU for the partition was entering
  // it in the cycles in which the copy's word 0 is read. The settings of the bus are the reset
  // values while latency_watch is set. Its first beat then rises at the first clk_quarter edge
  // at or after eligibility plus DEQUEUE_DELAY, so the first beat less DEQUEUE_DELAY bounds the
  // latency from above, by up to 3 cycles more than the exact figure.

  bit latency_watch;
  int latency_copies;
  int latency_worst_bound;

  // No other copy on the partition's links between two edges, and none queued before the first
  function automatic bit partition_quiet(int b, Pdu pdu, longint from_edge, longint to_edge);
    int part;
    part = b / 4;
    for (int j = 4 * part; j < 4 * part + 4; j++) begin
      for (int i = model.log_serial[j].size() - 1; i >= 0; i--) begin
        if (model.log_end[j][i] < from_edge) begin
          break;
        end
        if (model.log_serial[j][i] == pdu.serial && j == b) begin
          continue;
        end
        if (model.log_first[j][i] - DEQUEUE_DELAY - 4 <= to_edge) begin
          return 1'b0;
        end
      end
      foreach (model.pending[j][i]) begin
        if (model.pending[j][i].pdu.header_edge <= from_edge) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // No other PDU for the partition with a word accepted between two edges
  function automatic bit partition_entry_quiet(int part, Pdu pdu, longint from_edge, longint to_edge);
    for (int i = model.pdus.size() - 1; i >= 0; i--) begin
      Pdu other;
      bit [15:0] dest;
      other = model.pdus[i];
      if (other.header_edge < from_edge - 64) begin
        break;
      end
      if (other == pdu) begin
        continue;
      end
      dest = 0;
      foreach (other.versions[v]) begin
        dest |= entry_dest(other.versions[v]);
      end
      if (dest[4*part +: 4] != 0 && other.header_edge <= to_edge && (other.last_edge < 0 || other.last_edge > from_edge)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void judge_latency(int b, Copy copy);
    longint last;
    longint first;
    longint bound;
    int part;
    if (!latency_watch) begin
      return;
    end
    last = copy.pdu.last_edge;
    first = copy.first_edge;
    part = b / 4;
    if (last < 0 || first < 0 || ready_low_edge[b] >= last) begin
      return;
    end
    if (!partition_quiet(b, copy.pdu, last, first) || !partition_entry_quiet(part, copy.pdu, last, last + LATENCY_BOUND)) begin
      return;
    end
    bound = first - DEQUEUE_DELAY - last;
    latency_copies++;
    if (bound > latency_worst_bound) begin
      latency_worst_bound = int'(bound);
    end
    if (bound > LATENCY_BOUND) begin
      fail($sformatf("bus %0d: PDU %0d (%s) met an empty queue on an idle partition, last word at %0d, first beat at %0d: eligible at most %0d cycles after its last word, bound %0d",
                     b, copy.pdu.serial, copy.pdu.tag, last, first, bound, LATENCY_BOUND));
    end
  endfunction

  task automatic report_latency_watch();
    $display("[%0d] enqueue latency: %0d copies met an empty queue on an idle partition, first beat gives at most %0d cycles",
             cycle, latency_copies, latency_worst_bound);
    if (latency_copies > 0) begin
      $display("FIGURE enqueue_latency_bound_cycles %0d", latency_worst_bound);
    end
  endtask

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
  // AXI4-Lite master, one agent serving batches of accesses in order after clk_half edges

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

  // Read-write settings of a bus: CONFIG, SLOT_CYCLES, the two slot masks and four quantum words
  function automatic bit [15:0] setting_register(int bus, int number);
    return bus_register(bus, REG_CONFIG + 16'(4 * number));
  endfunction

  // Bits of a setting that are stored
  function automatic bit [31:0] setting_mask(int number);
    bit [31:0] mask;
    mask = 0;
    case (number)
      0: mask = 32'h0000_7F01;
      1: mask = 32'h0000_FFFF;
      2, 3: begin
        for (int q = 0; q < queues_per_bus; q++) begin
          mask[q] = 1'b1;
          mask[16 + q] = 1'b1;
        end
      end
      default: begin
        for (int i = 0; i < 4; i++) begin
          if (4 * (number - 4) + i < queues_per_bus) begin
            mask[8*i +: 8] = 8'hFF;
          end
        end
      end
    endcase
    return mask;
  endfunction

  // Write a routing entry as two words, the high word last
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

  // ---------------------------------------------------------------------------
  // Common steps of the runs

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

  // Hand a link back at a given clk_quarter edge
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

  // Measure the cycles from a blocker's header to the take of the PDU behind it on an idle link.
  // The blocker's last word is read only as its link drains the egress FIFO.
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
  // with its last ingress word in each of the four core cycles of a clk_quarter period. One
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
    if (worst > LATENCY_BOUND) begin
      fail($sformatf("enqueue latency %0d cycles, bound %0d", worst, LATENCY_BOUND));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload of 64-byte unicast spread evenly over the sixteen buses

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
    latency_watch = 1'b1;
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
    report_latency_watch();
    check_counters("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Short and one-word PDUs back to back

  task automatic test_short();

      int latency;
    int emptying_latency;
    watchdog_cycles = 80000;
    latency_watch = 1'b1;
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
    test_queue_empties_during_write(emptying_latency);
    if (emptying_latency > latency) begin
      latency = emptying_latency;
    end
    $display("FIGURE enqueue_latency_cycles %0d", latency);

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
    report_latency_watch();
    check_counters("short");
  endtask

  // A one-word PDU B behind a 64-byte PDU A, both to all four buses of partition 0, with B's
  // queue holding one PDU X that is taken while B's descriptor write may still be pending.
  // X is taken when the blocker ahead of it has drained, so B's arrival is swept across that.
  task automatic test_queue_empties_during_write(output int worst);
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
      pdus[0] = new_pdu(blocker, 8, "emptying blocker");
      pdus[1] = new_pdu(x_index, 1, "emptying X");
      pdus[2] = new_pdu(y_index, 1, "emptying Y");
      pdus[3] = new_pdu(a_index, 8, "emptying A");
      pdus[4] = new_pdu(b_index, 1, "emptying B");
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

    queue_empties_by_drop(worst);
  endtask

  // ---------------------------------------------------------------------------
  // The same case with X dropped at its deadline instead of taken, so that B's link is idle
  // and its first beat gives its eligibility
  //
  // Partition 0 runs in time-slot mode with every mask clear, so X waits at the head of its
  // queue on every bus. The network time reaches X's deadline at edge P-6, so X is late in cycle
  // P-1 and dropped in cycle P, and the sweep moves B's last word L from P-3 to P-8. Only bus
  // k opens X's queue, in slot j, and the opening falls two cycles after P, so X is never sent
  // and the opening never comes later than B. SWEEP_SLOT_CYCLES is one more than a multiple of
  // four, so the openings of the four slots meet the four phases of clk_quarter and the least
  // of the four results is exact. The openings are measured first with a one-word PDU that
  // waits for them.

  localparam int SWEEP_SLOT_CYCLES = 33;
  localparam int SWEEP_BUDGET = 4;

  // Open one queue in one slot of a bus, or close them all with slot -1
  task automatic sweep_mask(int bus, int slot, int queue);
    bit [31:0] masks[2];
    masks[0] = 0;
    masks[1] = 0;
    if (slot >= 0) begin
      masks[slot / 2][16 * (slot % 2) + queue] = 1'b1;
      axi_write(bus_register(bus, (slot < 2) ? REG_SLOT_MASK01 : REG_SLOT_MASK23), masks[slot / 2]);
    end else begin
      axi_write(bus_register(bus, REG_SLOT_MASK01), 32'd0);
      axi_write(bus_register(bus, REG_SLOT_MASK23), 32'd0);
    end
  endtask

  // Wait for a copy on a bus and return its first beat
  task automatic wait_delivery(int bus, Pdu pdu, int limit, output longint seen);
    longint start;
    longint end_edge;
    start = cycle;
    seen = find_delivery(bus, pdu.serial, end_edge);
    while (seen < 0 && cycle - start < limit) begin
      tick();
      seen = find_delivery(bus, pdu.serial, end_edge);
    end
  endtask

  // Move the held network time to a value seen first at the next edge
  task automatic hold_time(bit [47:0] value);
    net_time = value;
    tick();
  endtask

  // Drop whatever partition 0 still holds and settle it in the model
  task automatic sweep_flush(bit [37:0] grid);
    hold_time({grid, 10'h010});
    ticks(40);
    for (int b = 0; b < 4; b++) begin
      model.settle_late(b);
    end
  endtask

  task automatic queue_empties_by_drop(output int worst);
    int x_index;
    int y_index;
    int a_index;
    int b_index;
    int w_index;
    int queue;
    int period;
    longint opening[4];
    int least[4][12];
    int most[4][12];
    bit [37:0] grid;

    $display("[%0d] short: queue emptied by a deadline drop while a descriptor write is pending", cycle);
    x_index = 45;
    y_index = 46;
    a_index = 47;
    b_index = 48;
    w_index = 49;
    queue = model.queue_of(4);
    period = 4 * SWEEP_SLOT_CYCLES;
    table_write(x_index, entry(16'h000F, 4, 16'h020, 1));
    table_write(y_index, entry(16'h000F, 8, 16'h301, SWEEP_BUDGET));
    table_write(a_index, entry(16'h000F, 8, 16'h300, SWEEP_BUDGET));
    table_write(b_index, entry(16'h000F, 4, 16'h021, SWEEP_BUDGET));
    for (int k = 0; k < 4; k++) begin
      table_write(w_index + k, entry(16'(1 << k), 4, 16'h022, SWEEP_BUDGET));
      set_config(k, 1'b1, 16);
      axi_write(bus_register(k, REG_SLOT_CYCLES), SWEEP_SLOT_CYCLES);
      sweep_mask(k, -1, 0);
    end
    latency_watch = 1'b0;
    wait_idle(3000);
    time_hold = 1'b1;
    grid = net_time[47:10] + 38'd1;
    hold_time({grid, 10'h010});

    // Find the cycle in which a waiting head becomes eligible at the opening of slot 0
    for (int k = 0; k < 4; k++) begin
      longint least_opening;
      longint most_opening;
      least_opening = 0;
      most_opening = 0;
      for (int j = 0; j < 4; j++) begin
        Pdu probe;
        longint seen;
        longint estimate;
        sweep_mask(k, j, queue);
        ticks(4);
        for (int attempt = 0; attempt < 2; attempt++) begin
          probe = new_pdu(w_index + k, 1, "slot opening");
          send(probe);
          wait_delivery(k, probe, 6 * period, seen);
          if (seen < 0) begin
            fail($sformatf("bus %0d: PDU in slot %0d not sent", k, j));
            break;
          end
          // A PDU that arrived while its slot was open is not waiting for the opening
          if (seen - DEQUEUE_DELAY - probe.last_edge > LATENCY_BOUND) begin
            break;
          end
          tick_until(seen + SWEEP_SLOT_CYCLES + 8);
        end
        sweep_mask(k, -1, 0);
        estimate = seen - DEQUEUE_DELAY - j * SWEEP_SLOT_CYCLES;
        while (j > 0 && estimate - least_opening > period / 2) begin
          estimate -= period;
        end
        while (j > 0 && least_opening - estimate > period / 2) begin
          estimate += period;
        end
        if (j == 0 || estimate < least_opening) least_opening = estimate;
        if (j == 0 || estimate > most_opening) most_opening = estimate;
      end
      if (most_opening - least_opening > 3) begin
        fail($sformatf("bus %0d: slot openings move by %0d cycles against the quarter phase", k, most_opening - least_opening));
      end
      opening[k] = least_opening;
      $display("[%0d] bus %0d: a waiting head is eligible at slot 0 openings, %0d modulo %0d", cycle, k, opening[k] % period, period);
    end

    // Sweep B's last word across the drop of X
    for (int d = 3; d <= 8; d++) begin
      for (int k = 0; k < 4; k++) begin
        least[k][d] = 1000;
        most[k][d] = -1000;
        for (int j = 0; j < 4; j++) begin
          Pdu pdus[4];
          longint open_edge;
          longint drop;
          longint last;
          longint seen;
          longint end_edge;
          int latency;
          sweep_mask(k, j, queue);
          open_edge = opening[k] + j * SWEEP_SLOT_CYCLES;
          open_edge += period * ((cycle + 60 - open_edge + period - 1) / period);
          drop = open_edge - 2;
          last = drop - d;
          pdus[0] = new_pdu(x_index, 1, "dropped X");
          pdus[1] = new_pdu(y_index, 1, "dropped Y");
          pdus[2] = new_pdu(a_index, 8, "dropped A");
          pdus[3] = new_pdu(b_index, 1, "dropped B");
          pdus[0].start_cycle = last - 24;
          pdus[2].start_cycle = last - 8;
          for (int i = 0; i < 4; i++) begin
            send(pdus[i]);
          end
          tick_until(drop - DROP_DELAY);
          hold_time({grid + 38'd2, 10'h000});
          if (model.grid_edge[model.grid_edge.size() - 1] != drop - DROP_DELAY) begin
            fail($sformatf("X's deadline reached at edge %0d, planned %0d", model.grid_edge[model.grid_edge.size() - 1], drop - DROP_DELAY));
          end
          wait_delivery(k, pdus[3], 2 * period, seen);
          if (pdus[3].last_edge != last) begin
            fail($sformatf("B's last word accepted at %0d, planned %0d", pdus[3].last_edge, last));
          end
          if (find_delivery(k, pdus[0].serial, end_edge) >= 0) begin
            fail($sformatf("bus %0d: X sent, so the slot opened before X was dropped", k));
          end
          if (seen < 0) begin
            fail($sformatf("bus %0d: B not sent", k));
          end else begin
            latency = int'(seen - DEQUEUE_DELAY - last);
            if (latency < least[k][d]) least[k][d] = latency;
            if (latency > most[k][d]) most[k][d] = latency;
          end
          sweep_mask(k, -1, 0);
          grid += 38'(SWEEP_BUDGET + 1);
          sweep_flush(grid);
        end
      end
      $display("[%0d] queue emptied in cycle %0d after B's last word: B eligible after %0d %0d %0d %0d cycles on buses 0 to 3 (phases add up to %0d %0d %0d %0d)",
               cycle, d, least[0][d], least[1][d], least[2][d], least[3][d],
               most[0][d] - least[0][d], most[1][d] - least[1][d], most[2][d] - least[2][d], most[3][d] - least[3][d]);
    end

    // The bound covers a queue that empties by the cycle in which an empty queue's head is eligible
    worst = -1000;
    for (int d = 3; d <= 8; d++) begin
      for (int k = 0; k < 4; k++) begin
        // Check the drop cycle, since B meets an empty queue in both of the first two cases
        if (d == 4 && least[k][4] != least[k][3]) begin
          fail($sformatf("bus %0d: B eligible after %0d cycles with X dropped in cycle 3 and after %0d with X dropped in cycle 4, so X was not dropped when planned",
                         k, least[k][3], least[k][4]));
        end
        if (d <= 7) begin
          if (most[k][d] - least[k][d] > 3) begin
            fail($sformatf("bus %0d: queue emptied in cycle %0d, latency moves by more than the quarter phase", k, d));
          end
          if (least[k][d] > worst) worst = least[k][d];
          if (least[k][d] > LATENCY_BOUND) begin
            fail($sformatf("bus %0d: queue emptied in cycle %0d with B's descriptor write pending, B eligible %0d cycles after its last word, bound %0d",
                           k, d, least[k][d], LATENCY_BOUND));
          end
        end
      end
    end

    // Reset values of partition 0's settings
    time_hold = 1'b0;
    for (int k = 0; k < 4; k++) begin
      set_config(k, 1'b0, 16);
      axi_write(bus_register(k, REG_SLOT_CYCLES), 32'd64);
      axi_write(bus_register(k, REG_SLOT_MASK01), 32'hFFFF_FFFF);
      axi_write(bus_register(k, REG_SLOT_MASK23), 32'hFFFF_FFFF);
    end
    ticks(20);
    latency_watch = 1'b1;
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

  // Table entries of the all-bus cases, one for each queue and identifier
  localparam int ALL_BUS_FIRST = 201;
  localparam int ALL_BUS_IDENTS = 5;

  function automatic int all_bus_entry(int group, int ident_number);
    return ALL_BUS_FIRST + ALL_BUS_IDENTS * group + ident_number;
  endfunction

  // Check the queues served on a bus after its slot masks opened, with one queue of four PDUs
  // in each slot. A change of queue must go to the next slot that still has PDUs.
  task automatic check_rotation(int bus, int start, int slot_queues[4]);
    int remaining[4];
    int previous;
    string text;
    text = "";
    for (int k = start; k < model.log_serial[bus].size(); k++) begin
      text = {text, $sformatf(" %0d@%0d", model.log_queue[bus][k], model.log_first[bus][k])};
    end
    if (bus == 9) begin
      $display("[%0d] rotating slots on bus 9: queues and first beats:%s", cycle, text);
    end
    for (int s = 0; s < 4; s++) begin
      remaining[s] = 4;
    end
    if (model.log_serial[bus].size() - start != 16) begin
      fail($sformatf("rotating slots: bus %0d sent %0d PDUs, expected 16", bus, model.log_serial[bus].size() - start));
    end
    previous = -1;
    for (int k = start; k < model.log_serial[bus].size(); k++) begin
      int g;
      g = -1;
      for (int s = 0; s < 4; s++) begin
        if (model.log_queue[bus][k] == slot_queues[s]) begin
          g = s;
        end
      end
      if (g < 0) begin
        fail($sformatf("rotating slots: bus %0d sent a PDU from an unexpected queue", bus));
        continue;
      end
      if (previous >= 0 && g != previous) begin
        int next;
        next = (previous + 1) % 4;
        while (remaining[next] == 0 && next != previous) begin
          next = (next + 1) % 4;
        end
        if (g != next) begin
          fail($sformatf("rotating slots: bus %0d went from slot %0d to slot %0d, expected %0d; queues and first beats:%s",
                         bus, previous, g, next, text));
        end
      end
      remaining[g]--;
      previous = g;
    end
  endtask

  // Write every quantum word of a bus from the model's settings
  task automatic write_quanta(int bus);
    for (int k = 0; 4 * k < queues_per_bus; k++) begin
      bit [31:0] word;
      for (int i = 0; i < 4; i++) begin
        word[8*i +: 8] = 8'(model_quantum[bus][4*k + i]);
      end
      axi_write(bus_register(bus, REG_QUANTUM + 16'(4 * k)), word);
    end
  endtask

  // Queue the contenders on all sixteen buses in time-slot mode with every slot mask clear, so
  // that nothing is sent and every deficit stays zero, then turn each bus to deficit
  // round-robin and compare it with the order from zero deficits under its own quanta
  task automatic all_bus_case(int indices[$], int words[$], string name);
    Pdu contenders[$];
    int idents[$];
    int lengths[$];
    int queues[$];
    wait_idle(4000);
    for (int b = 0; b < BUSES; b++) begin
      set_config(b, 1'b1, 16);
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
    for (int b = 0; b < BUSES; b++) begin
      set_config(b, 1'b0, 16);
    end
    wait_idle(6000);

    for (int b = 0; b < BUSES; b++) begin
      int quanta[16];
      int order[$];
      int expected[$];
      for (int q = 0; q < 16; q++) begin
        quanta[q] = model_quantum[b][q];
      end
      model.drr_order(idents, lengths, queues, quanta, order);
      foreach (order[i]) begin
        expected.push_back(contenders[order[i]].serial);
      end
      check_order(b, expected, $sformatf("%s, bus %0d", name, b));
    end
  endtask

  // Deficit round-robin and the identifier choice on every bus. Each queue position in turn
  // holds the all-ones identifier while a lower one is sent, and each identifier position is
  // served with every bit set, so a winner's identifier mixed with another head's shows in
  // the rewritten header.
  task automatic all_bus_sched();
    int ident_values[ALL_BUS_IDENTS];
    int quantum_values[8];
    int indices[$];
    int words[$];
    $display("[%0d] sched: identifier choice and deficit round-robin on every bus", cycle);
    ident_values = '{11'h7FF, 11'h000, 11'h7FE, 11'h555, 11'h123};
    quantum_values = '{16, 24, 40, 64, 100, 200, 255, 8};
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < ALL_BUS_IDENTS; j++) begin
        table_write(all_bus_entry(g, j), entry(16'hFFFF, prio_of(g), ident_values[j], 16'h4000));
      end
    end
    for (int b = 0; b < BUSES; b++) begin
      for (int g = 0; g < 4; g++) begin
        model_quantum[b][model.queue_of(prio_of(g))] = quantum_values[(b + 3 * g) % 8];
      end
      write_quanta(b);
      axi_write(bus_register(b, REG_SLOT_MASK01), 32'h0);
      axi_write(bus_register(b, REG_SLOT_MASK23), 32'h0);
    end
    ticks(20);

    // Four identifiers rotated over the four queues
    for (int rotation = 0; rotation < 4; rotation++) begin
      indices.delete();
      words.delete();
      for (int j = 0; j < 4; j++) begin
        indices.push_back(all_bus_entry((rotation + j) % 4, j));
        words.push_back(1);
      end
      all_bus_case(indices, words, $sformatf("identifier rotation %0d", rotation));
    end

    // One identifier in every queue, sent from the highest queue down
    indices.delete();
    words.delete();
    for (int g = 3; g >= 0; g--) begin
      indices.push_back(all_bus_entry(g, 4));
      words.push_back(1 + g);
    end
    all_bus_case(indices, words, "equal identifiers");

    // Several PDUs per queue under unequal quanta
    for (int round = 0; round < 2; round++) begin
      indices.delete();
      words.delete();
      for (int i = 0; i < 12; i++) begin
        indices.push_back(all_bus_entry(random_below(4), random_below(ALL_BUS_IDENTS)));
        words.push_back(1 + random_below(8));
      end
      all_bus_case(indices, words, $sformatf("all-bus deficits %0d", round));
    end
  endtask

  task automatic test_sched();

      int indices[$];
    int words[$];
    int block_queue;
    int slot_queues[4];
    Pdu group[$];
    int expected[$];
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

    all_bus_sched();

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

    // Open every slot, so that the rest leave by lowest identifier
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

    // Rotating slots on every bus, each slot serving one queue
    $display("[%0d] sched: rotating time slots on every bus", cycle);
    for (int b = 0; b < BUSES; b++) begin
      set_config(b, 1'b1, 16);
      axi_write(bus_register(b, REG_SLOT_MASK01), 32'h0);
      axi_write(bus_register(b, REG_SLOT_MASK23), 32'h0);
      axi_write(bus_register(b, REG_SLOT_CYCLES), 32'd160);
    end
    group.delete();
    for (int g = 0; g < 4; g++) begin
      table_write(80 + g, entry(16'h0200, prio_of(g), 16'h050 + 16'(g), 16'h4000));
      table_write(90 + g, entry(16'hFFFF, prio_of(g), 16'h054 + 16'(g), 16'h4000));
    end
    ticks(20);
    for (int i = 0; i < 16; i++) begin
      Pdu pdu;
      pdu = new_pdu(90 + (i % 4), 1, "rotating");
      send(pdu);
      group.push_back(pdu);
    end
    wait_ingress_idle();
    ticks(100);
    foreach (group[i]) begin
      for (int b = 0; b < BUSES; b++) begin
        longint end_edge;
        if (find_delivery(b, group[i].serial, end_edge) >= 0) begin
          fail($sformatf("time slots: a PDU left bus %0d while every mask was clear", b));
        end
      end
    end
    begin
      int start[BUSES];
      for (int b = 0; b < BUSES; b++) begin
        start[b] = model.log_serial[b].size();
        axi_write(bus_register(b, REG_SLOT_MASK01), {16'(1 << slot_queues[1]), 16'(1 << slot_queues[0])});
        axi_write(bus_register(b, REG_SLOT_MASK23), {16'(1 << slot_queues[3]), 16'(1 << slot_queues[2])});
      end
      wait_idle(6000);
      for (int b = 0; b < BUSES; b++) begin
        check_rotation(b, start[b], slot_queues);
      end
    end

    // Slot length 0 counts as 1
    $display("[%0d] sched: slot length zero", cycle);
    axi_write(bus_register(9, REG_SLOT_CYCLES), 32'd0);
    axi_write(bus_register(9, REG_SLOT_MASK01), {16'(1 << slot_queues[1]), 16'(1 << slot_queues[0])});
    axi_write(bus_register(9, REG_SLOT_MASK23), {16'(1 << slot_queues[3]), 16'(1 << slot_queues[2])});
    for (int i = 0; i < 24; i++) begin
      int index;
      int length;
      index = 80 + random_below(4);
      length = 1 + random_below(8);
      while (backlog_of(model.entry_latest(index)) > 160) begin
        tick();
      end
      send(new_pdu(index, length, "short slots"));
      note_backlog(model.entry_latest(index), length);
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

    // Read-write registers of every bus, all written before any is read back, so that a
    // write that lands on another register shows
    $display("[%0d] axi: register access on every bus", cycle);
    begin
      bit [31:0] written[BUSES][8];
      for (int b = 0; b < BUSES; b++) begin
        for (int r = 0; r < 8; r++) begin
          written[b][r] = random32();
          axi_write(setting_register(b, r), written[b][r]);
        end
      end
      for (int b = 0; b < BUSES; b++) begin
        for (int r = 0; r < 8; r++) begin
          bit [31:0] mask;
          mask = setting_mask(r);
          axi_read(setting_register(b, r), value);
          if ((value & mask) != (written[b][r] & mask) || (r >= 4 && (value & ~mask) != 0)) begin
            fail($sformatf("bus %0d register %03h reads %08h after writing %08h", b, setting_register(b, r) & 16'h3FF,
                           value, written[b][r]));
          end
        end
      end
      for (int b = 0; b < BUSES; b++) begin
        axi_write(bus_register(b, REG_CONFIG), 32'h0000_1000);
        axi_write(bus_register(b, REG_SLOT_CYCLES), 32'd64);
        axi_write(bus_register(b, REG_SLOT_MASK01), 32'hFFFF_FFFF);
        axi_write(bus_register(b, REG_SLOT_MASK23), 32'hFFFF_FFFF);
        for (int k = 0; 4 * k < queues_per_bus; k++) begin
          axi_write(bus_register(b, REG_QUANTUM + 16'(4 * k)), 32'h4040_4040);
        end
      end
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

    // Write and read at once, the write served first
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

    // Table staging, commit and captured high word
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
    // Take INGRESS_INVALID past 64, with the valid third short enough for its links
    for (int i = 0; i < 99; i++) begin
      send(new_pdu(110 + (i % 3), (i % 3 == 2) ? 1 + random_below(4) : 1 + random_below(8), "invalid mix"));
    end

    // PDUs of more than eight words
    $display("[%0d] axi: PDUs of more than eight words", cycle);
    send(new_pdu(5, 9, "nine words"));
    send(new_pdu(6, 12, "twelve words"));
    send(new_pdu(7, 1, "after long"));
    drain(3000);

    // Rewrite an entry while its PDU ID streams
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
    watchdog_cycles = 40000;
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

    // Creation time on the grid and one ns after it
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

    // Remaining lifetime of a PDU created four units ago with a budget of five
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

    drop_storm();
    drain(3000);
    window_edge();
    record_slot_reuse();
    check_counters("deadline");
  endtask

  // Every queue of partition 2 turns late at once while bus 8 keeps receiving PDUs of long
  // budget. The drops keep the descriptor port reading refills for many cycles, so that the
  // tail writes of the new PDUs wait in the write buffer while further writes arrive.
  task automatic drop_storm();
    Pdu pdu;
    Pdu kept;
    bit [47:0] base;
    bit [37:0] deadline;
    $display("[%0d] deadline: every queue of partition 2 late at once", cycle);
    for (int g = 0; g < 4; g++) begin
      table_write(6 + g, entry(16'h0F00, prio_of(g), 16'h110 + g, 16'h0002));
    end
    table_write(10, entry(16'h0F00, 12, 16'h001, 16'hFFFF));
    table_write(11, entry(16'h0100, 4, 16'h118, 16'hFFFF));
    set_config(8, 1'b0, 60);
    ticks(20);
    for (int b = 8; b < 12; b++) begin
      ready_mode[b] = READY_OFF;
    end
    tick_quarter();
    tick();

    // Hold the network time while the queues fill, then pass every short deadline at once
    time_hold = 1'b1;
    base = net_time;
    deadline = deadline_of(base, 2);
    send(new_pdu(10, 8, "storm blocker"));
    for (int i = 0; i < 15; i++) begin
      pdu = new_pdu(6 + (i % 4), 1 + (i % 3), "storm late");
      pdu.must_drop = 1'b1;
      send(pdu);
    end
    wait_ingress_idle();
    ticks(20);
    for (int i = 0; i < 24; i++) begin
      pdu = new_pdu(11, 2, "storm kept");
      pdu.gap_before = i % 2;
      send(pdu);
      if (i == 3) begin
        kept = pdu;
      end
    end
    while (kept.header_edge < 0) begin
      tick();
    end
    set_time({deadline + 38'd1, 10'h000});
    wait_ingress_idle();
    time_hold = 1'b0;
    ticks(40);
    for (int b = 8; b < 12; b++) begin
      ready_mode[b] = READY_ON;
    end
    drain(3000);
    set_config(8, 1'b0, 16);
  endtask

  // Deadlines at the far edge of the comparison window. A head whose deadline lies exactly 2^17
  // units ahead of the network time, or one unit less, is not late by the modulo rule or by the
  // full comparison, and leaves with a remaining lifetime of 0 or 2^17 - 1. The creation times
  // stand ahead of the network time, and four queues of every bus hold such heads.
  task automatic window_edge();
    bit [37:0] now;
    $display("[%0d] deadline: deadlines 2^17 units ahead", cycle);
    for (int g = 0; g < 4; g++) begin
      table_write(12 + g, entry(16'hFFFF, prio_of(g), 16'h130 + g, 16'hFFFF));
    end
    ticks(20);
    time_hold = 1'b1;
    now = net_time[47:10] + 38'd1;
    hold_time({now, 10'h000});
    for (int ahead = 0; ahead < 2; ahead++) begin
      for (int g = 0; g < 4; g++) begin
        Pdu pdu;
        bit [47:0] created;
        created = {now + 38'h2_0000 - 38'(ahead) - 38'h0_FFFF, 10'h000};
        pdu = new_pdu(12 + g, 1, "window edge");
        pdu.words[0][63:16] = created;
        pdu.created = created;
        send(pdu);
      end
    end
    wait_ingress_idle();
    ticks(60);
    time_hold = 1'b0;
    drain(3000);
  endtask

  // A queue whose lone head is followed by one descriptor keeps the write buffer slot of that
  // descriptor, and must give the record up once four writes of one cycle can reach the slot.
  // In partition 0, a short-lived head X1 waits on all four buses behind held links, with X2
  // behind it. One more write moves the write pointer five slots past the slot of X2's write
  // on bus 0, so the next four writes, those of a multicast PDU M, reuse that slot. X1 is dropped
  // in the cycle of M's writes, and bus 0 must then refill X2 rather than copy the slot. A parity
  // PDU ahead of X2 moves the slot by one, and the drop is swept over three cycles around M.

  localparam int RECORD_BUDGET = 2;

  task automatic record_slot_reuse();
    $display("[%0d] deadline: write buffer slot of a lone head's successor reused", cycle);
    table_write(12, entry(16'h000F, 12, 16'h001, 16'hFFFF));
    for (int g = 0; g < 4; g++) begin
      table_write(13 + g, entry(16'h000F, prio_of(g), 16'h140 + g, RECORD_BUDGET));
      table_write(17 + g, entry(16'h000F, prio_of(g), 16'h150 + g, 16'h4000));
      table_write(21 + g, entry(16'h0002, prio_of(g), 16'h160 + g, 16'h4000));
    end
    ticks(20);

    // Settle the copies that earlier cases left behind at their deadlines
    for (int b = 0; b < BUSES; b++) begin
      model.settle_late(b);
    end
    for (int g = 0; g < 4; g++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          record_reuse_case(g, parity, offset);
        end
      end
    end
  endtask

  task automatic record_reuse_case(int group, int parity, int offset);
    Pdu first;
    Pdu last;
    bit [37:0] deadline;
    longint last_edge;
    longint late_edge;
    wait_idle(3000);
    for (int b = 0; b < 4; b++) begin
      ready_mode[b] = READY_OFF;
    end
    tick_quarter();
    tick();
    time_hold = 1'b1;

    // Blocker in each dequeue slot, X1 at the heads, X2 behind it, and one more write on bus 1
    send(new_pdu(12, 8, "record blocker"));
    wait_ingress_idle();
    ticks(20);
    first = new_pdu(13 + group, 1, "record X1");
    first.must_drop = 1'b1;
    send(first);
    if (parity != 0) begin
      send(new_pdu(21 + group, 1, "record parity"));
    end
    send(new_pdu(17 + group, 1, "record X2"));
    send(new_pdu(21 + group, 1, "record move"));
    wait_ingress_idle();
    ticks(20);

    // M's writes come in cycle last_edge + 5, and X1 is dropped DROP_DELAY cycles after the pins
    // see its deadline
    last_edge = cycle + 24;
    last = new_pdu(17 + group, 1, "record M");
    last.start_cycle = last_edge;
    send(last);
    deadline = deadline_of(first.created, RECORD_BUDGET);
    late_edge = last_edge + 5 + offset - DROP_DELAY;
    tick_until(late_edge);
    hold_time({deadline, 10'h000});
    if (model.grid_edge[model.grid_edge.size() - 1] != late_edge) begin
      fail($sformatf("X1's deadline reached at edge %0d, planned %0d", model.grid_edge[model.grid_edge.size() - 1], late_edge));
    end
    wait_ingress_idle();
    if (last.last_edge != last_edge) begin
      fail($sformatf("M accepted at %0d, planned %0d", last.last_edge, last_edge));
    end
    ticks(40);
    time_hold = 1'b0;
    for (int b = 0; b < 4; b++) begin
      ready_mode[b] = READY_ON;
    end
    wait_idle(3000);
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

    // Release the held bus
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

    entry_exhaustion();

    // Traffic after the hold
    traffic_start(8, 200);
    ticks(1500);
    traffic_stop();
    drain(4000);
    check_counters("backpressure");
  endtask

  // Descriptor entries run out ahead of a cap of 127. Each queue owns one empty entry, so a held
  // bus queues 64 - QUEUES_PER_BUS copies behind the one in its dequeue slot and drops the rest
  // at the cap. One bus of each partition is held at a time, and every bus in turn.
  task automatic entry_exhaustion();
    bit [15:0] masks[4];
    masks = '{16'h8421, 16'h1842, 16'h2184, 16'h4218};
    for (int round = 0; round < 4; round++) begin
      bit [31:0] cap_before[BUSES];
      bit [31:0] value;
      int held[$];
      int offered;
      int kept;
      $display("[%0d] backpressure: descriptor entries of buses %04h run out", cycle, masks[round]);
      drain(4000);
      for (int b = 0; b < BUSES; b++) begin
        if (masks[round][b]) begin
          held.push_back(b);
        end
      end
      for (int g = 0; g < 4; g++) begin
        table_write(30 + g, entry(masks[round], prio_of(g), 16'h0A8 + g, 16'h4000));
      end
      foreach (held[i]) begin
        set_config(held[i], 1'b0, 127);
        axi_read(bus_register(held[i], REG_CAP_DROPS), cap_before[held[i]]);
        ready_mode[held[i]] = READY_OFF;
      end
      ticks(20);
      tick_quarter();
      tick();

      // The first PDU stays in the dequeue slot, the rest wait in the queues
      offered = 70 - queues_per_bus;
      kept = 65 - queues_per_bus;
      for (int i = 0; i < offered; i++) begin
        Pdu pdu;
        pdu = new_pdu(30 + (i % 4), (i == 0) ? 8 : 1, "entry exhaustion");
        pdu.may_cap = (i >= kept);
        send(pdu);
      end
      wait_ingress_idle();
      ticks(40);
      foreach (held[i]) begin
        axi_expect(bus_register(held[i], REG_REFS), kept, $sformatf("REFS(%0d) with its descriptor entries used up", held[i]));
        axi_read(bus_register(held[i], REG_CAP_DROPS), value);
        if (value - cap_before[held[i]] != offered - kept) begin
          fail($sformatf("CAP_DROPS(%0d) moved by %0d with its descriptor entries used up, expected %0d", held[i],
                         value - cap_before[held[i]], offered - kept));
        end
        ready_mode[held[i]] = READY_ON;
      end
      drain(4000);
      foreach (held[i]) begin
        set_config(held[i], 1'b0, 16);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Overload past the links' capacity

  task automatic test_overload();

      int count;
    watchdog_cycles = 50000;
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

    // Caps summing past 64 on partition 2, so that slot drops become possible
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

    holder_masks();
    drops_free_slots();
    slot_exhaustion();
    cap_drops_on_every_bus();
    drain(4000);
    check_counters("overload, slots and caps on every bus");
  endtask

  function automatic void hold_all_links(bit hold);
    for (int b = 0; b < BUSES; b++) begin
      ready_mode[b] = hold ? READY_OFF : READY_ON;
    end
  endfunction

  // Deadline drops free payload slots. One bus of each partition is held with a blocker in its
  // dequeue slot, and short-lived one-word PDUs fill its descriptor entries, so they take the
  // payload slots from 1 up to 64 - QUEUES_PER_BUS. All of them turn late at once and are
  // dropped. Each bus position is held in turn, and the slot exhaustion that follows counts the
  // slots of every partition, so a slot that a drop did not free shows as one more slot drop.
  localparam int SLOT_DROP_BUDGET = 2;

  task automatic drops_free_slots();
    for (int position = 0; position < 4; position++) begin
      bit [15:0] dest;
      bit [37:0] deadline;
      int queued;
      $display("[%0d] overload: deadline drops free the slots of bus %0d of each partition", cycle, position);
      drain(4000);
      dest = 16'h1111 << position;
      table_write(26, entry(dest, 12, 16'h0C0, 16'hFFFF));
      for (int g = 0; g < 4; g++) begin
        table_write(27 + g, entry(dest, prio_of(g), 16'h0C8 + g, SLOT_DROP_BUDGET));
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        set_config(4 * p + position, 1'b0, 127);
        ready_mode[4 * p + position] = READY_OFF;
      end
      ticks(20);
      tick_quarter();
      tick();

      time_hold = 1'b1;
      send(new_pdu(26, 8, "slot drop blocker"));
      queued = 64 - queues_per_bus;
      for (int i = 0; i < queued; i++) begin
        Pdu pdu;
        pdu = new_pdu(27 + (i % 4), 1, "slot drop");
        pdu.must_drop = 1'b1;
        send(pdu);
      end
      wait_ingress_idle();
      ticks(40);
      for (int p = 0; p < PARTITIONS; p++) begin
        axi_expect(bus_register(4 * p + position, REG_REFS), queued + 1,
                   $sformatf("REFS(%0d) with its descriptor entries full", 4 * p + position));
      end

      // Pass every short deadline, then only the blocker holds a reference
      deadline = deadline_of(net_time, SLOT_DROP_BUDGET);
      hold_time({deadline, 10'h000});
      ticks(8 * queued + 100);
      for (int p = 0; p < PARTITIONS; p++) begin
        axi_expect(bus_register(4 * p + position, REG_REFS), 1,
                   $sformatf("REFS(%0d) after every queued copy was dropped", 4 * p + position));
        model.settle_late(4 * p + position);
      end
      time_hold = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        ready_mode[4 * p + position] = READY_ON;
      end
      wait_idle(4000);
      for (int p = 0; p < PARTITIONS; p++) begin
        set_config(4 * p + position, 1'b0, 16);
      end
    end
  endtask

  // Run every partition out of payload slots. With every link held and caps of 32, the 64 slots
  // of each partition take the first 64 PDUs of eight words, and the rest are dropped for want
  // of a slot. The first PDU on each bus stays in its dequeue slot and keeps its payload slot.
  // Headers alternate between eight and nine cycles apart, so that allocations fall in both
  // parities of the core clock.
  task automatic slot_exhaustion();
    bit [31:0] slot_before[PARTITIONS];
    bit [31:0] cap_before[BUSES];
    bit [31:0] value;
    Pdu pdus[$];
    $display("[%0d] overload: every partition out of payload slots", cycle);
    for (int b = 0; b < BUSES; b++) begin
      set_config(b, 1'b0, 32);
    end
    for (int g = 0; g < 4; g++) begin
      table_write(20 + g, entry(16'h1111 << g, prio_of(g), 16'h0B0 + g, 16'h4000));
    end
    ticks(20);
    for (int p = 0; p < PARTITIONS; p++) begin
      axi_read(part_register(p, REG_SLOT_DROPS), slot_before[p]);
    end
    for (int b = 0; b < BUSES; b++) begin
      axi_read(bus_register(b, REG_CAP_DROPS), cap_before[b]);
    end
    hold_all_links(1'b1);
    tick_quarter();
    tick();
    for (int i = 0; i < 68; i++) begin
      Pdu pdu;
      pdu = new_pdu(20 + (i % 4), 8, "slot exhaustion");
      pdu.gap_before = i % 2;
      pdu.may_cap = (i >= 64);
      send(pdu);
      pdus.push_back(pdu);
    end
    wait_ingress_idle();
    ticks(40);
    for (int p = 0; p < PARTITIONS; p++) begin
      axi_read(part_register(p, REG_SLOT_DROPS), value);
      if (value - slot_before[p] != 4) begin
        fail($sformatf("partition %0d: %0d slot drops with 68 PDUs for 64 slots, expected 4", p, value - slot_before[p]));
      end
    end
    for (int b = 0; b < BUSES; b++) begin
      axi_read(bus_register(b, REG_CAP_DROPS), value);
      if (value != cap_before[b]) begin
        fail($sformatf("CAP_DROPS(%0d) moved from %0d to %0d below the cap", b, cap_before[b], value));
      end
    end
    hold_all_links(1'b0);
    drain(6000);
    for (int i = 64; i < 68; i++) begin
      for (int b = 0; b < BUSES; b++) begin
        longint end_edge;
        if (find_delivery(b, pdus[i].serial, end_edge) >= 0) begin
          fail($sformatf("bus %0d: PDU %0d sent although no payload slot was free", b, pdus[i].serial));
        end
      end
    end
  endtask

  // One bus of each partition held while the other three send every PDU, so that the held bus
  // alone keeps most payload slots and new PDUs take the lowest free slots around them. Each
  // bus position of a slot's holder mask is held in turn, and the held PDUs must leave whole.
  // PDUs of two words carry their own second word, which shows a slot written twice, and their
  // headers come 16 or 17 cycles apart, as fast as the running links send them.
  task automatic holder_masks();
    table_write(25, entry(16'hFFFF, 0, 16'h0B9, 16'h4000));
    ticks(20);
    for (int position = 0; position < 4; position++) begin
      $display("[%0d] overload: bus %0d of each partition held under multicast", cycle, position);
      drain(4000);
      for (int p = 0; p < PARTITIONS; p++) begin
        set_config(4 * p + position, 1'b0, 32);
        ready_mode[4 * p + position] = READY_OFF;
      end
      tick_quarter();
      tick();
      for (int i = 0; i < 30; i++) begin
        Pdu pdu;
        pdu = new_pdu(25, 2, "holder masks");
        pdu.gap_before = 8 + i % 2;
        send(pdu);
      end
      wait_ingress_idle();
      ticks(40);
      for (int p = 0; p < PARTITIONS; p++) begin
        ready_mode[4 * p + position] = READY_ON;
      end
      drain(4000);
      for (int p = 0; p < PARTITIONS; p++) begin
        set_config(4 * p + position, 1'b0, 16);
      end
    end
  endtask

  // Send seven PDUs of eight words to every bus with caps of four, so that each CAP_DROPS counter
  // moves by three. A wrong carry into a high counter bit cancels out over an even count of
  // increments, but not over an odd one.
  task automatic cap_drops_on_every_bus();
    bit [31:0] cap_before[BUSES];
    bit [31:0] value;
    $display("[%0d] overload: cap of 4 on every bus", cycle);
    for (int b = 0; b < BUSES; b++) begin
      set_config(b, 1'b0, 4);
    end
    table_write(24, entry(16'hFFFF, 4, 16'h0B8, 16'h4000));
    ticks(20);
    for (int b = 0; b < BUSES; b++) begin
      axi_read(bus_register(b, REG_CAP_DROPS), cap_before[b]);
    end
    hold_all_links(1'b1);
    tick_quarter();
    tick();
    for (int i = 0; i < 7; i++) begin
      Pdu pdu;
      pdu = new_pdu(24, 8, "cap of 4");
      pdu.may_cap = (i >= 4);
      send(pdu);
    end
    wait_ingress_idle();
    ticks(40);
    for (int b = 0; b < BUSES; b++) begin
      axi_read(bus_register(b, REG_CAP_DROPS), value);
      if (value - cap_before[b] != 3) begin
        fail($sformatf("CAP_DROPS(%0d) reads %08h after %08h, expected 3 more", b, value, cap_before[b]));
      end
    end
    hold_all_links(1'b0);
    drain(4000);
    for (int b = 0; b < BUSES; b++) begin
      set_config(b, 1'b0, 16);
    end
  endtask

  `include "mutant_tests.svh"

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

  // Accesses to the core side tried during core resets, one kind after the other
  int core_access_kind;

  task automatic core_reset_access(longint last_low, bit read_status);
    AxiBatch batch;
    bit [31:0] value;
    bit [63:0] value5;
    longint earliest;
    longint accepted;
    string name;

    // Read STATUS first where the reset is long enough for both
    if (read_status) begin
      ticks(CORE_QUIESCE + 4);
      axi_read(REG_STATUS, value);
      if (value[0] != 1'b1) begin
        fail($sformatf("STATUS reads %08h during a core reset", value));
      end
    end else begin
      ticks(10);
    end

    batch = new();
    case (core_access_kind % 4)
      0: begin
        name = "TABLE_LO write";
        value5 = model.entry_latest(5);
        value5[62:47] = value5[62:47] + 16'h0100;
        batch.add(AXI_WRITE, 16'h1000 + 16'(8 * 5), value5[31:0]);
        batch.add(AXI_WRITE, 16'h1004 + 16'(8 * 5), value5[63:32]);
        batch.table_index = 5;
        batch.table_value = value5;
      end
      1: begin
        name = "counter write";
        batch.add(AXI_WRITE, REG_INGRESS_LONG, 32'h0000_0055);
      end
      2: begin
        name = "partition write";
        batch.add(AXI_WRITE, bus_register(5, REG_SLOT_CYCLES), 32'd64);
      end
      default: begin
        name = "counter read";
        batch.add(AXI_READ, REG_INGRESS_PDUS, 0);
      end
    endcase
    core_access_kind++;
    axi_run(batch);

    // The core reset ends CORE_QUIESCE + 3 edges after the last low sample, and the half
    // domain's view of it two clk_half cycles later
    earliest = last_low + CORE_QUIESCE + 3 + 4;
    accepted = batch.accepted[0];
    $display("[%0d] %s during a core reset accepted %0d cycles after the last low sample", cycle, name, accepted - last_low);
    if (accepted < earliest) begin
      fail($sformatf("%s accepted at %0d during a core reset whose last low sample was %0d", name, accepted, last_low));
    end
    if (accepted > earliest + 8) begin
      fail($sformatf("%s waiting since the core reset accepted only %0d cycles after the blocking ended", name, accepted - earliest));
    end
    if (core_access_kind % 4 == 1) begin
      table_expect(5, value5);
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

    // Keep every AXI4-Lite access out of a half reset, since the master is reset with the slave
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

    if (core && !half) begin
      // Present an access to the core side during a core reset, which must wait for the reset to end
      fork
        begin
          pulse_resets(core, half, quarter, length);
          after_reset(core, half, quarter, core_sampled_high - 1);
        end
        core_reset_access(cycle + length, length >= 20);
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
          axi_expect(REG_CTRL, 32'd0, "CTRL in the first cycle after a half reset");
          begin
            // Check that no PDU starts after INGRESS_EN has cleared until it is set again
            longint closed;
            AxiBatch batch;
            closed = released - length + 1 + 2 * (2 + 1 + 4) + 12;
            tick_until(closed);
            batch = new();
            batch.add(AXI_WRITE, REG_CTRL, 32'd1);
            axi_run(batch);
            foreach (header_edges[i]) begin
              if (header_edges[i] >= closed && header_edges[i] <= batch.accepted[0]) begin
                fail($sformatf("PDU accepted at %0d, after a half reset cleared the ingress enable and before it was set at %0d",
                               header_edges[i], batch.accepted[0]));
              end
            end
          end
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

  // A quarter reset while every link holds the last beat of a PDU unaccepted. The receivers
  // turn ready on only after the links have seen the reset coming, so no beat may be taken and
  // every link must close its PDU with one closing beat after the reset.
  task automatic quarter_reset_waiting_beats();
    Pdu pdu;
    int waited;
    longint edge_index;
    $display("[%0d] reset: quarter reset with the last beat waiting on every link", cycle);
    wait_idle(4000);
    for (int b = 0; b < BUSES; b++) begin
      ready_mode[b] = READY_OFF;
    end
    tick_quarter();
    tick();
    pdu = new_pdu(18, 1, "waiting beat");
    send(pdu);
    waited = 0;
    while (egress_valid != 16'hFFFF && waited < 400) begin
      tick();
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("links offer %04h instead of a beat on every bus", egress_valid));
    end

    // Take the first beat on every link and leave the last one waiting
    tick_quarter();
    tick();
    for (int b = 0; b < BUSES; b++) begin
      ready_mode[b] = READY_ON;
    end
    tick_quarter();
    tick();
    for (int b = 0; b < BUSES; b++) begin
      ready_mode[b] = READY_OFF;
    end
    tick_quarter();
    for (int b = 0; b < BUSES; b++) begin
      if (beats[b].size() != 1 || !egress_valid[b]) begin
        fail($sformatf("bus %0d: %0d beats taken, valid %0d, before the quarter reset", b, beats[b].size(), egress_valid[b]));
      end
    end

    // Turn ready on after the reset notice, which rises two quarter edges after the pin is first
    // sampled at edge_index + 4. Ready is then first sampled high at the quarter edge at which
    // the quarter logic enters reset, one quarter edge after the links withdrew their beats.
    edge_index = cycle;
    timing_quiet = 1'b1;
    egress_hold_check = 1'b0;
    fork
      pulse_resets(1'b0, 1'b0, 1'b1, 16);
      begin
        tick_until(edge_index + 14);
        for (int b = 0; b < BUSES; b++) begin
          ready_mode[b] = READY_ON;
        end
      end
    join
    ticks(120);
    timing_quiet = 1'b0;
    egress_hold_check = 1'b1;
    for (int b = 0; b < BUSES; b++) begin
      if (model.cut[b] != 1) begin
        fail($sformatf("bus %0d: %0d closing beats after a quarter reset cut its PDU, expected 1", b, model.cut[b]));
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
    table_write(18, entry(16'hFFFF, 0, 16'h0C2, 16'h4000));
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

    // Half reset alone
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

    quarter_reset_waiting_beats();
    drain(2000);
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

  `include "reset_cut_test.svh"
  `include "concurrency_tests.svh"
  `include "reset_half_test.svh"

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
    core_access_kind = 0;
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

    // Drive every input from time zero, with the resets asserted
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
      "backpressure,link_hold": begin
        test_backpressure();
        test_link_hold();
      end
      "overload": test_overload();
      "reset": test_reset();
      "reset_min": test_reset_min();
      "div_sync": test_div_sync();
      "reset_cut": test_reset_cut();
      "reset,reset_cut": begin
        test_reset();
        test_reset_cut();
      end
      "reset_half": test_reset_half(1'b1, 1'b1, 1'b1);
      "reset_half_cut": test_reset_half(1'b1, 1'b0, 1'b0);
      "reset_half_request": test_reset_half(1'b0, 1'b1, 1'b0);
      "reset_half_response": test_reset_half(1'b0, 1'b0, 1'b1);
      "concurrency": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // Run the concurrency cases alone or after another test, from this one call
    if (test_name == "concurrency" || $test$plusargs("concurrency")) begin
      test_concurrency();
    end

    // Run the half-reset cases after another test
    if ($test$plusargs("reset_half")) begin
      test_reset_half(1'b1, 1'b1, 1'b1);
    end
    finish_run();
  end

endmodule
