// Egress link of one bus
module pdr_egress_link (
  input  logic clk_core,
  input  logic clk_quarter,
  input  logic core_rst_n,
  input  logic quarter_rst_n,

  // Core side
  input  logic core_down,
  input  logic half_down,
  input  logic quarter_down_core,
  input  logic quarter_frozen,
  input  logic take,
  input  logic reserve,
  input  logic write_valid,
  input  logic write_last,
  input  logic [63:0] write_data,
  output logic space,
  output logic blocked,
  output logic sent,
  output logic reset_drop,

  // Quarter side
  input  logic quarter_down,
  input  logic core_down_quarter,
  output logic [31:0] egress_data,
  output logic egress_valid,
  output logic egress_last,
  output logic egress_abort,
  input  logic egress_ready,
  output logic [31:0] cut_count
);

  // FIFO entries, written on clk_core and read on clk_quarter
  logic [1:0][63:0] entry_data;
  logic [1:0] entry_last;
  logic [1:0] entry_abort;
  logic [1:0] write_pointer;
  logic [1:0] reserve_pointer;
  logic [1:0] read_pointer;
  logic [1:0] reserve_next;
  logic close_write;
  logic push;

  // Open-PDU flags
  logic link_open;
  logic core_open;
  logic cut_pending;
  logic sent_toggle;
  logic sent_seen;

  // PDUs taken and not yet started
  logic taken;
  logic [1:0] waiting;
  logic start_toggle;
  logic start_seen;
  logic started;

  // Quarter-side state
  logic half;
  logic accept;
  logic free;
  logic open_next;
  logic nonempty;
  logic fetch;
  logic closing;
  logic cut_now;
  logic cut_owed;
  logic load;
  logic head_last;
  logic head_abort;
  logic [63:0] head_data;

  // Register the FIFO space for the next cycle
  // The comparison counts this cycle's read as well, and between resets the read pointer only
  // moves on, so the registered flag never offers space that is not there.
  assign reserve_next = reserve_pointer + {1'b0, reserve | close_write};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      space <= 1'b1;
    end else begin
      space <= reserve_next != {~read_pointer[1], read_pointer[0]};
    end
  end

  // Queue the closing beat of a PDU that a quarter reset cut, once both domains are up
  assign close_write = cut_pending & ~quarter_frozen & ~quarter_down_core & ~core_down & space;
  assign push = write_valid | close_write;
  assign blocked = quarter_down_core | quarter_frozen | cut_pending;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      reserve_pointer <= '0;
    end else if (quarter_down_core) begin
      write_pointer <= '0;
      reserve_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      reserve_pointer <= reserve_next;
    end
  end

  // Write FIFO entries
  always_ff @(posedge clk_core) begin
    if (push) begin
      entry_data[write_pointer[0]] <= write_data;
      entry_last[write_pointer[0]] <= write_last;
      entry_abort[write_pointer[0]] <= close_write;
    end
  end

  // Track the open flag while the quarter domain runs
  // The copy is frozen one quarter edge after the quarter domain goes down, after its last
  // possible beat, so that it survives the quarter reset. The copy and the owed closing beat
  // are cleared only while the core and half domains are both down, so that they also survive
  // a core reset that overlaps the quarter reset.
  always_ff @(posedge clk_core) begin
    if (core_down && half_down) begin
      core_open <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      if (!quarter_frozen) begin
        core_open <= link_open;
      end
      if (quarter_frozen && core_open) begin
        cut_pending <= 1'b1;
      end else if (close_write) begin
        cut_pending <= 1'b0;
      end
    end
  end

  // Detect PDUs sent whole
  // The copy has no reset, so that neither reset alone makes a false event.
  always_ff @(posedge clk_core) begin
    sent_seen <= sent_toggle;
  end

  assign sent = (sent_seen ^ sent_toggle) & ~quarter_frozen;

  // Count PDUs taken for the link whose first beat has not been taken
  // Once the core side has frozen, a quarter reset drops each of them, one a cycle.
  always_ff @(posedge clk_core) begin
    start_seen <= start_toggle;
  end

  assign started = (start_seen ^ start_toggle) & ~quarter_frozen;
  assign reset_drop = quarter_frozen & (waiting != 2'd0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taken <= 1'b0;
      waiting <= '0;
    end else begin
      taken <= take;
      if (reset_drop) begin
        waiting <= waiting - 2'd1;
      end else if (taken && !started) begin
        waiting <= waiting + 2'd1;
      end else if (started && !taken && waiting != 2'd0) begin
        waiting <= waiting - 2'd1;
      end
    end
  end

  // Select the head entry
  assign head_data = entry_data[read_pointer[0]];
  assign head_last = entry_last[read_pointer[0]];
  assign head_abort = entry_abort[read_pointer[0]];
  assign nonempty = write_pointer != read_pointer;

  // Decide the next beat
  // A PDU that a core reset cut stays owed its closing beat until the beat is loaded, even if
  // the core reset has ended meanwhile, and the closing beat goes ahead of any new word.
  assign accept = egress_valid & egress_ready;
  assign free = ~egress_valid | egress_ready;
  assign open_next = accept ? ~egress_last : link_open;
  assign cut_now = (core_down_quarter | cut_owed) & open_next;
  assign fetch = free & nonempty & ~cut_now & ~quarter_down & ~core_down_quarter;
  assign closing = cut_now | head_abort;
  assign load = cut_now | fetch;

  always_ff @(posedge clk_quarter or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      cut_owed <= 1'b0;
    end else begin
      cut_owed <= cut_now;
    end
  end

  always_ff @(posedge clk_quarter or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      read_pointer <= '0;
      half <= 1'b0;
    end else if (core_down_quarter) begin
      read_pointer <= '0;
      half <= 1'b0;
    end else if (fetch) begin
      if (half || head_abort) begin
        read_pointer <= read_pointer + 2'd1;
      end
      half <= ~half & ~head_abort;
    end
  end

  // Register the link outputs
  // A beat still waiting when the quarter domain goes down is withdrawn at the next edge, so
  // that no beat is accepted after the core side has frozen its open-PDU flag. A data beat
  // still waiting when the core domain goes down is withdrawn too, since the core reset
  // discards its PDU: a first beat taken later would join it to the next PDU, and a last beat
  // taken later would close a cut PDU as whole. An open PDU then gets its closing beat.
  always_ff @(posedge clk_quarter or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      egress_valid <= 1'b0;
      egress_last <= 1'b0;
      egress_abort <= 1'b0;
      egress_data <= '0;
    end else if (quarter_down) begin
      egress_valid <= 1'b0;
    end else if (core_down_quarter && !egress_abort && !accept) begin
      egress_valid <= 1'b0;
    end else if (free) begin
      egress_valid <= load;
      if (load) begin
        egress_last <= closing | (half & head_last);
        egress_abort <= closing;
        if (closing) begin
          egress_data <= '0;
        end else if (half) begin
          egress_data <= head_data[63:32];
        end else begin
          egress_data <= head_data[31:0];
        end
      end
    end
  end

  // Count beats of the link
  // A closing beat loaded from the FIFO keeps the link open until it is taken, so that a
  // further quarter reset owes the PDU another one.
  always_ff @(posedge clk_quarter or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      link_open <= 1'b0;
      start_toggle <= 1'b0;
      sent_toggle <= 1'b0;
      cut_count <= '0;
    end else begin
      link_open <= open_next | (fetch & head_abort);
      if (accept && !link_open && !egress_last) begin
        start_toggle <= ~start_toggle;
      end
      if (accept && egress_last && !egress_abort) begin
        sent_toggle <= ~sent_toggle;
      end
      if (accept && egress_abort) begin
        cut_count <= cut_count + 32'd1;
      end
    end
  end

endmodule
