// Core-domain event counters
module pdr_egress_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] ev_enqueued,
  input  logic [3:0] ev_cap_drop,
  input  logic [3:0] ev_deadline_drop,
  input  logic ev_slot_drop,
  input  logic [3:0] ev_sent,
  input  logic [3:0] ev_reset_drop,
  output logic [31:0] enqueued,
  output logic [31:0] slot_drops,
  output logic [3:0][31:0] sent,
  output logic [3:0][31:0] deadline_drops,
  output logic [3:0][31:0] cap_drops,
  output logic [3:0][31:0] reset_drops
);

  logic [3:0] enqueued_event;
  logic [3:0] cap_event;
  logic [3:0] deadline_event;
  logic slot_event;
  logic [3:0] sent_event;
  logic [3:0] reset_drop_event;
  logic [2:0] enqueued_step;

  // Register the event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueued_event <= '0;
      cap_event <= '0;
      deadline_event <= '0;
      slot_event <= 1'b0;
      sent_event <= '0;
      reset_drop_event <= '0;
    end else begin
      enqueued_event <= ev_enqueued;
      cap_event <= ev_cap_drop;
      deadline_event <= ev_deadline_drop;
      slot_event <= ev_slot_drop;
      sent_event <= ev_sent;
      reset_drop_event <= ev_reset_drop;
    end
  end

  // Add up to four copies a cycle
  assign enqueued_step = {2'd0, enqueued_event[0]} + {2'd0, enqueued_event[1]} + {2'd0, enqueued_event[2]} + {2'd0, enqueued_event[3]};

  // Count partition events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueued <= '0;
      slot_drops <= '0;
    end else begin
      enqueued <= enqueued + {29'd0, enqueued_step};
      if (slot_event) begin
        slot_drops <= slot_drops + 32'd1;
      end
    end
  end

  // Count bus events
  for (genvar b = 0; b < 4; b++) begin : gen_bus
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sent[b] <= '0;
        deadline_drops[b] <= '0;
        cap_drops[b] <= '0;
        reset_drops[b] <= '0;
      end else begin
        if (sent_event[b]) begin
          sent[b] <= sent[b] + 32'd1;
        end
        if (deadline_event[b]) begin
          deadline_drops[b] <= deadline_drops[b] + 32'd1;
        end
        if (cap_event[b]) begin
          cap_drops[b] <= cap_drops[b] + 32'd1;
        end
        if (reset_drop_event[b]) begin
          reset_drops[b] <= reset_drops[b] + 32'd1;
        end
      end
    end
  end

endmodule
