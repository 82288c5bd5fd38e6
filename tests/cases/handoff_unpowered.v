// Netlist without supply pins, given as the one with them

module pdr_top (clk_core, ingress_valid, ingress_ready);
  input clk_core;
  input ingress_valid;
  output ingress_ready;

  sg13g2_dfrbpq_1 ready_reg (.CLK(clk_core), .D(ingress_valid), .Q(ingress_ready), .RESET_B(1'b1));
endmodule
