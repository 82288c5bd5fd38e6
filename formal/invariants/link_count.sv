// Link count of PDUs taken and not started
module link_count_check (
  input logic clk_core,
  input logic clk_quarter,
  input logic rst_core_pin,
  input logic core_rst_n,
  input logic quarter_rst_n,
  input logic core_down,
  input logic half_down,
  input logic quarter_down,
  input logic quarter_down_core,
  input logic core_down_quarter,
  input logic core_down_seen,
  input logic quarter_stopped,
  input logic quarter_frozen,

  // Core sequencer
  input logic core_sync1,
  input logic core_sync2,
  input logic [15:0] core_delay,
  input logic core_rst_q,

  // Dequeue slot and read pipeline of bus 1
  input logic active,
  input logic [2:0] word,
  input logic [2:0] last_word,
  input logic issue_valid,
  input logic [1:0] issue_bus,
  input logic issue_first,
  input logic issue_last,
  input logic data_valid,
  input logic [1:0] data_bus,
  input logic data_first,
  input logic data_last,

  // Link 1
  input logic [1:0] write_pointer,
  input logic [1:0] reserve_pointer,
  input logic [1:0] read_pointer,
  input logic space,
  input logic [1:0] entry_last,
  input logic [1:0] entry_abort,
  input logic push,
  input logic write_valid,
  input logic close_write,
  input logic taken,
  input logic [1:0] waiting,
  input logic start_seen,
  input logic start_toggle,
  input logic cut_pending,
  input logic cut_owed,
  input logic half,
  input logic link_open,
  input logic egress_valid,
  input logic egress_last,
  input logic egress_abort
);

  logic [5:0] reset_cycles = 6'd0;
  logic armed;
  logic started;

  // Arm after 40 core cycles in which all three domains are held in reset, as at power-up
  // A sequencer's power-up state can fake its outputs for fewer cycles than that, even for the
  // quarter one with re-phased edges, so the link's state is its reset state when the check starts.
  always_ff @(posedge clk_core) begin
    if (reset_cycles == 6'd40) begin
      reset_cycles <= 6'd40;
    end else if (!core_rst_n && !quarter_rst_n && core_down && half_down) begin
      reset_cycles <= reset_cycles + 6'd1;
    end else begin
      reset_cycles <= 6'd0;
    end
  end

  assign armed = reset_cycles == 6'd40;
  assign started = (start_seen ^ start_toggle) & ~quarter_frozen;

  // Check that a start with no take in its cycle always finds a PDU counted
  always_comb begin
    if (armed && core_rst_n) begin
      assert (!(started && !taken && waiting == 2'd0));
    end
  end

  // The assertions below are the auxiliary invariants that make the check inductive. Each is
  // proven with it, in the same run.

  // Count core cycles of the core reset pin low, as the harness does
  // The harness holds the pin low for 12 core cycles once it falls. This counter starts and
  // steps as the harness's own, so restating the rule on it excludes no trace of the harness.
  logic [3:0] pin_low = 4'd0;
  logic [4:0] age = 5'd0;
  logic [18:0] history;

  always_ff @(posedge clk_core) begin
    pin_low <= rst_core_pin ? 4'd0 : pin_low + {3'd0, pin_low != 4'd15};
    if (age != 5'd31) begin
      age <= age + 5'd1;
    end
  end

  always_comb begin
    if (pin_low != 4'd0 && pin_low < 4'd12) begin
      assume (!rst_core_pin);
    end
  end

  // Relate the core sequencer's shift register to the pin's history
  // Bit 0 is the newest sample. Every run of low samples that starts inside the register is at
  // least 12 long, and the run at the young end is as long as the pin has now been low.
  assign history = {core_rst_q, core_delay, core_sync2, core_sync1};

  always_comb begin
    if (age >= 5'd20) begin
      for (int j = 0; j < 18; j++) begin
        if (history[j] && !history[j + 1]) begin
          for (int k = 0; k < 19; k++) begin
            if (k <= j && k + 11 >= j) begin
              assert (history[k]);
            end
          end
        end
      end
      if (!history[0]) begin
        assert (pin_low == 4'd0);
      end
      for (int j = 0; j < 15; j++) begin
        if ((history & ((19'd1 << (j + 1)) - 19'd1)) == ((19'd1 << (j + 1)) - 19'd1) && !history[j + 1]) begin
          assert (pin_low == 4'(j + 1));
        end
      end
      if (history[14:0] == 15'h7fff) begin
        assert (pin_low == 4'd15);
      end
    end
  end

  // Mark the first word of each PDU in the FIFO entries
  logic [1:0] entry_first;

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry_first[write_pointer[0]] <= write_valid & ~close_write & data_first;
    end
  end

  // Count the durations of the reset events on the core side
  logic quarter_down_core_before;
  logic [2:0] frozen_cycles;
  logic [4:0] down_cycles;
  logic [4:0] reset_low_cycles;
  logic reset_done;

  always_ff @(posedge clk_core) begin
    quarter_down_core_before <= quarter_down_core;
    frozen_cycles <= !quarter_frozen ? 3'd0 : (frozen_cycles == 3'd7 ? 3'd7 : frozen_cycles + 3'd1);
    down_cycles <= !core_down ? 5'd0 : (down_cycles == 5'd31 ? 5'd31 : down_cycles + 5'd1);
    reset_low_cycles <= core_rst_n ? 5'd0 : (reset_low_cycles == 5'd31 ? 5'd31 : reset_low_cycles + 5'd1);
    reset_done <= !core_rst_n | (reset_done & core_down_quarter);
  end

  // Mark quarter edges and whether the last one saw the core reset
  logic quarter_toggle = 1'b0;
  logic quarter_toggle_seen = 1'b0;
  logic [3:0] since_quarter;
  logic core_down_applied;

  always_ff @(posedge clk_quarter) begin
    quarter_toggle <= ~quarter_toggle;
    core_down_applied <= core_down_quarter;
  end

  always_ff @(posedge clk_core) begin
    quarter_toggle_seen <= quarter_toggle;
    since_quarter <= (quarter_toggle != quarter_toggle_seen) ? 4'd1 : (since_quarter == 4'd15 ? 4'd15 : since_quarter + 4'd1);
  end

  // Name the FIFO and pipeline state of bus 1
  logic issued;
  logic read;
  logic [1:0] occupied;
  logic [1:0] reserved;
  logic [1:0] head;
  logic [1:0] second;
  logic head_present;
  logic second_present;
  logic [1:0] entry_closes;
  logic boundary;
  logic [2:0] fifo_first;
  logic [2:0] pending;
  logic core_running;
  logic next_first;

  assign issued = issue_valid & (issue_bus == 2'd1);
  assign read = data_valid & (data_bus == 2'd1);
  assign occupied = write_pointer - read_pointer;
  assign reserved = reserve_pointer - read_pointer;
  assign head = read_pointer;
  assign second = read_pointer + 2'd1;
  assign head_present = occupied != 2'd0;
  assign second_present = occupied == 2'd2;
  assign entry_closes = entry_last | entry_abort;

  // Decide whether the next word loaded from the FIFO starts a PDU
  assign boundary = (core_down_quarter & reset_done) | cut_owed | (egress_valid ? egress_last : ~link_open);

  // Count the PDUs taken for the link and not started
  assign fifo_first = ((head_present && !half && entry_first[head[0]]) ? 3'd1 : 3'd0) +
                      ((second_present && entry_first[second[0]]) ? 3'd1 : 3'd0);
  assign pending = {2'd0, active && word == 3'd0} + {2'd0, issued && issue_first} + {2'd0, read && data_first} +
                   fifo_first + {2'd0, egress_valid && !link_open} + {2'd0, start_seen ^ start_toggle};

  // Both sides of the FIFO agree outside the reset events
  assign core_running = core_rst_n & ~(core_down_quarter & core_down_applied & ~reset_done) & ~quarter_down_core &
                        ~quarter_frozen & ~quarter_stopped & ~quarter_down;

  assign next_first = !(active && word != 3'd0);

  always_comb begin
    if (armed) begin

      // Reset timing
      assert (since_quarter <= 4'd9);
      if (!core_rst_n) begin
        assert (core_down && down_cycles >= 5'd16);
        assert ({1'b0, down_cycles} >= ((6'd16 + {1'b0, reset_low_cycles}) > 6'd31 ? 6'd31 : 6'd16 + {1'b0, reset_low_cycles}));
      end
      for (int low = 0; low <= 10; low++) begin
        if (!core_rst_n && reset_low_cycles == 5'(low)) begin
          for (int k = 0; k < 19; k++) begin
            if (k >= low + 7) begin
              assert (history[k]);
            end
          end
        end
      end
      if (down_cycles >= 5'd10) begin
        assert (core_down_seen);
      end
      if (down_cycles >= 5'd19) begin
        assert (core_down_quarter);
      end
      if (down_cycles >= 5'd27) begin
        assert (core_down_quarter && core_down_applied);
      end
      if (reset_done && core_rst_n && core_down_quarter) begin
        assert (core_down_applied);
      end
      if (start_seen ^ start_toggle) begin
        assert (quarter_toggle != quarter_toggle_seen);
      end

      // Core pointers
      if (quarter_down_core && quarter_down_core_before) begin
        assert (reserve_pointer == 2'd0 && write_pointer == 2'd0 && !issued);
      end else begin
        assert (reserve_pointer - write_pointer == {1'b0, issued} + {1'b0, read});
      end
      assert (!(close_write && write_valid));

      // Closing beat owed after a quarter reset
      if (cut_pending && !quarter_frozen) begin
        assert (!active && !issued && !read && !taken && waiting == 2'd0);
        assert (write_pointer == 2'd0 && reserve_pointer == 2'd0 && read_pointer == 2'd0);
        assert (!half && !link_open && !egress_valid && !cut_owed && start_seen == start_toggle);
      end

      // Beat register
      if (egress_valid && !link_open) begin
        assert (!egress_last);
      end
      if (egress_valid && egress_abort) begin
        assert (link_open && egress_last && !half);
      end
      if (quarter_stopped) begin
        assert (!egress_valid);
      end
      if (cut_owed) begin
        assert (!half);
      end
      if (half) begin
        assert (egress_valid ? (!egress_last && !egress_abort) : (link_open || quarter_down));
      end

      // Quarter reset seen on the core side
      if (quarter_frozen && frozen_cycles >= 3'd4) begin
        assert (waiting == 2'd0 && !taken && !active && !issued && !read);
        assert (write_pointer == 2'd0 && reserve_pointer == 2'd0);
      end
      if (quarter_frozen && !quarter_down) begin
        assert (write_pointer == 2'd0 && reserve_pointer == 2'd0 && read_pointer == 2'd0);
        assert (!half && !link_open && !egress_valid && !cut_owed && start_toggle == start_seen);
      end

      // Core reset seen on the quarter side
      if (core_down_quarter && core_down_applied) begin
        assert (read_pointer == 2'd0 && !half && !(egress_valid && !egress_abort));
      end

      // FIFO order of the words of bus 1
      if (core_running) begin
        assert (occupied <= 2'd2);
        assert (reserved <= 2'd2);
        if (space) begin
          assert (reserved <= 2'd1);
        end
        if (half) begin
          assert (head_present);
        end
        if (head_present && !half && !entry_abort[head[0]]) begin
          assert (entry_first[head[0]] == boundary);
        end
        if (head_present && entry_abort[head[0]]) begin
          assert (!entry_first[head[0]] && !half);
        end
        if (second_present) begin
          assert (entry_first[second[0]] == entry_closes[head[0]]);
          assert (!entry_abort[second[0]]);
        end
        if (read) begin
          if (second_present) begin
            assert (data_first == entry_closes[second[0]]);
          end else if (head_present) begin
            assert (data_first == entry_closes[head[0]]);
          end else begin
            assert (data_first == boundary);
          end
        end
        if (issued) begin
          if (read) begin
            assert (issue_first == data_last);
          end else if (second_present) begin
            assert (issue_first == entry_closes[second[0]]);
          end else if (head_present) begin
            assert (issue_first == entry_closes[head[0]]);
          end else begin
            assert (issue_first == boundary);
          end
        end
        if (active) begin
          assert (word <= last_word);
        end
        if (issued) begin
          assert (next_first == issue_last);
        end else if (read) begin
          assert (next_first == data_last);
        end else if (second_present) begin
          assert (next_first == entry_closes[second[0]]);
        end else if (head_present) begin
          assert (next_first == entry_closes[head[0]]);
        end else begin
          assert (next_first == boundary);
        end
      end

      // Count
      assert ({1'b0, waiting} + {2'd0, taken} <= 3'd3);
      if (core_rst_n && !quarter_frozen) begin
        assert ({1'b0, waiting} + {2'd0, taken} >= {2'd0, egress_valid && !link_open} + {2'd0, start_seen ^ start_toggle});
      end
      if (core_running) begin
        assert ({1'b0, waiting} + {2'd0, taken} == pending);
      end
    end
  end

endmodule

// Sequencer outputs against its shift register
module reset_sequence_check #(
  parameter int QUIESCE = 16
) (
  input logic clk,
  input logic [QUIESCE-1:0] delay,
  input logic down_q,
  input logic rst_q
);

  logic ticked = 1'b0;

  always_ff @(posedge clk) begin
    ticked <= 1'b1;
  end

  // Check that the domain is down exactly while a sample in the register or its reset is
  always_comb begin
    if (ticked) begin
      assert (down_q == ((|delay) | rst_q));
    end
  end

endmodule

bind pdr_reset_ctrl reset_sequence_check #(
  .QUIESCE(QUIESCE)
) u_sequence_check (
  .clk(clk),
  .delay(delay),
  .down_q(down_q),
  .rst_q(rst_q)
);

bind pdr_egress link_count_check u_count_check (
  .clk_core(clk_core),
  .clk_quarter(clk_quarter),
  .rst_core_pin(rst_core_n),
  .core_rst_n(core_rst_n),
  .quarter_rst_n(quarter_rst_n),
  .core_down(core_down),
  .half_down(half_down),
  .quarter_down(quarter_down),
  .quarter_down_core(quarter_down_core),
  .core_down_quarter(core_down_quarter),
  .core_down_seen(u_sync_core_down.stage1),
  .quarter_stopped(quarter_stopped),
  .quarter_frozen(quarter_frozen),
  .core_sync1(u_reset_core.sync1),
  .core_sync2(u_reset_core.sync2),
  .core_delay(u_reset_core.delay),
  .core_rst_q(u_reset_core.rst_q),
  .active(u_dequeue.active[1]),
  .word(u_dequeue.word[1]),
  .last_word(u_dequeue.last_word[1]),
  .issue_valid(u_dequeue.issue_valid),
  .issue_bus(u_dequeue.issue_bus),
  .issue_first(u_dequeue.issue_first),
  .issue_last(u_dequeue.issue_last),
  .data_valid(u_dequeue.data_valid),
  .data_bus(u_dequeue.data_bus),
  .data_first(u_dequeue.data_first),
  .data_last(u_dequeue.data_last),
  .write_pointer(gen_link[1].u_link.write_pointer),
  .reserve_pointer(gen_link[1].u_link.reserve_pointer),
  .read_pointer(gen_link[1].u_link.read_pointer),
  .space(gen_link[1].u_link.space),
  .entry_last(gen_link[1].u_link.entry_last),
  .entry_abort(gen_link[1].u_link.entry_abort),
  .push(gen_link[1].u_link.push),
  .write_valid(gen_link[1].u_link.write_valid),
  .close_write(gen_link[1].u_link.close_write),
  .taken(gen_link[1].u_link.taken),
  .waiting(gen_link[1].u_link.waiting),
  .start_seen(gen_link[1].u_link.start_seen),
  .start_toggle(gen_link[1].u_link.start_toggle),
  .cut_pending(gen_link[1].u_link.cut_pending),
  .cut_owed(gen_link[1].u_link.cut_owed),
  .half(gen_link[1].u_link.half),
  .link_open(gen_link[1].u_link.link_open),
  .egress_valid(gen_link[1].u_link.egress_valid),
  .egress_last(gen_link[1].u_link.egress_last),
  .egress_abort(gen_link[1].u_link.egress_abort)
);
