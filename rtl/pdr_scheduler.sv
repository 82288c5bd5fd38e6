// Scheduler of one bus
module pdr_scheduler
  import pdr_pkg::*;
#(
  parameter int QUEUE_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,

  // Settings
  input  logic mode,
  input  logic [15:0] slot_cycles,
  input  logic [3:0][15:0] slot_mask,
  input  logic [15:0][7:0] quantum,

  // Heads
  input  logic [QUEUES_PER_BUS-1:0][5:0] head_slot,
  input  logic [QUEUES_PER_BUS-1:0][5:0] head_length,
  input  logic [QUEUES_PER_BUS-1:0][10:0] head_ident,
  input  logic [QUEUES_PER_BUS-1:0][17:0] head_deadline,
  input  logic [QUEUES_PER_BUS-1:0] head_present,
  input  logic [QUEUES_PER_BUS-1:0] head_checked,
  input  logic [QUEUES_PER_BUS-1:0] head_late,
  input  logic [QUEUES_PER_BUS-1:0] queue_nonempty,
  input  logic [QUEUES_PER_BUS-1:0] queue_pop,
  input  logic [QUEUES_PER_BUS-1:0] queue_empty_next,

  // Offer
  input  logic take,
  output logic offer_valid,
  output logic [QUEUE_BITS-1:0] offer_queue,
  output logic [5:0] offer_slot,
  output logic [5:0] offer_length,
  output logic [10:0] offer_ident,
  output logic [17:0] offer_deadline
);

  localparam int Q = QUEUES_PER_BUS;
  localparam int GROUPS = (Q + 3) / 4;

  // Time slots
  logic [15:0] slot_count;
  logic [1:0] slot_index;
  logic slot_end;
  logic [1:0] slot_index_next;
  logic [15:0] mask_next;

  // Deficits and eligibility
  logic [Q-1:0][8:0] deficit;
  logic [Q-1:0][8:0] deficit_sum;
  logic [8:0] offered_deficit;
  logic [8:0] deficit_less;
  logic [Q-1:0] covered;
  logic [Q-1:0] covered_after_add;
  logic [Q-1:0] eligible_now;
  logic [Q-1:0] eligible;
  logic [Q-1:0] eligible_next;
  logic any_late;
  logic add_quantum;
  logic [Q-1:0] take_queue;

  // Choice
  logic [4*GROUPS-1:0] pick_valid;
  logic [4*GROUPS-1:0][10:0] pick_ident;
  logic [4*GROUPS-1:0] group_win;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][10:0] group_ident;
  logic [3:0] final_win;
  logic [Q-1:0] choice;
  logic choice_valid;
  logic wait_choice;
  logic [QUEUE_BITS-1:0] choice_queue;
  logic [5:0] choice_slot;
  logic [5:0] choice_length;
  logic [10:0] choice_ident;
  logic [17:0] choice_deadline;

  // Step the slot counter; a length of zero counts as one
  assign slot_end = ({1'b0, slot_count} + 17'd1) >= {1'b0, slot_cycles};
  assign slot_index_next = slot_end ? slot_index + 2'd1 : slot_index;
  assign mask_next = slot_mask[slot_index_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 16'd0;
      slot_index <= 2'd0;
    end else begin
      slot_count <= slot_end ? 16'd0 : slot_count + 16'd1;
      slot_index <= slot_index_next;
    end
  end

  // Compare deficits with head lengths, before and after a quantum
  always_comb begin
    for (int q = 0; q < Q; q++) begin
      deficit_sum[q] = deficit[q] + {1'b0, quantum[q]};
      covered[q] = deficit[q] > {3'd0, head_length[q]};
      covered_after_add[q] = deficit_sum[q] > {3'd0, head_length[q]};
      eligible_now[q] = head_present[q] & ~head_late[q] & covered[q];
      take_queue[q] = take & offer_valid & (offer_queue == QUEUE_BITS'(q));
    end
  end

  // Take the sent length from the offered queue, down to zero
  assign offered_deficit = deficit[offer_queue];
  assign deficit_less = (offered_deficit > {3'd0, offer_length}) ? offered_deficit - {3'd0, offer_length} - 9'd1 : 9'd0;

  // Add quanta when no queue can send and every head is known
  assign any_late = |head_late;
  assign add_quantum = ~mode & ~any_late & (|queue_nonempty) & ~(|eligible_now) &
                       ~(|(queue_nonempty & ~head_present));

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      if (mode) begin
        eligible_next[q] = head_present[q] & ~queue_pop[q] & ~head_late[q] & mask_next[q];
      end else if (add_quantum) begin
        eligible_next[q] = head_present[q] & ~queue_pop[q] & ~head_late[q] & covered_after_add[q];
      end else begin
        eligible_next[q] = head_present[q] & ~queue_pop[q] & ~head_late[q] & covered[q];
      end
    end
  end

  // Update deficits. A quantum is only added to deficits below 64 bytes, so nine bits hold every sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deficit <= '0;
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
      for (int q = 0; q < Q; q++) begin
        if (queue_empty_next[q]) begin
          deficit[q] <= 9'd0;
        end else if (take_queue[q]) begin
          deficit[q] <= deficit_less;
        end else if (add_quantum && queue_nonempty[q]) begin
          deficit[q] <= deficit_sum[q];
        end
      end
    end
  end

  // Pick the lowest identifier in groups of four, then among groups.
  // Eligibility is registered, so a head can be chosen from its second cycle in
  // the register. The offer is held back until then so that no newly loaded head is passed over.
  always_comb begin
    pick_valid = '0;
    pick_ident = '0;
    for (int q = 0; q < Q; q++) begin
      pick_valid[q] = eligible[q];
      pick_ident[q] = head_ident[q];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    pdr_ident_pick u_pick (
      .valid(pick_valid[4*g +: 4]),
      .ident(pick_ident[4*g +: 4]),
      .win(group_win[4*g +: 4]),
      .any(group_any[g]),
      .win_ident(group_ident[g])
    );
  end

  if (GROUPS == 1) begin : gen_single
    assign final_win = 4'b0001;
    assign choice_valid = group_any[0];
    assign choice_ident = group_ident[0];
  end else begin : gen_final
    logic [3:0] final_valid;
    logic [3:0][10:0] final_ident;

    always_comb begin
      final_valid = '0;
      final_ident = '0;
      for (int g = 0; g < GROUPS; g++) begin
        final_valid[g] = group_any[g];
        final_ident[g] = group_ident[g];
      end
    end

    pdr_ident_pick u_pick (
      .valid(final_valid),
      .ident(final_ident),
      .win(final_win),
      .any(choice_valid),
      .win_ident(choice_ident)
    );
  end

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      choice[q] = group_win[q] & final_win[q / 4];
    end
  end

  // Select the chosen head
  always_comb begin
    choice_queue = '0;
    choice_slot = 6'd0;
    choice_length = 6'd0;
    choice_deadline = 18'd0;
    for (int q = 0; q < Q; q++) begin
      choice_queue = choice_queue | (QUEUE_BITS'(q) & {QUEUE_BITS{choice[q]}});
      choice_slot = choice_slot | (head_slot[q] & {6{choice[q]}});
      choice_length = choice_length | (head_length[q] & {6{choice[q]}});
      choice_deadline = choice_deadline | (head_deadline[q] & {18{choice[q]}});
    end
  end

  // Hold the offer back after a take, while a head is missing or new, and while any head is late
  assign wait_choice = |(queue_nonempty & ~head_checked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_queue <= '0;
      offer_slot <= 6'd0;
      offer_length <= 6'd0;
      offer_ident <= 11'd0;
      offer_deadline <= 18'd0;
    end else begin
      offer_valid <= choice_valid & ~take & ~any_late & ~wait_choice;
      offer_queue <= choice_queue;
      offer_slot <= choice_slot;
      offer_length <= choice_length;
      offer_ident <= choice_ident;
      offer_deadline <= choice_deadline;
    end
  end

endmodule
