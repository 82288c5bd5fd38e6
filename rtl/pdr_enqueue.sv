// Destination filter, payload slots and descriptor build
module pdr_enqueue
  import pdr_pkg::*;
#(
  parameter int QUEUE_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,

  // Input registers
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [3:0] in_dest,
  input  logic [3:0] in_prio,
  input  logic [10:0] in_ident,
  input  logic [17:0] in_deadline,

  // Reference caps and free descriptor entries
  input  logic [3:0][6:0] cfg_cap,
  input  logic [3:0] entry_available,

  // Slot releases and deadline drops
  input  logic [3:0] release_valid,
  input  logic [3:0][5:0] release_slot,
  input  logic [3:0] drop_valid,
  input  logic [3:0][5:0] drop_slot,

  // Payload slot of the current PDU
  output logic pdu_keep,
  output logic [5:0] pdu_slot,

  // Descriptors, in the cycle of the last word
  output logic [3:0] enqueue_valid,
  output logic [QUEUE_BITS-1:0] enqueue_queue,
  output descriptor_t enqueue_data,

  // Drops at the header and references held
  output logic [3:0] cap_drop,
  output logic slot_drop,
  output logic [3:0][6:0] refs
);

  // Slot holders, one bit per bus
  logic [SLOTS-1:0][3:0] holders;
  logic [SLOTS-1:0][3:0] holders_next;
  logic slot_found;
  logic [5:0] slot_index;
  logic [SLOTS-1:0][3:0] holders_left;
  logic [SLOTS-1:0] free_left;
  logic [SLOTS-1:0] free_other;
  logic found_left;
  logic [5:0] index_left;
  logic found_other;
  logic [5:0] index_other;
  logic allocate;
  logic slot_found_next;
  logic [5:0] slot_index_next;

  // Header decision
  logic header;
  logic [3:0] room;
  logic [3:0] room_ahead;
  logic room_known;
  logic [3:0][6:0] refs_next;
  logic [3:0] wanted;
  logic [3:0] accepted;
  logic [QUEUE_BITS-1:0] header_queue;

  // Open PDU
  logic [3:0] open_mask;
  logic [QUEUE_BITS-1:0] open_queue;
  logic [10:0] open_ident;
  logic [17:0] open_deadline;
  logic [2:0] word_count;
  logic [2:0] word_index;
  logic last_word;

  // Decide at the header which buses take a copy
  assign header = in_valid & in_first;

  // Use the cap directly in the first cycle after reset, while no reference is held
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      room[b] = room_known ? room_ahead[b] : (cfg_cap[b] != 7'd0);
    end
  end

  assign wanted = in_dest & room & entry_available;

  // Find the lowest free payload slot a cycle ahead, with and without this cycle's allocation
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    for (genvar b = 0; b < 4; b++) begin : gen_bus
      assign holders_left[i][b] = holders[i][b] & ~(release_valid[b] & (release_slot[b] == 6'(i))) &
                                  ~(drop_valid[b] & (drop_slot[b] == 6'(i)));
      assign holders_next[i][b] = holders_left[i][b] | (header & accepted[b] & (slot_index == 6'(i)));
    end

    assign free_left[i] = holders_left[i] == 4'd0;
    assign free_other[i] = free_left[i] & (slot_index != 6'(i));
  end

  pdr_lowest_one #(
    .BITS(6)
  ) u_free_left (
    .bits(free_left),
    .found(found_left),
    .index(index_left)
  );

  pdr_lowest_one #(
    .BITS(6)
  ) u_free_other (
    .bits(free_other),
    .found(found_other),
    .index(index_other)
  );

  assign allocate = header & (|accepted);
  assign slot_found_next = allocate ? found_other : found_left;
  assign slot_index_next = allocate ? index_other : index_left;

  assign accepted = wanted & {4{slot_found}};
  assign cap_drop = {4{header}} & in_dest & ~(room & entry_available);
  assign slot_drop = header & (|wanted) & ~slot_found;

  // Map the priority onto the queues of a bus
  assign header_queue = QUEUE_BITS'((8'(in_prio) * 8'(QUEUES_PER_BUS)) >> 4);

  // Count words; the length saturates at eight words
  assign word_index = in_first ? 3'd0 : word_count;
  assign last_word = in_valid & in_last;

  // Build the descriptors at the last word
  always_comb begin
    enqueue_valid = {4{last_word}} & (in_first ? accepted : open_mask);
    enqueue_queue = in_first ? header_queue : open_queue;
    enqueue_data.flag = 1'b0;
    enqueue_data.deadline = in_first ? in_deadline : open_deadline;
    enqueue_data.next = 6'd0;
    enqueue_data.ident = in_first ? in_ident : open_ident;
    enqueue_data.length = {word_index, 3'b111};
    enqueue_data.slot = in_first ? slot_index : pdu_slot;
  end

  // Hold the header fields until the last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pdu_keep <= 1'b0;
      pdu_slot <= 6'd0;
      open_mask <= 4'd0;
      open_queue <= '0;
      open_ident <= 11'd0;
      open_deadline <= 18'd0;
      word_count <= 3'd0;
    end else begin
      if (header) begin
        pdu_keep <= |accepted;
        pdu_slot <= slot_index;
        open_queue <= header_queue;
        open_ident <= in_ident;
        open_deadline <= in_deadline;
      end
      if (last_word) begin
        open_mask <= 4'd0;
      end else if (header) begin
        open_mask <= accepted;
      end
      if (in_valid) begin
        word_count <= (word_index == 3'd7) ? 3'd7 : word_index + 3'd1;
      end
    end
  end

  // Set holders at the header, clear them on release and on deadline drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holders <= '0;
      slot_found <= 1'b1;
      slot_index <= 6'd0;
    end else begin
      holders <= holders_next;
      slot_found <= slot_found_next;
      slot_index <= slot_index_next;
    end
  end

  // Count references per bus and compare the new count with the cap a cycle ahead
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      refs_next[b] = refs[b] + {6'd0, header & accepted[b]} - {6'd0, release_valid[b]} - {6'd0, drop_valid[b]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refs <= '0;
      room_ahead <= 4'd0;
      room_known <= 1'b0;
    end else begin
      room_known <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        refs[b] <= refs_next[b];
        room_ahead[b] <= refs_next[b] < cfg_cap[b];
      end
    end
  end

endmodule
