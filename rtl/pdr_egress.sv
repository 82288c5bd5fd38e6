// Egress partition
module pdr_egress (
  input  logic clk_core,
  input  logic clk_half,
  input  logic clk_quarter,
  input  logic rst_core_n,
  input  logic rst_half_n,
  input  logic rst_quarter_n,

  // Broadcast
  input  logic bc_valid,
  input  logic bc_first,
  input  logic bc_last,
  input  logic [63:0] bc_data,
  input  logic [3:0] bc_dest,
  input  logic [3:0] bc_prio,
  input  logic [10:0] bc_ident,
  input  logic [17:0] bc_deadline,
  output logic bc_ready,
  input  logic [17:0] net_time_grid,

  // Register bus
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Egress links
  output logic [127:0] egress_data,
  output logic [3:0] egress_valid,
  output logic [3:0] egress_last,
  output logic [3:0] egress_abort,
  input  logic [3:0] egress_ready,

  // Test
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Reset sequencing
  logic core_down;
  logic core_rst_n;
  logic half_down;
  logic half_rst_n;
  logic quarter_down;
  logic quarter_rst_n;
  logic quarter_down_core;
  logic core_down_quarter;
  logic quarter_stopped;
  logic quarter_frozen;

  // Input registers
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [63:0] in_data;
  logic [3:0] in_dest;
  logic [3:0] in_prio;
  logic [10:0] in_ident;
  logic [17:0] in_deadline;
  logic [17:0] now_grid;

  // Payload store
  logic [2:0] next_index;
  logic [2:0] word_index;
  logic write_valid;
  logic [2:0] write_index;
  logic [63:0] write_data;
  logic write_active;
  logic [7:0] write_address;
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [1:0][7:0] bank_address;
  logic [1:0][63:0] bank_data;
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;
  logic read_enable;
  logic read_bank;
  logic [7:0] read_address;

  // Queue engine
  logic pdu_keep;
  logic [5:0] pdu_slot;
  logic [3:0] offer_valid;
  logic [3:0][5:0] offer_slot;
  logic [3:0][5:0] offer_length;
  logic [3:0][10:0] offer_ident;
  logic [3:0][17:0] offer_deadline;
  logic [3:0] take;
  logic [3:0] release_valid;
  logic [3:0][5:0] release_slot;
  logic [3:0] ev_enqueued;
  logic [3:0] ev_cap_drop;
  logic [3:0] ev_deadline_drop;
  logic ev_slot_drop;
  logic [3:0][6:0] refs;

  // Settings
  logic [3:0] cfg_mode;
  logic [3:0][6:0] cfg_cap;
  logic [3:0][15:0] cfg_slot_cycles;
  logic [3:0][3:0][15:0] cfg_slot_mask;
  logic [3:0][15:0][7:0] cfg_quantum;

  // Links and counters
  logic [3:0] link_space;
  logic [3:0] link_blocked;
  logic [3:0] link_reserve;
  logic [3:0] link_write;
  logic link_last;
  logic [63:0] link_data;
  logic [3:0] ev_sent;
  logic [3:0] ev_reset_drop;
  logic [3:0][31:0] cut;
  logic [31:0] enqueued;
  logic [31:0] slot_drops;
  logic [3:0][31:0] sent;
  logic [3:0][31:0] deadline_drops;
  logic [3:0][31:0] cap_drops;
  logic [3:0][31:0] reset_drops;

  // Sequence the domain resets
  pdr_reset_ctrl #(
    .QUIESCE(16)
  ) u_reset_core (
    .clk(clk_core),
    .rst_n_pin(rst_core_n),
    .test_mode(scan_mode),
    .down(core_down),
    .rst_n(core_rst_n)
  );

  // The half domain exchanges only settings and counter values. The links read its down
  // signal to tell a reset of the whole partition from a core reset with a quarter reset.
  pdr_reset_ctrl #(
    .QUIESCE(4)
  ) u_reset_half (
    .clk(clk_half),
    .rst_n_pin(rst_half_n),
    .test_mode(scan_mode),
    .down(half_down),
    .rst_n(half_rst_n)
  );

  pdr_reset_ctrl #(
    .QUIESCE(2)
  ) u_reset_quarter (
    .clk(clk_quarter),
    .rst_n_pin(rst_quarter_n),
    .test_mode(scan_mode),
    .down(quarter_down),
    .rst_n(quarter_rst_n)
  );

  // Carry each down signal to the neighbour domain
  pdr_sync u_sync_quarter_down (
    .clk(clk_core),
    .d(quarter_down),
    .q(quarter_down_core)
  );

  pdr_sync u_sync_core_down (
    .clk(clk_quarter),
    .d(core_down),
    .q(core_down_quarter)
  );

  // Mark the quarter domain stopped one quarter edge after its down
  // No link beat can be accepted after that edge, so the core side freezes its copy of the
  // open-PDU flags from the following core edge until the quarter domain is back.
  always_ff @(posedge clk_quarter) begin
    quarter_stopped <= quarter_down;
  end

  always_ff @(posedge clk_core) begin
    quarter_frozen <= quarter_stopped;
  end

  // Accept broadcast words while out of reset
  always_ff @(posedge clk_core) begin
    bc_ready <= ~core_down;
  end

  // Register the broadcast at the pins
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    in_first <= bc_first;
    in_last <= bc_last;
    in_data <= bc_data;
    in_dest <= bc_dest;
    in_prio <= bc_prio;
    in_ident <= bc_ident;
    in_deadline <= bc_deadline;
    now_grid <= net_time_grid;
  end

  // Number the words of each PDU
  assign word_index = in_first ? 3'd0 : next_index;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_index <= '0;
      write_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        next_index <= word_index + 3'd1;
      end
      write_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    write_index <= word_index;
    write_data <= in_data;
  end

  // Write a kept word to bank w mod 2, and read in the other bank
  assign write_active = write_valid & pdu_keep;
  assign write_address = {pdu_slot, write_index[2:1]};

  for (genvar k = 0; k < 2; k++) begin : gen_bank
    assign bank_write[k] = write_active & (write_index[0] == k[0]);
    assign bank_read[k] = read_enable & (read_bank == k[0]);
    assign bank_address[k] = bank_write[k] ? write_address : read_address;
  end

  pdr_sram_256x64 u_payload_0 (
    .clk(clk_core),
    .enable(bank_write[0] | bank_read[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data),
    .read_data(bank_data[0])
  );

  pdr_sram_256x64 u_payload_1 (
    .clk(clk_core),
    .enable(bank_write[1] | bank_read[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data),
    .read_data(bank_data[1])
  );

  // Capture read data at the macro pins
  always_ff @(posedge clk_core) begin
    read_data_0 <= bank_data[0];
    read_data_1 <= bank_data[1];
  end

  pdr_queue_engine u_queue_engine (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_dest(in_dest),
    .in_prio(in_prio),
    .in_ident(in_ident),
    .in_deadline(in_deadline),
    .now_grid(now_grid),
    .cfg_mode(cfg_mode),
    .cfg_cap(cfg_cap),
    .cfg_slot_cycles(cfg_slot_cycles),
    .cfg_slot_mask(cfg_slot_mask),
    .cfg_quantum(cfg_quantum),
    .take(take),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .pdu_keep(pdu_keep),
    .pdu_slot(pdu_slot),
    .offer_valid(offer_valid),
    .offer_slot(offer_slot),
    .offer_length(offer_length),
    .offer_ident(offer_ident),
    .offer_deadline(offer_deadline),
    .ev_enqueued(ev_enqueued),
    .ev_cap_drop(ev_cap_drop),
    .ev_deadline_drop(ev_deadline_drop),
    .ev_slot_drop(ev_slot_drop),
    .refs(refs)
  );

  pdr_dequeue u_dequeue (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .core_down(core_down),
    .quarter_down(quarter_down_core),
    .now_grid(now_grid[16:0]),
    .offer_valid(offer_valid),
    .offer_slot(offer_slot),
    .offer_length(offer_length),
    .offer_ident(offer_ident),
    .offer_deadline(offer_deadline),
    .take(take),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .write_active(write_active),
    .write_bank(write_index[0]),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_data_0(read_data_0),
    .read_data_1(read_data_1),
    .link_space(link_space),
    .link_blocked(link_blocked),
    .link_reserve(link_reserve),
    .link_write(link_write),
    .link_last(link_last),
    .link_data(link_data)
  );

  for (genvar b = 0; b < 4; b++) begin : gen_link
    pdr_egress_link u_link (
      .clk_core(clk_core),
      .clk_quarter(clk_quarter),
      .core_rst_n(core_rst_n),
      .quarter_rst_n(quarter_rst_n),
      .core_down(core_down),
      .half_down(half_down),
      .quarter_down_core(quarter_down_core),
      .quarter_frozen(quarter_frozen),
      .take(take[b]),
      .reserve(link_reserve[b]),
      .write_valid(link_write[b]),
      .write_last(link_last),
      .write_data(link_data),
      .space(link_space[b]),
      .blocked(link_blocked[b]),
      .sent(ev_sent[b]),
      .reset_drop(ev_reset_drop[b]),
      .quarter_down(quarter_down),
      .core_down_quarter(core_down_quarter),
      .egress_data(egress_data[32 * b +: 32]),
      .egress_valid(egress_valid[b]),
      .egress_last(egress_last[b]),
      .egress_abort(egress_abort[b]),
      .egress_ready(egress_ready[b]),
      .cut_count(cut[b])
    );
  end

  pdr_egress_counters u_counters (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .ev_enqueued(ev_enqueued),
    .ev_cap_drop(ev_cap_drop),
    .ev_deadline_drop(ev_deadline_drop),
    .ev_slot_drop(ev_slot_drop),
    .ev_sent(ev_sent),
    .ev_reset_drop(ev_reset_drop),
    .enqueued(enqueued),
    .slot_drops(slot_drops),
    .sent(sent),
    .deadline_drops(deadline_drops),
    .cap_drops(cap_drops),
    .reset_drops(reset_drops)
  );

  pdr_egress_registers u_registers (
    .clk(clk_half),
    .rst_n(half_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cfg_mode(cfg_mode),
    .cfg_cap(cfg_cap),
    .cfg_slot_cycles(cfg_slot_cycles),
    .cfg_slot_mask(cfg_slot_mask),
    .cfg_quantum(cfg_quantum),
    .enqueued(enqueued),
    .slot_drops(slot_drops),
    .sent(sent),
    .deadline_drops(deadline_drops),
    .cap_drops(cap_drops),
    .reset_drops(reset_drops),
    .cut(cut),
    .refs(refs)
  );

  // Tie off the scan chains until scan insertion stitches them
  assign scan_out = '0;

endmodule
