// Bad case of the link count proof: a start that finds one PDU counted, which every PDU makes
`include "formal/invariants/link_count.sv"

module link_count_one_check (
  input logic armed,
  input logic core_rst_n,
  input logic started,
  input logic taken,
  input logic [1:0] waiting
);

  // Check, wrongly, that no start without a take finds exactly one PDU counted
  always_comb begin
    if (armed && core_rst_n) begin
      assert (!(started && !taken && waiting == 2'd1));
    end
  end

endmodule

bind pdr_egress link_count_one_check u_one_check (
  .armed(u_count_check.armed),
  .core_rst_n(core_rst_n),
  .started(u_count_check.started),
  .taken(gen_link[1].u_link.taken),
  .waiting(gen_link[1].u_link.waiting)
);
