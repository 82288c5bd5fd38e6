// Descriptor store and pending write buffer
module pdr_desc_store
  import pdr_pkg::*;
#(
  parameter int QUEUE_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,

  // Tail writes, at most one per bus, all of one PDU
  input  logic [3:0] write_valid,
  input  logic [3:0][5:0] write_entry,
  input  logic [3:0][5:0] write_next,
  input  descriptor_t write_data,

  // Head refills, one request per bus
  input  logic [3:0] refill_request,
  input  logic [3:0][QUEUE_BITS-1:0] refill_queue,
  input  logic [3:0][5:0] refill_entry,
  output logic [3:0] refill_grant,

  // Head loads from the buffer or from the SRAM
  output logic [3:0] refill_load,
  output logic [QUEUE_BITS-1:0] refill_load_queue,
  output descriptor_t refill_data,

  // Buffer slots of this cycle's writes
  output logic [3:0][2:0] write_slot,
  output logic [2:0] write_slot_base,

  // Descriptors copied straight into heads, one slot per bus
  input  logic [3:0][2:0] copy_slot,
  output descriptor_t [3:0] copy_data,
  input  logic [3:0] copy_taken
);

  localparam int DEPTH = 8;

  // Write buffer, a ring of eight entries
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0][1:0] buffer_bus;
  logic [DEPTH-1:0][5:0] buffer_entry;
  descriptor_t [DEPTH-1:0] buffer_data;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] occupancy;

  // Granted refill, served from the buffer or the SRAM
  logic select_valid;
  logic [1:0] select_bus;
  logic pending_valid;
  logic [1:0] pending_bus;
  logic [QUEUE_BITS-1:0] pending_queue;
  logic [5:0] pending_entry;
  logic pending_done;
  logic [3:0][DEPTH-1:0] bus_hit;
  logic [DEPTH-1:0] pending_hit;
  logic [DEPTH-1:0] hit;
  logic hit_any;
  logic forward;
  descriptor_t forward_data;

  // Port use
  logic priority_write;
  logic read_issue;
  logic write_issue;
  logic advance;

  // Push placement
  logic [3:0][2:0] push_offset;
  logic [2:0] push_count;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0][1:0] push_bus;

  // Writes whose descriptor already stands in a head
  logic [DEPTH-1:0] consumed;

  // Read pipeline
  logic pin_valid;
  logic [1:0] pin_bus;
  logic [QUEUE_BITS-1:0] pin_queue;
  logic data_valid;
  logic [1:0] data_bus;
  logic [QUEUE_BITS-1:0] data_queue;
  descriptor_t data_reg;

  // SRAM port
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [47:0] sram_read_data;

  // Pick the next requesting bus after the one granted last
  always_comb begin
    select_valid = 1'b0;
    select_bus = pending_bus;
    for (int step = 4; step >= 1; step--) begin
      if (refill_request[2'(pending_bus + 2'(step))]) begin
        select_valid = 1'b1;
        select_bus = 2'(pending_bus + 2'(step));
      end
    end
  end

  // Grant one request whenever the pending refill is free or finishing
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      refill_grant[b] = select_valid & (~pending_valid | pending_done) & (select_bus == 2'(b));
    end
  end

  // Look every request up in the buffer before the grant
  for (genvar b = 0; b < 4; b++) begin : gen_lookup
    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
      assign bus_hit[b][i] = live[i] & (buffer_bus[i] == 2'(b)) & (buffer_entry[i] == refill_entry[b]);
    end
  end

  // Keep the granted request with its hits; an entry written over loses its hit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_bus <= 2'd0;
      pending_queue <= '0;
      pending_entry <= 6'd0;
      pending_hit <= '0;
    end else if (!pending_valid || pending_done) begin
      pending_valid <= select_valid;
      pending_hit <= bus_hit[select_bus] & ~push_here;
      if (select_valid) begin
        pending_bus <= select_bus;
        pending_queue <= refill_queue[select_bus];
        pending_entry <= refill_entry[select_bus];
      end
    end else begin
      pending_hit <= pending_hit & ~push_here;
    end
  end

  // A hit entry that has since been written to the SRAM is read from there
  assign hit = pending_hit & live;

  // Forward only when no read data lands, since both use the load bus
  assign hit_any = |hit;
  assign forward = pending_valid & hit_any & ~data_valid;

  // Take the hit entry; at most one entry per address is live
  always_comb begin
    forward_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      forward_data = forward_data | (buffer_data[i] & {48{hit[i]}});
    end
  end

  // Share the port: refills read first until two writes are pending.
  // Headers come at least eight cycles apart, so two last words come at least
  // nine cycles apart unless they are adjacent. Draining one write a cycle from
  // two pending up then keeps the eight entries from overflowing.
  assign priority_write = live[read_pointer] & (occupancy >= 4'd2);
  assign read_issue = pending_valid & ~hit_any & ~priority_write;
  assign write_issue = live[read_pointer] & ~read_issue;
  assign advance = (occupancy != 4'd0) & (~live[read_pointer] | write_issue);
  assign pending_done = forward | read_issue;

  // Place this cycle's writes in bus order after the last entry
  always_comb begin
    logic [2:0] running;
    running = 3'd0;
    for (int b = 0; b < 4; b++) begin
      push_offset[b] = running;
      running = running + {2'd0, write_valid[b]};
    end
    push_count = running;
  end

  // Compare with each entry's distance from the write pointer, which comes
  // straight from a register, to keep the adder off the path from the input
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [2:0] rank;
      rank = 3'(i) - write_pointer;
      push_here[i] = 1'b0;
      push_bus[i] = 2'd0;
      for (int b = 0; b < 4; b++) begin
        if (write_valid[b] && (push_offset[b] == rank)) begin
          push_here[i] = 1'b1;
          push_bus[i] = 2'(b);
        end
      end
    end
  end

  // Tell each bus where its write goes and read back the slot that it may copy
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_slot[b] = write_pointer + push_offset[b];
      copy_data[b] = buffer_data[copy_slot[b]];
    end
  end

  assign write_slot_base = write_pointer;

  // Drop a write once its descriptor stands in a head, because no refill will read it and
  // its entry can be reused while the write waits
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      consumed[i] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (copy_taken[b] && (copy_slot[b] == 3'(i))) begin
          consumed[i] = 1'b1;
        end
      end
    end
  end

  // Update the buffer
  for (genvar i = 0; i < DEPTH; i++) begin : gen_buffer
    logic [1:0] source;
    descriptor_t push_data;

    assign source = push_bus[i];

    always_comb begin
      push_data = write_data;
      push_data.next = write_next[source];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live[i] <= 1'b0;
        buffer_bus[i] <= 2'd0;
        buffer_entry[i] <= 6'd0;
        buffer_data[i] <= '0;
      end else if (push_here[i]) begin
        live[i] <= 1'b1;
        buffer_bus[i] <= source;
        buffer_entry[i] <= write_entry[source];
        buffer_data[i] <= push_data;
      end else if ((forward && hit[i]) || consumed[i] || (advance && (read_pointer == 3'(i)))) begin
        live[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      occupancy <= 4'd0;
    end else begin
      read_pointer <= read_pointer + {2'd0, advance};
      write_pointer <= write_pointer + push_count;
      occupancy <= occupancy + {1'b0, push_count} - {3'd0, advance};
    end
  end

  // Drive the port
  always_comb begin
    sram_enable = read_issue | write_issue;
    sram_write = write_issue;
    if (write_issue) begin
      sram_address = {buffer_bus[read_pointer], buffer_entry[read_pointer]};
    end else begin
      sram_address = {pending_bus, pending_entry};
    end
  end

  pdr_sram_256x48 u_desc_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(buffer_data[read_pointer]),
    .read_data(sram_read_data)
  );

  // Register read data at the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_bus <= 2'd0;
      pin_queue <= '0;
      data_valid <= 1'b0;
      data_bus <= 2'd0;
      data_queue <= '0;
      data_reg <= '0;
    end else begin
      pin_valid <= read_issue;
      pin_bus <= pending_bus;
      pin_queue <= pending_queue;
      data_valid <= pin_valid;
      data_bus <= pin_bus;
      data_queue <= pin_queue;
      if (pin_valid) begin
        data_reg <= sram_read_data;
      end
    end
  end

  // Load a head from the SRAM data or from the buffer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      refill_load[b] = data_valid ? (data_bus == 2'(b)) : (forward & (pending_bus == 2'(b)));
    end
    refill_load_queue = data_valid ? data_queue : pending_queue;
    refill_data = data_valid ? data_reg : forward_data;
  end

endmodule
