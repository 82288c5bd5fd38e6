// Broadcast stage
module pdr_broadcast (
  input  logic clk,
  input  logic rst_n,
  input  logic word_valid,
  input  logic word_first,
  input  logic word_last,
  input  logic [63:0] word_data,
  input  logic [17:0] word_time,
  input  logic [63:0] entry_0,
  input  logic [63:0] entry_1,
  output logic bc_valid,
  output logic bc_first,
  output logic bc_last,
  output logic [63:0] bc_data,
  output logic [15:0] bc_dest,
  output logic [3:0] bc_prio,
  output logic [10:0] bc_ident,
  output logic [17:0] bc_deadline,
  output logic [17:0] bc_time,
  output logic count_invalid
);

  import pdr_pkg::*;

  logic read_valid;
  logic read_first;
  logic read_last;
  logic [63:0] read_word;
  logic [17:0] read_time;
  logic read_table;
  logic read_round;
  logic entry_valid;
  logic entry_first;
  logic entry_last;
  logic [63:0] entry_word;
  logic [17:0] entry_time;
  logic entry_table;
  logic entry_round;
  logic [63:0] entry;
  logic routable;
  logic keep;
  logic [15:0] rewrite;
  logic [15:0] budget;
  logic [17:0] deadline;

  // Follow the lookup through the table read
  always_ff @(posedge clk) begin
    read_word <= word_data;
    read_time <= word_time;
    read_table <= word_data[8];
    read_round <= word_data[25:16] != 10'd0;
    entry_word <= read_word;
    entry_time <= read_time;
    entry_table <= read_table;
    entry_round <= read_round;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
    end else begin
      read_valid <= word_valid;
      read_first <= word_first;
      read_last <= word_last;
      entry_valid <= read_valid;
      entry_first <= read_first;
      entry_last <= read_last;
    end
  end

  // Select the entry and check it
  assign entry = entry_table ? entry_1 : entry_0;
  assign routable = entry[ENTRY_VALID_BIT] & (entry[ENTRY_DEST_LSB +: 16] != 16'd0);
  assign rewrite = entry[ENTRY_REWRITE_LSB +: 16];
  assign budget = entry[ENTRY_BUDGET_LSB +: 16];

  // Form the deadline on the 1,024 ns grid
  // Only D mod 2^18 leaves the top, so the low 18 bits of the 38-bit sum are built. The
  // creation time's bits 27:10 sit in word bits 43:26, and rounding up adds the carry.
  assign deadline = entry_word[43:26] + {2'd0, budget} + {17'd0, entry_round};

  // Hold the routing decision for the rest of the PDU
  always_ff @(posedge clk) begin
    if (!rst_n)
      keep <= 1'b0;
    else if (entry_valid & entry_first)
      keep <= routable;
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
      count_invalid <= 1'b0;
    end else begin
      bc_valid <= entry_valid & (entry_first ? routable : keep);
      bc_first <= entry_first;
      bc_last <= entry_last;
      count_invalid <= entry_valid & entry_first & ~routable;
    end
  end

  // Write the rewrite field over the spent PDU ID
  always_ff @(posedge clk) begin
    bc_data[63:16] <= entry_word[63:16];
    bc_data[15:0] <= entry_first ? rewrite : entry_word[15:0];
    bc_dest <= entry[ENTRY_DEST_LSB +: 16];
    bc_prio <= entry[ENTRY_PRIO_LSB +: 4];
    bc_ident <= entry[ENTRY_IDENT_LSB +: 11];
    bc_deadline <= deadline;
    bc_time <= entry_time;
  end

endmodule
