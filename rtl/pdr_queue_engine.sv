// Queue engine of the egress partition
module pdr_queue_engine
  import pdr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [3:0] in_dest,
  input  logic [3:0] in_prio,
  input  logic [10:0] in_ident,
  input  logic [17:0] in_deadline,
  input  logic [17:0] now_grid,
  input  logic [3:0] cfg_mode,
  input  logic [3:0][6:0] cfg_cap,
  input  logic [3:0][15:0] cfg_slot_cycles,
  input  logic [3:0][3:0][15:0] cfg_slot_mask,
  input  logic [3:0][15:0][7:0] cfg_quantum,
  input  logic [3:0] take,
  input  logic [3:0] release_valid,
  input  logic [3:0][5:0] release_slot,
  output logic pdu_keep,
  output logic [5:0] pdu_slot,
  output logic [3:0] offer_valid,
  output logic [3:0][5:0] offer_slot,
  output logic [3:0][5:0] offer_length,
  output logic [3:0][10:0] offer_ident,
  output logic [3:0][17:0] offer_deadline,
  output logic [3:0] ev_enqueued,
  output logic [3:0] ev_cap_drop,
  output logic [3:0] ev_deadline_drop,
  output logic ev_slot_drop,
  output logic [3:0][6:0] refs
);

  localparam int Q = QUEUES_PER_BUS;
  localparam int QUEUE_BITS = $clog2(QUEUES_PER_BUS);

  // Enqueue
  logic [3:0] entry_available;
  logic [3:0] enqueue_valid;
  logic [QUEUE_BITS-1:0] enqueue_queue;
  descriptor_t enqueue_data;
  logic [3:0] cap_drop;
  logic slot_drop;

  // Descriptor store
  logic [3:0] write_valid;
  logic [3:0][5:0] write_entry;
  logic [3:0][5:0] write_next;
  logic [3:0] refill_request;
  logic [3:0][QUEUE_BITS-1:0] refill_queue;
  logic [3:0][5:0] refill_entry;
  logic [3:0] refill_grant;
  logic [3:0] refill_load;
  logic [QUEUE_BITS-1:0] refill_load_queue;
  descriptor_t refill_data;
  logic [3:0][2:0] write_slot;
  logic [2:0] write_slot_base;
  logic [3:0][2:0] copy_slot;
  descriptor_t [3:0] copy_data;
  logic [3:0] copy_taken;

  // Deadline drops
  logic [3:0] drop_valid;
  logic [3:0][5:0] drop_slot;

  // Offers
  logic [3:0][QUEUE_BITS-1:0] offer_queue;

  pdr_enqueue #(
    .QUEUE_BITS(QUEUE_BITS)
  ) u_enqueue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_dest(in_dest),
    .in_prio(in_prio),
    .in_ident(in_ident),
    .in_deadline(in_deadline),
    .cfg_cap(cfg_cap),
    .entry_available(entry_available),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .drop_valid(drop_valid),
    .drop_slot(drop_slot),
    .pdu_keep(pdu_keep),
    .pdu_slot(pdu_slot),
    .enqueue_valid(enqueue_valid),
    .enqueue_queue(enqueue_queue),
    .enqueue_data(enqueue_data),
    .cap_drop(cap_drop),
    .slot_drop(slot_drop),
    .refs(refs)
  );

  for (genvar b = 0; b < 4; b++) begin : gen_bus
    logic [Q-1:0][5:0] head_slot;
    logic [Q-1:0][5:0] head_length;
    logic [Q-1:0][10:0] head_ident;
    logic [Q-1:0][17:0] head_deadline;
    logic [Q-1:0] head_present;
    logic [Q-1:0] head_checked;
    logic [Q-1:0] head_late;
    logic [Q-1:0] queue_nonempty;
    logic [Q-1:0] queue_pop;
    logic [Q-1:0] queue_empty_next;

    pdr_bus_queues #(
      .QUEUE_BITS(QUEUE_BITS)
    ) u_queues (
      .clk(clk),
      .rst_n(rst_n),
      .now_grid(now_grid),
      .enqueue_valid(enqueue_valid[b]),
      .enqueue_queue(enqueue_queue),
      .enqueue_data(enqueue_data),
      .entry_available(entry_available[b]),
      .write_valid(write_valid[b]),
      .write_entry(write_entry[b]),
      .write_next(write_next[b]),
      .refill_request(refill_request[b]),
      .refill_queue(refill_queue[b]),
      .refill_entry(refill_entry[b]),
      .refill_grant(refill_grant[b]),
      .refill_load(refill_load[b]),
      .refill_load_queue(refill_load_queue),
      .refill_data(refill_data),
      .write_slot(write_slot[b]),
      .write_pointer(write_slot_base),
      .copy_slot(copy_slot[b]),
      .copy_data(copy_data[b]),
      .copy_taken(copy_taken[b]),
      .offer_valid(offer_valid[b]),
      .offer_queue(offer_queue[b]),
      .take(take[b]),
      .drop_valid(drop_valid[b]),
      .drop_slot(drop_slot[b]),
      .head_slot(head_slot),
      .head_length(head_length),
      .head_ident(head_ident),
      .head_deadline(head_deadline),
      .head_present(head_present),
      .head_checked(head_checked),
      .head_late(head_late),
      .queue_nonempty(queue_nonempty),
      .queue_pop(queue_pop),
      .queue_empty_next(queue_empty_next)
    );

    pdr_scheduler #(
      .QUEUE_BITS(QUEUE_BITS)
    ) u_scheduler (
      .clk(clk),
      .rst_n(rst_n),
      .mode(cfg_mode[b]),
      .slot_cycles(cfg_slot_cycles[b]),
      .slot_mask(cfg_slot_mask[b]),
      .quantum(cfg_quantum[b]),
      .head_slot(head_slot),
      .head_length(head_length),
      .head_ident(head_ident),
      .head_deadline(head_deadline),
      .head_present(head_present),
      .head_checked(head_checked),
      .head_late(head_late),
      .queue_nonempty(queue_nonempty),
      .queue_pop(queue_pop),
      .queue_empty_next(queue_empty_next),
      .take(take[b]),
      .offer_valid(offer_valid[b]),
      .offer_queue(offer_queue[b]),
      .offer_slot(offer_slot[b]),
      .offer_length(offer_length[b]),
      .offer_ident(offer_ident[b]),
      .offer_deadline(offer_deadline[b])
    );
  end

  pdr_desc_store #(
    .QUEUE_BITS(QUEUE_BITS)
  ) u_desc_store (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_next(write_next),
    .write_data(enqueue_data),
    .refill_request(refill_request),
    .refill_queue(refill_queue),
    .refill_entry(refill_entry),
    .refill_grant(refill_grant),
    .refill_load(refill_load),
    .refill_load_queue(refill_load_queue),
    .refill_data(refill_data),
    .write_slot(write_slot),
    .write_slot_base(write_slot_base),
    .copy_slot(copy_slot),
    .copy_data(copy_data),
    .copy_taken(copy_taken)
  );

  // Register the event pulses for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_enqueued <= 4'd0;
      ev_cap_drop <= 4'd0;
      ev_deadline_drop <= 4'd0;
      ev_slot_drop <= 1'b0;
    end else begin
      ev_enqueued <= enqueue_valid;
      ev_cap_drop <= cap_drop;
      ev_deadline_drop <= drop_valid;
      ev_slot_drop <= slot_drop;
    end
  end

endmodule
