// Ingress event counters
module pdr_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic count_pdu,
  input  logic count_invalid,
  input  logic count_cut,
  input  logic count_long,
  output logic [31:0] ingress_pdus,
  output logic [31:0] ingress_invalid,
  output logic [31:0] ingress_cut,
  output logic [31:0] ingress_long
);

  // Count and wrap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_pdus <= 32'd0;
      ingress_invalid <= 32'd0;
      ingress_cut <= 32'd0;
      ingress_long <= 32'd0;
    end else begin
      if (count_pdu)
        ingress_pdus <= ingress_pdus + 32'd1;
      if (count_invalid)
        ingress_invalid <= ingress_invalid + 32'd1;
      if (count_cut)
        ingress_cut <= ingress_cut + 32'd1;
      if (count_long)
        ingress_long <= ingress_long + 32'd1;
    end
  end

endmodule
