// Record of an ingress PDU cut by a core reset
module pdr_cut_record (
  input  logic clk,
  input  logic rst_n,
  input  logic open_at_down,
  input  logic cut_done,
  output logic cut_pending
);

  // Keep the record on clk_half, so that it outlives the core reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      cut_pending <= 1'b0;
    else if (cut_pending & cut_done)
      cut_pending <= 1'b0;
    else if (open_at_down)
      cut_pending <= 1'b1;
  end

endmodule
