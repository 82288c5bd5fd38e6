// Dequeue and header rewrite
module pdr_dequeue (
  input  logic clk,
  input  logic rst_n,
  input  logic core_down,
  input  logic quarter_down,
  input  logic [16:0] now_grid,

  // Offers and releases
  input  logic [3:0] offer_valid,
  input  logic [3:0][5:0] offer_slot,
  input  logic [3:0][5:0] offer_length,
  input  logic [3:0][10:0] offer_ident,
  input  logic [3:0][17:0] offer_deadline,
  output logic [3:0] take,
  output logic [3:0] release_valid,
  output logic [3:0][5:0] release_slot,

  // Payload store
  input  logic write_active,
  input  logic write_bank,
  output logic read_enable,
  output logic read_bank,
  output logic [7:0] read_address,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1,

  // Links
  input  logic [3:0] link_space,
  input  logic [3:0] link_blocked,
  output logic [3:0] link_reserve,
  output logic [3:0] link_write,
  output logic link_last,
  output logic [63:0] link_data
);

  // Dequeue slot of each bus
  logic [3:0] active;
  logic [3:0][5:0] slot;
  logic [3:0][2:0] word;
  logic [3:0][2:0] last_word;
  logic [3:0][10:0] ident;
  logic [3:0][16:0] deadline;

  // Read arbitration
  logic [3:0] request;
  logic [3:0] grant;
  logic [1:0] grant_bus;
  logic [5:0] grant_slot;
  logic [2:0] grant_word;
  logic [2:0] grant_last_word;
  logic [3:0] finish;
  logic [3:0] abandon;

  // Read pipeline
  logic issue_valid;
  logic [1:0] issue_bus;
  logic issue_bank;
  logic issue_first;
  logic issue_last;
  logic [2:0] issue_words;
  logic [10:0] issue_ident;
  logic [16:0] issue_deadline;
  logic data_valid;
  logic [1:0] data_bus;
  logic data_bank;
  logic data_first;
  logic data_last;
  logic [2:0] data_words;
  logic [10:0] data_ident;
  logic [16:0] data_lifetime;
  logic [16:0] lifetime;
  logic [63:0] payload_word;

  // Take an offer into an idle slot
  for (genvar b = 0; b < 4; b++) begin : gen_take
    assign take[b] = offer_valid[b] & ~active[b] & ~link_blocked[b] & ~core_down;
  end

  // Request a read when the link has room and the bank is free
  for (genvar b = 0; b < 4; b++) begin : gen_request
    assign request[b] = active[b] & link_space[b] & ~quarter_down & ~(write_active & (write_bank == word[b][0]));
  end

  // Grant the lowest bus
  assign grant[0] = request[0];
  assign grant[1] = request[1] & ~request[0];
  assign grant[2] = request[2] & ~(|request[1:0]);
  assign grant[3] = request[3] & ~(|request[2:0]);
  assign grant_bus[0] = grant[1] | grant[3];
  assign grant_bus[1] = grant[2] | grant[3];

  // Select the granted slot
  assign grant_slot = slot[grant_bus];
  assign grant_word = word[grant_bus];
  assign grant_last_word = last_word[grant_bus];

  assign read_enable = |request;
  assign read_bank = grant_word[0];
  assign read_address = {grant_slot, grant_word[2:1]};
  assign link_reserve = grant;

  // Finish a PDU at its last read, or abandon it while the link is down
  for (genvar b = 0; b < 4; b++) begin : gen_finish
    assign finish[b] = grant[b] & (word[b] == last_word[b]);
    assign abandon[b] = active[b] & quarter_down;
  end

  // Update the dequeue slots
  for (genvar b = 0; b < 4; b++) begin : gen_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[b] <= 1'b0;
        word[b] <= '0;
      end else if (take[b]) begin
        active[b] <= 1'b1;
        word[b] <= '0;
      end else if (finish[b] || abandon[b]) begin
        active[b] <= 1'b0;
      end else if (grant[b]) begin
        word[b] <= word[b] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (take[b]) begin
        slot[b] <= offer_slot[b];
        last_word[b] <= offer_length[b][5:3];
        ident[b] <= offer_ident[b];
        deadline[b] <= offer_deadline[b][16:0];
      end
    end
  end

  // Release the payload slot one cycle later
  // The slot register keeps its value in that cycle, because a take can load it only at its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= finish | abandon;
    end
  end

  assign release_slot = slot;

  // Register the issued read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issue_valid <= read_enable;
      data_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_bus <= grant_bus;
    issue_bank <= read_bank;
    issue_first <= grant_word == 3'd0;
    issue_last <= grant_word == grant_last_word;
    issue_words <= grant_last_word;
    issue_ident <= ident[grant_bus];
    issue_deadline <= deadline[grant_bus];
  end

  // Sample the remaining lifetime as word 0 leaves the payload store
  // Only bits 16:0 of the difference fit the header field.
  assign lifetime = issue_deadline - now_grid;

  always_ff @(posedge clk) begin
    data_bus <= issue_bus;
    data_bank <= issue_bank;
    data_first <= issue_first;
    data_last <= issue_last;
    data_words <= issue_words;
    data_ident <= issue_ident;
    data_lifetime <= lifetime;
  end

  // Rewrite word 0
  assign payload_word = data_bank ? read_data_1 : read_data_0;

  always_comb begin
    link_data = payload_word;
    if (data_first) begin
      link_data = {14'd0, data_lifetime, data_words, 3'b111, data_ident, payload_word[15:0]};
    end
  end

  assign link_last = data_last;

  for (genvar b = 0; b < 4; b++) begin : gen_write
    assign link_write[b] = data_valid & (data_bus == b);
  end

endmodule
