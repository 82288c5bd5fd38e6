// Top level of the PDU routing engine
module pdr_top (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_half_n,
  input  logic rst_quarter_n,
  input  logic div_sync,
  input  logic [63:0] ingress_data,
  input  logic ingress_valid,
  input  logic ingress_last,
  output logic ingress_ready,
  input  logic [47:0] net_time,
  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic half_phase,
  output logic [511:0] egress_data,
  output logic [15:0] egress_valid,
  output logic [15:0] egress_last,
  output logic [15:0] egress_abort,
  input  logic [15:0] egress_ready,
  output logic quarter_phase,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  logic clk_core_gated;
  logic clk_half;
  logic clk_quarter;
  logic core_down;
  logic core_rst_n;
  logic half_down;
  logic half_rst_n;
  logic core_down_half;
  logic half_down_core;

  logic word_valid;
  logic word_first;
  logic word_last;
  logic [63:0] word_data;
  logic [17:0] word_time;
  logic open_at_down;
  logic cut_done;
  logic cut_pending;
  logic count_pdu;
  logic count_invalid;
  logic count_cut;
  logic count_long;
  logic [31:0] ingress_pdus;
  logic [31:0] ingress_invalid;
  logic [31:0] ingress_cut;
  logic [31:0] ingress_long;
  logic [63:0] entry_0;
  logic [63:0] entry_1;

  logic bc_valid;
  logic bc_first;
  logic bc_last;
  logic [63:0] bc_data;
  logic [15:0] bc_dest;
  logic [3:0] bc_prio;
  logic [10:0] bc_ident;
  logic [17:0] bc_deadline;
  logic [17:0] bc_time;

  logic [3:0] repeated_valid;
  logic [3:0] repeated_first;
  logic [3:0] repeated_last;
  logic [63:0] repeated_data [4];
  logic [3:0] repeated_dest [4];
  logic [3:0] repeated_prio [4];
  logic [10:0] repeated_ident [4];
  logic [17:0] repeated_deadline [4];
  logic [17:0] repeated_time [4];
  logic [3:0] bc_ready;

  logic request;
  logic request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic request_done;
  logic [31:0] request_done_data;
  logic registers_done;
  logic [31:0] registers_data;
  logic partition_done;
  logic [31:0] partition_data;
  logic ingress_enable;
  logic table_request;
  logic [63:0] table_data;
  logic table_ack;
  logic [63:0] table_hold;
  logic [3:0] reg_valid;
  logic [3:0] reg_ack;
  logic [127:0] reg_rdata;

  logic [39:0] unused_inputs;

  // Clocks
  pdr_clock_gen u_clock_gen (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .div_sync(div_sync),
    .clk_core_gated(clk_core_gated),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .half_phase(half_phase),
    .quarter_phase(quarter_phase)
  );

  // Resets and their notice to the other domain
  pdr_reset_ctrl #(
    .QUIESCE(16),
    .SYNCHRONOUS(1'b1)
  ) u_reset_core (
    .clk(clk_core_gated),
    .rst_n_pin(rst_core_n),
    .test_mode(test_mode),
    .down(core_down),
    .rst_n(core_rst_n)
  );

  pdr_reset_ctrl #(
    .QUIESCE(4),
    .SYNCHRONOUS(1'b1)
  ) u_reset_half (
    .clk(clk_half),
    .rst_n_pin(rst_half_n),
    .test_mode(test_mode),
    .down(half_down),
    .rst_n(half_rst_n)
  );

  pdr_sync u_sync_core_down (
    .clk(clk_half),
    .d(core_down),
    .q(core_down_half)
  );

  pdr_sync u_sync_half_down (
    .clk(clk_core_gated),
    .d(half_down),
    .q(half_down_core)
  );

  // Ingress
  pdr_ingress u_ingress (
    .clk(clk_core_gated),
    .rst_n(core_rst_n),
    .core_down(core_down),
    .half_down(half_down_core),
    .ingress_enable(ingress_enable),
    .cut_pending(cut_pending),
    .partition_ready(bc_ready),
    .ingress_data(ingress_data),
    .ingress_valid(ingress_valid),
    .ingress_last(ingress_last),
    .ingress_ready(ingress_ready),
    .net_time_grid(net_time[27:10]),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_last(word_last),
    .word_data(word_data),
    .word_time(word_time),
    .open_at_down(open_at_down),
    .cut_done(cut_done),
    .count_pdu(count_pdu),
    .count_long(count_long),
    .count_cut(count_cut)
  );

  pdr_cut_record u_cut_record (
    .clk(clk_half),
    .half_down(half_down),
    .core_down(core_down),
    .open_at_down(open_at_down),
    .cut_done(cut_done),
    .cut_pending(cut_pending)
  );

  // Lookup
  pdr_route_table u_route_table (
    .clk(clk_core_gated),
    .rst_n(core_rst_n),
    .half_down(half_down_core),
    .lookup_valid(word_valid & word_first),
    .lookup_id(word_data[8:0]),
    .access_request(table_request),
    .access_write(request_write),
    .access_index(request_address[11:3]),
    .access_data(table_data),
    .access_ack(table_ack),
    .access_hold(table_hold),
    .entry_0(entry_0),
    .entry_1(entry_1)
  );

  // Broadcast
  pdr_broadcast u_broadcast (
    .clk(clk_core_gated),
    .rst_n(core_rst_n),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_last(word_last),
    .word_data(word_data),
    .word_time(word_time),
    .entry_0(entry_0),
    .entry_1(entry_1),
    .bc_valid(bc_valid),
    .bc_first(bc_first),
    .bc_last(bc_last),
    .bc_data(bc_data),
    .bc_dest(bc_dest),
    .bc_prio(bc_prio),
    .bc_ident(bc_ident),
    .bc_deadline(bc_deadline),
    .bc_time(bc_time),
    .count_invalid(count_invalid)
  );

  // Repeaters, one above each partition
  pdr_repeater u_repeater_0 (
    .clk(clk_core_gated),
    .rst_n(core_rst_n),
    .in_valid(bc_valid),
    .in_first(bc_first),
    .in_last(bc_last),
    .in_data(bc_data),
    .in_dest(bc_dest[3:0]),
    .in_prio(bc_prio),
    .in_ident(bc_ident),
    .in_deadline(bc_deadline),
    .in_time(bc_time),
    .out_valid(repeated_valid[0]),
    .out_first(repeated_first[0]),
    .out_last(repeated_last[0]),
    .out_data(repeated_data[0]),
    .out_dest(repeated_dest[0]),
    .out_prio(repeated_prio[0]),
    .out_ident(repeated_ident[0]),
    .out_deadline(repeated_deadline[0]),
    .out_time(repeated_time[0])
  );

  pdr_repeater u_repeater_1 (
    .clk(clk_core_gated),
    .rst_n(core_rst_n),
    .in_valid(bc_valid),
    .in_first(bc_first),
    .in_last(bc_last),
    .in_data(bc_data),
    .in_dest(bc_dest[7:4]),
    .in_prio(bc_prio),
    .in_ident(bc_ident),
    .in_deadline(bc_deadline),
    .in_time(bc_time),
    .out_valid(repeated_valid[1]),
    .out_first(repeated_first[1]),
    .out_last(repeated_last[1]),
    .out_data(repeated_data[1]),
    .out_dest(repeated_dest[1]),
    .out_prio(repeated_prio[1]),
    .out_ident(repeated_ident[1]),
    .out_deadline(repeated_deadline[1]),
    .out_time(repeated_time[1])
  );

  pdr_repeater u_repeater_2 (
    .clk(clk_core_gated),
    .rst_n(core_rst_n),
    .in_valid(bc_valid),
    .in_first(bc_first),
    .in_last(bc_last),
    .in_data(bc_data),
    .in_dest(bc_dest[11:8]),
    .in_prio(bc_prio),
    .in_ident(bc_ident),
    .in_deadline(bc_deadline),
    .in_time(bc_time),
    .out_valid(repeated_valid[2]),
    .out_first(repeated_first[2]),
    .out_last(repeated_last[2]),
    .out_data(repeated_data[2]),
    .out_dest(repeated_dest[2]),
    .out_prio(repeated_prio[2]),
    .out_ident(repeated_ident[2]),
    .out_deadline(repeated_deadline[2]),
    .out_time(repeated_time[2])
  );

  pdr_repeater u_repeater_3 (
    .clk(clk_core_gated),
    .rst_n(core_rst_n),
    .in_valid(bc_valid),
    .in_first(bc_first),
    .in_last(bc_last),
    .in_data(bc_data),
    .in_dest(bc_dest[15:12]),
    .in_prio(bc_prio),
    .in_ident(bc_ident),
    .in_deadline(bc_deadline),
    .in_time(bc_time),
    .out_valid(repeated_valid[3]),
    .out_first(repeated_first[3]),
    .out_last(repeated_last[3]),
    .out_data(repeated_data[3]),
    .out_dest(repeated_dest[3]),
    .out_prio(repeated_prio[3]),
    .out_ident(repeated_ident[3]),
    .out_deadline(repeated_deadline[3]),
    .out_time(repeated_time[3])
  );

  // Counters
  pdr_counters u_counters (
    .clk(clk_core_gated),
    .rst_n(core_rst_n),
    .count_pdu(count_pdu),
    .count_invalid(count_invalid),
    .count_cut(count_cut),
    .count_long(count_long),
    .ingress_pdus(ingress_pdus),
    .ingress_invalid(ingress_invalid),
    .ingress_cut(ingress_cut),
    .ingress_long(ingress_long)
  );

  // Register port
  pdr_axi_slave u_axi_slave (
    .clk(clk_half),
    .rst_n(half_rst_n),
    .half_down(half_down),
    .core_down(core_down_half),
    .s_axi_awaddr(s_axi_awaddr[15:2]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr[15:2]),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .done(request_done),
    .done_data(request_done_data)
  );

  // Every access answers OKAY
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  pdr_top_regs u_top_regs (
    .clk(clk_half),
    .rst_n(half_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address[15:2]),
    .request_data(request_data),
    .done(registers_done),
    .done_data(registers_data),
    .core_down(core_down_half),
    .ingress_enable(ingress_enable),
    .ingress_pdus(ingress_pdus),
    .ingress_invalid(ingress_invalid),
    .ingress_cut(ingress_cut),
    .ingress_long(ingress_long),
    .table_request(table_request),
    .table_data(table_data),
    .table_ack(table_ack),
    .table_hold(table_hold)
  );

  pdr_reg_master u_reg_master (
    .clk(clk_half),
    .rst_n(half_rst_n),
    .request(request),
    .request_address(request_address[15:10]),
    .done(partition_done),
    .done_data(partition_data),
    .reg_valid(reg_valid),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  assign request_done = registers_done | partition_done;
  assign request_done_data = registers_done ? registers_data : partition_data;

  // Egress partitions, west to east
  pdr_egress u_egress_0 (
    .clk_core(clk_core_gated),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .bc_valid(repeated_valid[0]),
    .bc_first(repeated_first[0]),
    .bc_last(repeated_last[0]),
    .bc_data(repeated_data[0]),
    .bc_dest(repeated_dest[0]),
    .bc_prio(repeated_prio[0]),
    .bc_ident(repeated_ident[0]),
    .bc_deadline(repeated_deadline[0]),
    .bc_ready(bc_ready[0]),
    .net_time_grid(repeated_time[0]),
    .reg_valid(reg_valid[0]),
    .reg_write(request_write),
    .reg_addr(request_address[9:2]),
    .reg_wdata(request_data),
    .reg_ack(reg_ack[0]),
    .reg_rdata(reg_rdata[31:0]),
    .egress_data(egress_data[127:0]),
    .egress_valid(egress_valid[3:0]),
    .egress_last(egress_last[3:0]),
    .egress_abort(egress_abort[3:0]),
    .egress_ready(egress_ready[3:0]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  pdr_egress u_egress_1 (
    .clk_core(clk_core_gated),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .bc_valid(repeated_valid[1]),
    .bc_first(repeated_first[1]),
    .bc_last(repeated_last[1]),
    .bc_data(repeated_data[1]),
    .bc_dest(repeated_dest[1]),
    .bc_prio(repeated_prio[1]),
    .bc_ident(repeated_ident[1]),
    .bc_deadline(repeated_deadline[1]),
    .bc_ready(bc_ready[1]),
    .net_time_grid(repeated_time[1]),
    .reg_valid(reg_valid[1]),
    .reg_write(request_write),
    .reg_addr(request_address[9:2]),
    .reg_wdata(request_data),
    .reg_ack(reg_ack[1]),
    .reg_rdata(reg_rdata[63:32]),
    .egress_data(egress_data[255:128]),
    .egress_valid(egress_valid[7:4]),
    .egress_last(egress_last[7:4]),
    .egress_abort(egress_abort[7:4]),
    .egress_ready(egress_ready[7:4]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  pdr_egress u_egress_2 (
    .clk_core(clk_core_gated),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .bc_valid(repeated_valid[2]),
    .bc_first(repeated_first[2]),
    .bc_last(repeated_last[2]),
    .bc_data(repeated_data[2]),
    .bc_dest(repeated_dest[2]),
    .bc_prio(repeated_prio[2]),
    .bc_ident(repeated_ident[2]),
    .bc_deadline(repeated_deadline[2]),
    .bc_ready(bc_ready[2]),
    .net_time_grid(repeated_time[2]),
    .reg_valid(reg_valid[2]),
    .reg_write(request_write),
    .reg_addr(request_address[9:2]),
    .reg_wdata(request_data),
    .reg_ack(reg_ack[2]),
    .reg_rdata(reg_rdata[95:64]),
    .egress_data(egress_data[383:256]),
    .egress_valid(egress_valid[11:8]),
    .egress_last(egress_last[11:8]),
    .egress_abort(egress_abort[11:8]),
    .egress_ready(egress_ready[11:8]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  pdr_egress u_egress_3 (
    .clk_core(clk_core_gated),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .bc_valid(repeated_valid[3]),
    .bc_first(repeated_first[3]),
    .bc_last(repeated_last[3]),
    .bc_data(repeated_data[3]),
    .bc_dest(repeated_dest[3]),
    .bc_prio(repeated_prio[3]),
    .bc_ident(repeated_ident[3]),
    .bc_deadline(repeated_deadline[3]),
    .bc_ready(bc_ready[3]),
    .net_time_grid(repeated_time[3]),
    .reg_valid(reg_valid[3]),
    .reg_write(request_write),
    .reg_addr(request_address[9:2]),
    .reg_wdata(request_data),
    .reg_ack(reg_ack[3]),
    .reg_rdata(reg_rdata[127:96]),
    .egress_data(egress_data[511:384]),
    .egress_valid(egress_valid[15:12]),
    .egress_last(egress_last[15:12]),
    .egress_abort(egress_abort[15:12]),
    .egress_ready(egress_ready[15:12]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The flow stitches the top's own chains 16 and 17
  assign scan_out[17:16] = 2'b00;

  // Inputs without a function at this level
  assign unused_inputs = {net_time[47:28], net_time[9:0], s_axi_awaddr[1:0], s_axi_wstrb, s_axi_araddr[1:0], scan_in[17:16]};

endmodule
