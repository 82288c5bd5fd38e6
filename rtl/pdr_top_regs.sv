// Top register map
module pdr_top_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_data,
  output logic done,
  output logic [31:0] done_data,
  input  logic core_down,
  output logic ingress_enable,
  input  logic [31:0] ingress_pdus,
  input  logic [31:0] ingress_invalid,
  input  logic [31:0] ingress_cut,
  input  logic [31:0] ingress_long,
  output logic table_request,
  output logic [63:0] table_data,
  input  logic table_ack,
  input  logic [63:0] table_hold
);

  import pdr_pkg::*;

  localparam logic [31:0] DESIGN_ID = 32'h5044_0000 + QUEUES_PER_BUS;

  logic top_space;
  logic table_space;
  logic table_high;
  logic table_access;
  logic [31:0] staging;
  logic [31:0] register_data;

  // Decode the request
  assign top_space = request_address[15:12] == 4'h0;
  assign table_space = request_address[15:12] == 4'h1;
  assign table_high = request_address[2];
  assign table_access = table_space & (request_write == table_high);

  // Read the top registers
  always_comb begin
    register_data = 32'd0;
    if (top_space & (request_address[11:5] == 7'd0)) begin
      case (request_address[4:2])
        3'd0: register_data = DESIGN_ID;
        3'd1: register_data = {31'd0, ingress_enable};
        3'd2: register_data = {31'd0, core_down};
        3'd4: register_data = ingress_pdus;
        3'd5: register_data = ingress_invalid;
        3'd6: register_data = ingress_cut;
        3'd7: register_data = ingress_long;
        default: register_data = 32'd0;
      endcase
    end
  end

  // The high word of a write commits the staged low word with it
  assign table_data = {request_data, staging};

  // Serve requests
  // TABLE_HI writes and TABLE_LO reads go to the core side. The other requests finish
  // in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      ingress_enable <= 1'b0;
      table_request <= 1'b0;
    end else begin
      done <= 1'b0;
      if (request & ~table_access & (request_address[15:12] != 4'h2))
        done <= 1'b1;
      if (request & request_write & top_space & (request_address[11:2] == 10'd1))
        ingress_enable <= request_data[0];
      if (request & table_access)
        table_request <= 1'b1;
      if (table_request & table_ack) begin
        table_request <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Stage the low word of an entry
  always_ff @(posedge clk) begin
    if (request & request_write & table_space & ~table_high)
      staging <= request_data;
  end

  // Return read data
  // A TABLE_HI read returns the high word kept by the last TABLE_LO read.
  always_ff @(posedge clk) begin
    if (request) begin
      if (table_space)
        done_data <= table_hold[63:32];
      else
        done_data <= register_data;
    end
    if (table_request & table_ack)
      done_data <= table_hold[31:0];
  end

endmodule
