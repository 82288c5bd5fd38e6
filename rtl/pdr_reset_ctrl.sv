// Reset sequencer of one clock domain
module pdr_reset_ctrl #(
  parameter int QUIESCE = 16,
  parameter bit SYNCHRONOUS = 1'b0
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic down,
  output logic rst_n
);

  logic sync1;
  logic sync2;
  logic [QUIESCE-1:0] delay;
  logic down_q;
  logic rst_q;

  // Sample the pin on this clock, so that assertion is synchronous too
  always_ff @(posedge clk) begin
    sync1 <= ~rst_n_pin;
    sync2 <= sync1;
  end

  // Delay the domain's own reset so that every neighbour sees down first
  always_ff @(posedge clk) begin
    delay <= {delay[QUIESCE-2:0], sync2};
    down_q <= sync2 | (|delay);
    rst_q <= delay[QUIESCE-1];
  end

  // Hold the domain out of reset in test mode
  // A domain whose flops reset synchronously gets its reset one edge ahead, so that they take
  // their reset values at the entry edge, as asynchronous-reset flops do. Release is the same.
  assign down = down_q & ~test_mode;
  assign rst_n = ~(rst_q | (SYNCHRONOUS & delay[QUIESCE-1])) | test_mode;

endmodule
