// Register bus master to the partitions
module pdr_reg_master (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic [15:10] request_address,
  output logic done,
  output logic [31:0] done_data,
  output logic [3:0] reg_valid,
  input  logic [3:0] reg_ack,
  input  logic [127:0] reg_rdata
);

  logic partition_space;
  logic [1:0] partition;
  logic waiting;

  // Partition p answers at 0x2000 + 0x400p
  assign partition_space = request_address[15:12] == 4'h2;
  assign partition = request_address[11:10];

  // Send a request for one half cycle and wait for the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= 4'd0;
      waiting <= 1'b0;
    end else begin
      reg_valid <= 4'd0;
      if (request & partition_space) begin
        reg_valid[partition] <= 1'b1;
        waiting <= 1'b1;
      end
      if (done)
        waiting <= 1'b0;
    end
  end

  // Pass the answer of the selected partition
  assign done = waiting & reg_ack[partition];
  assign done_data = reg_rdata[32 * partition +: 32];

endmodule
