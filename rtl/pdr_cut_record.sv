// Record of an ingress PDU cut by a core reset
module pdr_cut_record (
  input  logic clk,
  input  logic half_down,
  input  logic core_down,
  input  logic open_at_down,
  input  logic cut_done,
  output logic cut_pending
);

  logic both_down;
  logic shared_reset;

  // Note a half reset that meets the core reset
  // A reset of both domains together drops the record, and a half reset alone keeps it. The
  // core domain's notice is sampled directly, since clk_half rises with clk_core.
  assign both_down = half_down & core_down;

  always_ff @(posedge clk) begin
    if (both_down)
      shared_reset <= 1'b1;
    else if (!core_down)
      shared_reset <= 1'b0;
  end

  // Keep the record on clk_half, so that it outlives the core reset
  always_ff @(posedge clk) begin
    if (both_down | shared_reset)
      cut_pending <= 1'b0;
    else if (cut_pending & cut_done)
      cut_pending <= 1'b0;
    else if (open_at_down)
      cut_pending <= 1'b1;
  end

endmodule
