// Routing table
module pdr_route_table (
  input  logic clk,
  input  logic rst_n,
  input  logic half_down,
  input  logic lookup_valid,
  input  logic [8:0] lookup_id,
  input  logic access_request,
  input  logic access_write,
  input  logic [8:0] access_index,
  input  logic [63:0] access_data,
  output logic access_ack,
  output logic [63:0] access_hold,
  output logic [63:0] entry_0,
  output logic [63:0] entry_1
);

  logic access_go;
  logic read_pending;
  logic read_capture;
  logic [7:0] address;
  logic [1:0] enable;
  logic [1:0] write;
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;

  // Serve an access only in a cycle without a lookup
  assign access_go = access_request & ~access_ack & ~read_pending & ~read_capture & ~half_down & ~lookup_valid;

  // Drive the macros
  assign address = lookup_valid ? lookup_id[7:0] : access_index[7:0];
  assign enable[0] = (lookup_valid & ~lookup_id[8]) | (access_go & ~access_index[8]);
  assign enable[1] = (lookup_valid & lookup_id[8]) | (access_go & access_index[8]);
  assign write[0] = access_go & access_write & ~access_index[8];
  assign write[1] = access_go & access_write & access_index[8];

  pdr_sram_256x64 u_table_0 (
    .clk(clk),
    .enable(enable[0]),
    .write(write[0]),
    .address(address),
    .write_data(access_data),
    .read_data(read_data_0)
  );

  pdr_sram_256x64 u_table_1 (
    .clk(clk),
    .enable(enable[1]),
    .write(write[1]),
    .address(address),
    .write_data(access_data),
    .read_data(read_data_1)
  );

  // Capture both macros at their pins in every cycle
  // The read takes 5.2 ns at the slow corner, so no select stands in front of these flops.
  always_ff @(posedge clk) begin
    entry_0 <= read_data_0;
    entry_1 <= read_data_1;
  end

  // Complete accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_capture <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      read_pending <= access_go & ~access_write;
      read_capture <= read_pending;
      if (!access_request)
        access_ack <= 1'b0;
      else if ((access_go & access_write) | read_capture)
        access_ack <= 1'b1;
    end
  end

  // Keep the entry of the last read
  always_ff @(posedge clk) begin
    if (read_capture)
      access_hold <= access_index[8] ? entry_1 : entry_0;
  end

endmodule
