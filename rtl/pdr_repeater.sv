// Broadcast repeater above one partition
module pdr_repeater (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [63:0] in_data,
  input  logic [3:0] in_dest,
  input  logic [3:0] in_prio,
  input  logic [10:0] in_ident,
  input  logic [17:0] in_deadline,
  input  logic [17:0] in_time,
  output logic out_valid,
  output logic out_first,
  output logic out_last,
  output logic [63:0] out_data,
  output logic [3:0] out_dest,
  output logic [3:0] out_prio,
  output logic [10:0] out_ident,
  output logic [17:0] out_deadline,
  output logic [17:0] out_time
);

  // Repeat the controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last <= in_last;
    end
  end

  // Repeat the word and its fields
  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_dest <= in_dest;
    out_prio <= in_prio;
    out_ident <= in_ident;
    out_deadline <= in_deadline;
    out_time <= in_time;
  end

endmodule
