// Queue state of one bus
module pdr_bus_queues
  import pdr_pkg::*;
#(
  parameter int QUEUE_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [17:0] now_grid,

  // Enqueue
  input  logic enqueue_valid,
  input  logic [QUEUE_BITS-1:0] enqueue_queue,
  input  descriptor_t enqueue_data,
  output logic entry_available,
  output logic write_valid,
  output logic [5:0] write_entry,
  output logic [5:0] write_next,

  // Head refill
  output logic refill_request,
  output logic [QUEUE_BITS-1:0] refill_queue,
  output logic [5:0] refill_entry,
  input  logic refill_grant,
  input  logic refill_load,
  input  logic [QUEUE_BITS-1:0] refill_load_queue,
  input  descriptor_t refill_data,

  // Head copies from the write buffer
  input  logic [2:0] write_slot,
  input  logic [2:0] write_pointer,
  output logic [2:0] copy_slot,
  input  descriptor_t copy_data,
  output logic copy_taken,

  // Offer and take
  input  logic offer_valid,
  input  logic [QUEUE_BITS-1:0] offer_queue,
  input  logic take,

  // Deadline drop
  output logic drop_valid,
  output logic [5:0] drop_slot,

  // Heads for the scheduler
  output logic [QUEUES_PER_BUS-1:0][5:0] head_slot,
  output logic [QUEUES_PER_BUS-1:0][5:0] head_length,
  output logic [QUEUES_PER_BUS-1:0][10:0] head_ident,
  output logic [QUEUES_PER_BUS-1:0][17:0] head_deadline,
  output logic [QUEUES_PER_BUS-1:0] head_present,
  output logic [QUEUES_PER_BUS-1:0] head_checked,
  output logic [QUEUES_PER_BUS-1:0] head_late,
  output logic [QUEUES_PER_BUS-1:0] queue_nonempty,
  output logic [QUEUES_PER_BUS-1:0] queue_pop,
  output logic [QUEUES_PER_BUS-1:0] queue_empty_next
);

  localparam int Q = QUEUES_PER_BUS;
  localparam int QP = 1 << QUEUE_BITS;

  // Queue registers
  logic [Q-1:0][5:0] count;
  logic [Q-1:0][5:0] head_entry;
  logic [Q-1:0][5:0] tail_entry;
  descriptor_t [Q-1:0] head;
  logic [Q-1:0] present;
  logic [Q-1:0] reading;
  logic [Q-1:0] checked;
  logic [Q-1:0] late_seen;
  logic [63:0] free;
  logic spare_valid;
  logic [5:0] spare;
  logic [Q-1:0] next_buffered;
  logic [Q-1:0][2:0] next_slot;
  logic [Q-1:0] copy;

  // Events of this cycle
  logic [Q-1:0] enqueue;
  logic [Q-1:0] take_pop;
  logic [QP-1:0] droppable;
  logic [QUEUE_BITS-1:0] drop_queue;
  logic [Q-1:0] drop;
  logic [Q-1:0] pop;
  logic [Q-1:0] second;
  logic [Q-1:0] kept;
  logic [2:0] copy_select;
  logic [Q-1:0] direct;
  logic [Q-1:0] refilled;
  logic [Q-1:0] need;
  logic [Q-1:0][5:0] count_next;
  logic [63:0] free_other;
  logic other_found;
  logic [5:0] other_index;
  logic spare_valid_next;
  logic [5:0] spare_next;
  logic take_any;
  logic [5:0] take_entry;
  logic [5:0] drop_entry;
  logic [5:0] freed_entry;
  logic [63:0] taken_mask;
  logic [63:0] freed_mask;
  descriptor_t new_data;

  // Keep the next tail entry in a register, chosen a cycle ahead
  assign entry_available = spare_valid;

  always_comb begin
    new_data = enqueue_data;
    new_data.next = spare;
  end

  // Decode this cycle's enqueue and take
  always_comb begin
    for (int q = 0; q < Q; q++) begin
      enqueue[q] = enqueue_valid & (enqueue_queue == QUEUE_BITS'(q));
      take_pop[q] = take & offer_valid & (offer_queue == QUEUE_BITS'(q));
    end
  end

  // Check every head against the network time, modulo 2^18
  for (genvar q = 0; q < Q; q++) begin : gen_late
    assign head_late[q] = present[q] & (18'(now_grid - head[q].deadline) < 18'h20000);
  end

  // Drop the lowest head that was late a cycle ago. The scheduler registers no
  // offer while any head is late, so a drop never meets a take on this bus.
  assign droppable = {{(QP - Q){1'b0}}, late_seen};

  pdr_lowest_one #(
    .BITS(QUEUE_BITS)
  ) u_drop (
    .bits(droppable),
    .found(drop_valid),
    .index(drop_queue)
  );

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      drop[q] = drop_valid & (drop_queue == QUEUE_BITS'(q));
    end
  end

  assign drop_slot = head[drop_queue].slot;
  assign drop_entry = head_entry[drop_queue];

  assign pop = take_pop | drop;

  // An enqueue behind a lone descriptor writes the entry that the head's next pointer names.
  // The buffer slot of that write holds the descriptor until a later write reuses the slot,
  // even after the SRAM write, so a pop copies it from there instead of waiting for a refill.
  // Writes go only to the four slots from the write pointer on, so a slot outside them is kept
  // through the next edge. A record is dropped once its slot comes that close.
  always_comb begin
    for (int q = 0; q < Q; q++) begin
      second[q] = enqueue[q] & (count[q] == 6'd1);
      kept[q] = next_buffered[q] & (3'(next_slot[q] - write_pointer) >= 3'd4);
    end
  end

  // Decode the head loads
  always_comb begin
    for (int q = 0; q < Q; q++) begin
      direct[q] = enqueue[q] & (count[q] == 6'd0);
      refilled[q] = refill_load & (refill_load_queue == QUEUE_BITS'(q));
    end
  end

  // Select the slot of the queue that copies, from registers only
  always_comb begin
    copy_select = 3'd0;
    for (int q = 0; q < Q; q++) begin
      copy_select = copy_select | (next_slot[q] & {3{copy[q]}});
    end
  end

  assign copy_slot = copy_select;
  assign copy_taken = |copy;

  // Select the new count and emptiness from values ready before the pops
  always_comb begin
    for (int q = 0; q < Q; q++) begin
      if (enqueue[q] && !pop[q]) begin
        count_next[q] = count[q] + 6'd1;
      end else if (!enqueue[q] && pop[q]) begin
        count_next[q] = count[q] - 6'd1;
      end else begin
        count_next[q] = count[q];
      end
      if (enqueue[q]) begin
        queue_empty_next[q] = 1'b0;
      end else if (pop[q]) begin
        queue_empty_next[q] = count[q] == 6'd1;
      end else begin
        queue_empty_next[q] = count[q] == 6'd0;
      end
    end
  end

  // Write the tail entry of a queue that holds descriptors
  assign write_valid = enqueue_valid & (count[enqueue_queue] != 6'd0);
  assign write_entry = tail_entry[enqueue_queue];
  assign write_next = spare;

  // Ask for the lowest queue whose head is missing
  always_comb begin
    for (int q = 0; q < Q; q++) begin
      need[q] = (count[q] != 6'd0) & ~present[q] & ~reading[q] & ~copy[q];
    end
  end

  pdr_lowest_one #(
    .BITS(QUEUE_BITS)
  ) u_refill (
    .bits({{(QP - Q){1'b0}}, need}),
    .found(refill_request),
    .index(refill_queue)
  );

  assign refill_entry = head_entry[refill_queue];

  // Free the entries of the taken and the dropped head
  assign take_any = take & offer_valid;
  assign take_entry = head_entry[offer_queue];

  assign freed_entry = take_any ? take_entry : drop_entry;

  always_comb begin
    taken_mask = '0;
    freed_mask = '0;
    taken_mask[spare] = enqueue_valid;
    freed_mask[freed_entry] = take_any | drop_valid;
  end

  // Choose the spare entry after this one from the free list as it stands.
  // An entry freed in this cycle is used only when no other is free, so the
  // search never waits for the take.
  always_comb begin
    free_other = free;
    free_other[spare] = 1'b0;
  end

  pdr_lowest_one #(
    .BITS(6)
  ) u_spare (
    .bits(free_other),
    .found(other_found),
    .index(other_index)
  );

  always_comb begin
    spare_valid_next = spare_valid;
    spare_next = spare;
    if (enqueue_valid || !spare_valid) begin
      spare_valid_next = other_found | take_any | drop_valid;
      spare_next = other_found ? other_index : freed_entry;
    end
  end

  // Update queue state; queue q starts empty with entry q as its tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      present <= '0;
      reading <= '0;
      checked <= '0;
      late_seen <= '0;
      for (int q = 0; q < Q; q++) begin
        head_entry[q] <= 6'(q);
        tail_entry[q] <= 6'(q);
      end
      free <= {{(64 - Q){1'b1}}, {Q{1'b0}}};
      spare_valid <= 1'b1;
      spare <= 6'(Q);
      next_buffered <= '0;
      next_slot <= '0;
      copy <= '0;
    end else begin
      free <= (free & ~taken_mask) | freed_mask;
      spare_valid <= spare_valid_next;
      spare <= spare_next;
      for (int q = 0; q < Q; q++) begin
        count[q] <= count_next[q];
        checked[q] <= present[q] & ~pop[q];
        late_seen[q] <= head_late[q] & ~pop[q];
        if (enqueue[q]) begin
          tail_entry[q] <= spare;
        end
        if (pop[q]) begin
          head_entry[q] <= head[q].next;
        end

        // Load the head from the enqueue, the store or the buffer. The three loads never meet
        // on one queue, so they are merged without priority to keep each select's fan-out short.
        if (direct[q] || refilled[q] || copy[q]) begin
          head[q] <= (new_data & {48{direct[q]}}) | (refill_data & {48{refilled[q]}}) | (copy_data & {48{copy[q]}});
          present[q] <= 1'b1;
        end else if (pop[q]) begin
          present[q] <= 1'b0;
        end

        // Keep the slot of the descriptor behind the head, and copy it in the cycle after the
        // pop, since the pop is decided late and a write in that cycle reaches its slot at the edge
        next_buffered[q] <= ~pop[q] & (second[q] | kept[q]);
        copy[q] <= pop[q] & (second[q] | kept[q]);
        if (second[q]) begin
          next_slot[q] <= write_slot;
        end

        if (refill_grant && (refill_queue == QUEUE_BITS'(q))) begin
          reading[q] <= 1'b1;
        end else if (refill_load && (refill_load_queue == QUEUE_BITS'(q))) begin
          reading[q] <= 1'b0;
        end
      end
    end
  end

  // Heads for the scheduler
  always_comb begin
    for (int q = 0; q < Q; q++) begin
      head_slot[q] = head[q].slot;
      head_length[q] = head[q].length;
      head_ident[q] = head[q].ident;
      head_deadline[q] = head[q].deadline;
      queue_nonempty[q] = count[q] != 6'd0;
    end
  end

  assign head_present = present;
  assign head_checked = checked;
  assign queue_pop = pop;

endmodule
