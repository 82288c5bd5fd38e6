// Clock generator and phase counter
module pdr_clock_gen (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic div_sync,
  output logic clk_core_gated,
  output logic clk_half,
  output logic clk_quarter,
  output logic half_phase,
  output logic quarter_phase
);

  logic clk_root;
  logic sync_sample;
  logic sync_previous;
  logic sync_pulse;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic withhold;
  logic withhold_next;
  logic half_enable;
  logic quarter_enable;
  logic quarter_edge_previous;

  // Select the scan clock in test mode
  pdr_clock_mux u_clock_mux (
    .clk_func(clk_core),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(clk_root)
  );

  // Gate the three clocks from one root
  pdr_clock_gate u_gate_core (
    .clk(clk_root),
    .enable(1'b1),
    .test_enable(test_mode),
    .gated_clk(clk_core_gated)
  );

  pdr_clock_gate u_gate_half (
    .clk(clk_root),
    .enable(half_enable),
    .test_enable(test_mode),
    .gated_clk(clk_half)
  );

  pdr_clock_gate u_gate_quarter (
    .clk(clk_root),
    .enable(quarter_enable),
    .test_enable(test_mode),
    .gated_clk(clk_quarter)
  );

  // Detect the first edge of the sync pulse
  always_ff @(posedge clk_core_gated) begin
    sync_sample <= div_sync;
    sync_previous <= sync_sample;
  end

  assign sync_pulse = sync_sample & ~sync_previous;

  // Re-phase so that the divided clocks rise at S+3
  assign phase_next = sync_pulse ? 2'd2 : phase + 2'd1;

  // A quarter edge at S or S+1 would make the edge at S+3 come too early, so both
  // divided clocks are held off until S+7. The flag clears when the new phase 1 ends.
  assign withhold_next = sync_pulse ? (quarter_enable | quarter_edge_previous) : (withhold & (phase != 2'd1));

  // Count phases and register the gate enables
  // These flops have no reset because the counter runs through every reset and any
  // power-up state is a legal phase.
  always_ff @(posedge clk_core_gated) begin
    phase <= phase_next;
    withhold <= withhold_next;
    half_enable <= phase_next[0] & ~withhold_next;
    quarter_enable <= (phase_next == 2'd3) & ~withhold_next;
    quarter_edge_previous <= quarter_enable;
  end

  // Register the phase outputs
  always_ff @(posedge clk_core_gated) begin
    half_phase <= phase_next[0] & ~withhold_next;
    quarter_phase <= (phase_next == 2'd3) & ~withhold_next;
  end

endmodule
