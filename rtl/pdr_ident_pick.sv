// Lowest identifier among four candidates
module pdr_ident_pick (
  input  logic [3:0] valid,
  input  logic [3:0][10:0] ident,
  output logic [3:0] win,
  output logic any,
  output logic [10:0] win_ident
);

  // Compare every pair at once; the lower position wins a tie
  logic [3:0][3:0] later_lower;

  always_comb begin
    later_lower = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        later_lower[i][j] = ident[j] < ident[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      win[i] = valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          win[i] = win[i] & (~valid[j] | later_lower[j][i]);
        end else if (j > i) begin
          win[i] = win[i] & (~valid[j] | ~later_lower[i][j]);
        end
      end
    end
  end

  assign any = |valid;

  always_comb begin
    win_ident = 11'd0;
    for (int i = 0; i < 4; i++) begin
      win_ident = win_ident | (ident[i] & {11{win[i]}});
    end
  end

endmodule
