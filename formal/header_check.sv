// Header spacing check at the partition pins
module pdr_egress #(
  parameter int GAP = 2
) (
  input  logic clk_core,
  input  logic clk_half,
  input  logic clk_quarter,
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
  input  logic [3:0] egress_ready,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic [4:0] reset_cycles = 5'd0;
  logic armed = 1'b0;
  logic [3:0] since_header = 4'd0;
  logic clock_before;

  // Stand in for the partition in the top's proof, with free outputs
  assign bc_ready = $anyseq;
  assign reg_ack = $anyseq;
  assign reg_rdata = $anyseq;
  assign egress_data = $anyseq;
  assign egress_valid = $anyseq;
  assign egress_last = $anyseq;
  assign egress_abort = $anyseq;
  assign scan_out = $anyseq;

  // Arm the check after a core reset of 20 cycles
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd20) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (reset_cycles == 5'd20) begin
      armed <= 1'b1;
    end
    if (bc_valid && bc_first) begin
      since_header <= 4'd1;
    end else if (since_header != 4'd0 && since_header != 4'd15) begin
      since_header <= since_header + 4'd1;
    end
  end

  // Toggle the core clock at every step of the solver
  always @($global_clock) begin
    clock_before <= clk_core;
  end

  // Check that no header comes within GAP core cycles of the one before, with scan off
  always @(*) begin
    assume (clk_core != clock_before);
    assume (!scan_mode);
    if (armed) begin
      assert (!(bc_valid && bc_first && since_header != 4'd0 && since_header < GAP));
    end
  end

endmodule
