// Bad case of the link count proof: a start that finds one PDU counted, which every PDU makes
module link_count_check (
  input logic clk_core,
  input logic core_rst_n,
  input logic quarter_rst_n,
  input logic core_down,
  input logic half_down,
  input logic started,
  input logic taken,
  input logic [1:0] waiting
);

  logic [5:0] reset_cycles = 6'd0;

  // Arm after 40 core cycles in which all three domains are held in reset, as at power-up
  // A sequencer's power-up state can fake its outputs for fewer cycles than that, even for the
  // quarter one with re-phased edges, so the link's state is its reset state when the check starts.
  always_ff @(posedge clk_core) begin
    if (reset_cycles == 6'd40) begin
      reset_cycles <= 6'd40;
    end else if (!core_rst_n && !quarter_rst_n && core_down && half_down) begin
      reset_cycles <= reset_cycles + 6'd1;
    end else begin
      reset_cycles <= 6'd0;
    end
  end

  // Check, wrongly, that no start without a take finds exactly one PDU counted
  always_comb begin
    if (reset_cycles == 6'd40 && core_rst_n) begin
      assert (!(started && !taken && waiting == 2'd1));
    end
  end

endmodule

bind pdr_egress.gen_link[1].u_link link_count_check u_count_check (.*);
