// Quarter clock period in core cycles
module clock_period_check (
  input logic clk,
  input logic quarter_enable
);

  logic [3:0] since_quarter = 4'd15;
  logic [3:0] age = 4'd0;

  // Count core edges since the enable of the last quarter edge
  always_ff @(posedge clk) begin
    since_quarter <= quarter_enable ? 4'd0 : (since_quarter == 4'd15 ? 4'd15 : since_quarter + 4'd1);
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // Check that quarter edges come 4 to 8 core cycles apart, from any sync pulses
  // The first cycles after power-up are left out, because the counter's power-up state is any.
  always_comb begin
    if (age == 4'd15 && since_quarter != 4'd15) begin
      assert (since_quarter <= 4'd7);
      if (quarter_enable) begin
        assert (since_quarter >= 4'd3);
      end
    end
  end

endmodule

bind pdr_clock_gen clock_period_check u_period_check (
  .clk(clk_core_gated),
  .quarter_enable(quarter_enable)
);
