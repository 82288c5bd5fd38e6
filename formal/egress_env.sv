// Egress partition harness for the mutant proofs
module egress_env #(
  parameter bit SPACED_HEADERS = 1'b0,
  parameter int SYNC_GAP = 0,
  parameter int MIN_RESET = 0,
  parameter int HEADER_GAP = 0
) (
  input  logic div_sync,
  input  logic rst_core_n,
  input  logic rst_half_n,
  input  logic rst_quarter_n,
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
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic [127:0] egress_data,
  output logic [3:0] egress_valid,
  output logic [3:0] egress_last,
  output logic [3:0] egress_abort,
  input  logic [3:0] egress_ready
);

  reg clk_core;
  wire clk_core_gated;
  wire clk_half;
  wire clk_quarter;
  reg header_seen;
  wire first;
  reg [5:0] since_sync;
  wire sync;

  // Toggle the core clock at every solver step and divide it as the top does, from any phase
  always @($global_clock) begin
    clk_core <= ~clk_core;
  end

  pdr_clock_gen u_clock_gen (
    .clk_core(clk_core),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .div_sync(sync),
    .clk_core_gated(clk_core_gated),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .half_phase(),
    .quarter_phase()
  );

  // Space the re-phase pulses by SYNC_GAP core cycles, or leave them free at 0
  always @(posedge clk_core_gated) begin
    if (sync) begin
      since_sync <= 6'd0;
    end else if (since_sync != 6'd63) begin
      since_sync <= since_sync + 6'd1;
    end
  end

  assign sync = div_sync & (SYNC_GAP == 0 || since_sync >= SYNC_GAP);

  // Hold back a header in the cycle after a header when SPACED_HEADERS is set
  // The top's eight-cycle ingress slot guarantees this spacing (formal/headers.sh).
  always @(posedge clk_core_gated) begin
    header_seen <= bc_valid & first;
  end

  // Hold back a header closer than HEADER_GAP core cycles to the one before, or none at 0
  wire gap_open;

  if (HEADER_GAP != 0) begin : gen_header_gap
    reg [3:0] since_header = 4'd15;

    always @(posedge clk_core_gated) begin
      since_header <= (bc_valid & first) ? 4'd1 : since_header + {3'd0, since_header != 4'd15};
    end

    assign gap_open = since_header >= HEADER_GAP;
  end else begin : gen_header_free
    assign gap_open = 1'b1;
  end

  assign first = bc_first & ~(SPACED_HEADERS & header_seen) & gap_open;

  // Hold each reset pin low for MIN_RESET core cycles once it falls, or leave it free at 0
  if (MIN_RESET != 0) begin : gen_min_reset
    reg [3:0] core_low = 4'd0;
    reg [3:0] half_low = 4'd0;
    reg [3:0] quarter_low = 4'd0;

    always @(posedge clk_core_gated) begin
      core_low <= rst_core_n ? 4'd0 : core_low + {3'd0, core_low != 4'd15};
      half_low <= rst_half_n ? 4'd0 : half_low + {3'd0, half_low != 4'd15};
      quarter_low <= rst_quarter_n ? 4'd0 : quarter_low + {3'd0, quarter_low != 4'd15};
    end

    always @(*) begin
      if (core_low != 4'd0 && core_low < MIN_RESET) assume (!rst_core_n);
      if (half_low != 4'd0 && half_low < MIN_RESET) assume (!rst_half_n);
      if (quarter_low != 4'd0 && quarter_low < MIN_RESET) assume (!rst_quarter_n);
    end
  end

  // Hold scan off
  pdr_egress u_egress (
    .clk_core(clk_core_gated),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .bc_valid(bc_valid),
    .bc_first(first),
    .bc_last(bc_last),
    .bc_data(bc_data),
    .bc_dest(bc_dest),
    .bc_prio(bc_prio),
    .bc_ident(bc_ident),
    .bc_deadline(bc_deadline),
    .bc_ready(bc_ready),
    .net_time_grid(net_time_grid),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .egress_data(egress_data),
    .egress_valid(egress_valid),
    .egress_last(egress_last),
    .egress_abort(egress_abort),
    .egress_ready(egress_ready),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

endmodule
