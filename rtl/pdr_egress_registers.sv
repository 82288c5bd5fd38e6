// Partition register slice
module pdr_egress_registers
  import pdr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Register bus
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Scheduler settings
  output logic [3:0] cfg_mode,
  output logic [3:0][6:0] cfg_cap,
  output logic [3:0][15:0] cfg_slot_cycles,
  output logic [3:0][3:0][15:0] cfg_slot_mask,
  output logic [3:0][15:0][7:0] cfg_quantum,

  // Counters and status
  input  logic [31:0] enqueued,
  input  logic [31:0] slot_drops,
  input  logic [3:0][31:0] sent,
  input  logic [3:0][31:0] deadline_drops,
  input  logic [3:0][31:0] cap_drops,
  input  logic [3:0][31:0] reset_drops,
  input  logic [3:0][31:0] cut,
  input  logic [3:0][6:0] refs
);

  logic request_valid;
  logic request_write;
  logic [7:0] request_addr;
  logic [31:0] request_data;
  logic [3:0] bus_select;
  logic [3:0] index;
  logic write_enable;
  logic [3:0][31:0] bus_rdata;
  logic [31:0] read_value;
  logic [3:0][QUEUES_PER_BUS-1:0][7:0] quantum;

  // Register the request at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_data <= reg_wdata;
  end

  // Decode the word address
  assign index = request_addr[3:0];
  assign write_enable = request_valid & request_write;

  for (genvar b = 0; b < 4; b++) begin : gen_select
    assign bus_select[b] = request_addr[7:4] == 4'(4 + b);
  end

  // Hold the settings of each bus
  for (genvar b = 0; b < 4; b++) begin : gen_bus
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_mode[b] <= 1'b0;
        cfg_cap[b] <= 7'(REF_CAP_RESET);
        cfg_slot_cycles[b] <= 16'd64;
        cfg_slot_mask[b] <= '1;
      end else if (write_enable && bus_select[b]) begin
        case (index)
          4'h0: begin
            cfg_mode[b] <= request_data[0];
            cfg_cap[b] <= request_data[14:8];
          end
          4'h1: cfg_slot_cycles[b] <= request_data[15:0];
          4'h2: cfg_slot_mask[b][1:0] <= request_data;
          4'h3: cfg_slot_mask[b][3:2] <= request_data;
          default: ;
        endcase
      end
    end

    // Store only the quanta of existing queues
    for (genvar q = 0; q < QUEUES_PER_BUS; q++) begin : gen_quantum
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          quantum[b][q] <= 8'h40;
        end else if (write_enable && bus_select[b] && index == 4'(4 + q / 4)) begin
          quantum[b][q] <= request_data[8 * (q % 4) +: 8];
        end
      end
    end

    // Select the read data of each bus
    always_comb begin
      case (index)
        4'h0: bus_rdata[b] = {17'd0, cfg_cap[b], 7'd0, cfg_mode[b]};
        4'h1: bus_rdata[b] = {16'd0, cfg_slot_cycles[b]};
        4'h2: bus_rdata[b] = cfg_slot_mask[b][1:0];
        4'h3: bus_rdata[b] = cfg_slot_mask[b][3:2];
        4'h4: bus_rdata[b] = cfg_quantum[b][3:0];
        4'h5: bus_rdata[b] = cfg_quantum[b][7:4];
        4'h6: bus_rdata[b] = cfg_quantum[b][11:8];
        4'h7: bus_rdata[b] = cfg_quantum[b][15:12];
        4'h8: bus_rdata[b] = sent[b];
        4'h9: bus_rdata[b] = deadline_drops[b];
        4'hA: bus_rdata[b] = cap_drops[b];
        4'hB: bus_rdata[b] = cut[b];
        4'hC: bus_rdata[b] = {25'd0, refs[b]};
        4'hD: bus_rdata[b] = reset_drops[b];
        default: bus_rdata[b] = '0;
      endcase
    end
  end

  // Read absent queues as zero
  for (genvar b = 0; b < 4; b++) begin : gen_quantum_bus
    for (genvar q = 0; q < 16; q++) begin : gen_quantum_out
      if (q < QUEUES_PER_BUS) begin : gen_stored
        assign cfg_quantum[b][q] = quantum[b][q];
      end else begin : gen_absent
        assign cfg_quantum[b][q] = 8'd0;
      end
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    case (request_addr[7:4])
      4'h0: begin
        case (index)
          4'h0: read_value = 32'(QUEUES_PER_BUS);
          4'h1: read_value = enqueued;
          4'h2: read_value = slot_drops;
          default: read_value = '0;
        endcase
      end
      4'h4: read_value = bus_rdata[0];
      4'h5: read_value = bus_rdata[1];
      4'h6: read_value = bus_rdata[2];
      4'h7: read_value = bus_rdata[3];
      default: read_value = '0;
    endcase
  end

  // Answer two half cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request_valid;
      reg_rdata <= read_value;
    end
  end

endmodule
