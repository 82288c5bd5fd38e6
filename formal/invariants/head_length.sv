// Head lengths of bus 3 against the descriptor SRAM
module desc_sram_model
  import pdr_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic sram_enable,
  input logic sram_write,
  input logic [7:0] sram_address,
  input descriptor_t sram_write_data,
  input descriptor_t sram_read_data,
  input logic pin_valid
);

  logic armed = 1'b0;
  logic [63:0] written = '0;
  logic [63:0][5:0] stored_next;
  logic read_own;
  logic [5:0] read_entry;
  logic own;

  // Model the entries of bus 3 alone, because only they load its heads
  assign own = sram_address[7:6] == 2'd3;

  // Keep the next field of each write, and forget every entry at a reset
  // Entries written before a reset keep their data, but the model asks for more: a read after a
  // reset returns known data only from an entry written after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      written <= '0;
    end else if (sram_enable && sram_write && own) begin
      written[sram_address[5:0]] <= 1'b1;
    end
    if (sram_enable && sram_write && own) begin
      stored_next[sram_address[5:0]] <= sram_write_data.next;
    end
    if (sram_enable && !sram_write) begin
      read_own <= own;
      read_entry <= sram_address[5:0];
    end
  end

  // Check that every write after a reset has a length of binary 11 in its low bits
  always_comb begin
    if (armed && sram_enable && sram_write) begin
      assert (sram_write_data.length[1:0] == 2'b11);
    end
  end

  // Return a written entry's next field and length bits at the read after its address
  // The length bits are those that every write is checked for above.
  always_comb begin
    if (pin_valid && read_own && written[read_entry]) begin
      assume (sram_read_data.next == stored_next[read_entry]);
      assume (sram_read_data.length[1:0] == 2'b11);
    end
  end

endmodule

module head_length_check
  import pdr_pkg::*;
#(
  parameter int Q = 4
) (
  input logic clk,
  input logic rst_n,
  input logic [Q-1:0] present,
  input descriptor_t [Q-1:0] head
);

  logic armed = 1'b0;

  // Arm at the first core edge in reset, since every queue register has a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // Check that every head in place has a length of binary 11 in its low bits
  always_comb begin
    if (armed) begin
      for (int q = 0; q < Q; q++) begin
        if (present[q]) begin
          assert (head[q].length[1:0] == 2'b11);
        end
      end
    end
  end

endmodule

bind pdr_egress.u_queue_engine.u_desc_store desc_sram_model u_sram_model (
  .clk(clk),
  .rst_n(rst_n),
  .sram_enable(sram_enable),
  .sram_write(sram_write),
  .sram_address(sram_address),
  .sram_write_data(buffer_data[read_pointer]),
  .sram_read_data(sram_read_data),
  .pin_valid(pin_valid)
);

bind pdr_egress.u_queue_engine.gen_bus[3].u_queues head_length_check u_length_check (
  .clk(clk),
  .rst_n(rst_n),
  .present(present),
  .head(head)
);
