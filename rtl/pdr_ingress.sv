// Ingress port
module pdr_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic core_down,
  input  logic half_down,
  input  logic ingress_enable,
  input  logic cut_pending,
  input  logic [3:0] partition_ready,
  input  logic [63:0] ingress_data,
  input  logic ingress_valid,
  input  logic ingress_last,
  output logic ingress_ready,
  input  logic [17:0] net_time_grid,
  output logic word_valid,
  output logic word_first,
  output logic word_last,
  output logic [63:0] word_data,
  output logic [17:0] word_time,
  output logic open_at_down,
  output logic cut_done,
  output logic count_pdu,
  output logic count_long,
  output logic count_cut
);

  logic accept;
  logic discarding;
  logic start;
  logic continuing;
  logic routed;
  logic last_routed;
  logic pdu_open;
  logic open_next;
  logic [3:0] word_count;
  logic [2:0] slot_left;
  logic slot_busy_next;
  logic partitions_ready;
  logic ready_next;

  // Classify the word at the pins
  assign accept = ingress_valid & ingress_ready;
  assign discarding = cut_pending & ~cut_done;
  assign start = accept & ~pdu_open & ~discarding;
  assign continuing = accept & pdu_open;
  assign routed = start | (continuing & (word_count < 4'd8));
  assign last_routed = ingress_last | (~start & (word_count == 4'd7));

  // Track the open PDU, its word count and its slot
  assign open_next = (pdu_open & ~(accept & ingress_last)) | (start & ~ingress_last);
  assign slot_busy_next = start | (slot_left[2:1] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pdu_open <= 1'b0;
      word_count <= 4'd0;
      slot_left <= 3'd0;
    end else begin
      pdu_open <= open_next;
      if (start)
        word_count <= 4'd1;
      else if (continuing & (word_count != 4'd9))
        word_count <= word_count + 4'd1;
      if (start)
        slot_left <= 3'd7;
      else if (slot_left != 3'd0)
        slot_left <= slot_left - 3'd1;
    end
  end

  // Build ready
  // No skid entry stands behind ready. A partition drops bc_ready when it sees a core
  // reset coming, 16 core cycles before its logic resets, and the five-cycle broadcast
  // path delivers every word accepted before ready fell well inside that window.
  assign ready_next = ~core_down & partitions_ready & (open_next | (ingress_enable & ~half_down & ~slot_busy_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partitions_ready <= 1'b0;
      ingress_ready <= 1'b0;
    end else begin
      partitions_ready <= &partition_ready;
      ingress_ready <= ready_next;
    end
  end

  // Discard the rest of a PDU cut by a core reset
  // The record is sampled only once ready is low, so that no later word can still
  // close the PDU.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_at_down <= 1'b0;
      cut_done <= 1'b0;
    end else begin
      open_at_down <= core_down & ~ingress_ready & pdu_open;
      if (!cut_pending)
        cut_done <= 1'b0;
      else if (discarding & accept & ingress_last)
        cut_done <= 1'b1;
    end
  end

  // Ingress register
  always_ff @(posedge clk) begin
    word_data <= ingress_data;
    word_time <= net_time_grid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      count_pdu <= 1'b0;
      count_long <= 1'b0;
      count_cut <= 1'b0;
    end else begin
      word_valid <= routed;
      word_first <= start;
      word_last <= routed & last_routed;
      count_pdu <= start;
      count_long <= continuing & (word_count == 4'd8);
      count_cut <= discarding & accept & ingress_last;
    end
  end

endmodule
