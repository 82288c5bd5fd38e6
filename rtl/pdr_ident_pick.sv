// Lowest identifier among four candidates
module pdr_ident_pick (
  input  logic [3:0] valid,
  input  logic [3:0][10:0] ident,
  output logic [3:0] win,
  output logic any,
  output logic [10:0] win_ident
);

  // Compare every pair at once; the lower position wins a tie
  logic [5:0] lower;

  assign lower[0] = ident[1] < ident[0];
  assign lower[1] = ident[2] < ident[0];
  assign lower[2] = ident[3] < ident[0];
  assign lower[3] = ident[2] < ident[1];
  assign lower[4] = ident[3] < ident[1];
  assign lower[5] = ident[3] < ident[2];

  assign win[0] = valid[0] & (~valid[1] | ~lower[0]) & (~valid[2] | ~lower[1]) & (~valid[3] | ~lower[2]);
  assign win[1] = valid[1] & (~valid[0] | lower[0]) & (~valid[2] | ~lower[3]) & (~valid[3] | ~lower[4]);
  assign win[2] = valid[2] & (~valid[0] | lower[1]) & (~valid[1] | lower[3]) & (~valid[3] | ~lower[5]);
  assign win[3] = valid[3] & (~valid[0] | lower[2]) & (~valid[1] | lower[4]) & (~valid[2] | lower[5]);

  assign any = |valid;

  always_comb begin
    win_ident = 11'd0;
    for (int i = 0; i < 4; i++) begin
      win_ident = win_ident | (ident[i] & {11{win[i]}});
    end
  end

endmodule
