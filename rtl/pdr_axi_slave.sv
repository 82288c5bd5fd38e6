// AXI4-Lite slave
module pdr_axi_slave (
  input  logic clk,
  input  logic rst_n,
  input  logic half_down,
  input  logic core_down,
  input  logic [15:2] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [15:2] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic request,
  output logic request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  input  logic done,
  input  logic [31:0] done_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic write_core_space;
  logic read_core_space;
  logic write_go;
  logic read_go;
  logic handshake;

  // Find addresses whose logic is on the core clock
  // Counters, the routing table and the partitions cannot be reached while the core
  // domain is in reset.
  assign write_core_space = (s_axi_awaddr[15:4] == 12'h001) | (s_axi_awaddr[15:12] == 4'h1) | (s_axi_awaddr[15:12] == 4'h2);
  assign read_core_space = (s_axi_araddr[15:4] == 12'h001) | (s_axi_araddr[15:12] == 4'h1) | (s_axi_araddr[15:12] == 4'h2);

  // Carry out a request only if its valids are still high at the handshake
  // A master in reset lowers its valids while the slave's readies are up.
  assign handshake = request_write ? s_axi_awvalid & s_axi_wvalid : s_axi_arvalid;

  // Take a write ahead of a read
  assign write_go = s_axi_awvalid & s_axi_wvalid & ~half_down & ~(core_down & write_core_space);
  assign read_go = s_axi_arvalid & ~write_go & ~half_down & ~(core_down & read_core_space);

  // Sequence one transaction at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_go) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            request_write <= 1'b1;
            state <= ACCEPT;
          end else if (read_go) begin
            s_axi_arready <= 1'b1;
            request_write <= 1'b0;
            state <= ACCEPT;
          end
        end
        ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          if (handshake) begin
            request <= 1'b1;
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        WAIT: begin
          request <= 1'b0;
          if (done) begin
            s_axi_bvalid <= request_write;
            s_axi_rvalid <= ~request_write;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if ((s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Hold the address and write data of the transaction
  // They are taken during the handshake cycle, while the master must hold them, to keep
  // the address decode off these flops' enables.
  always_ff @(posedge clk) begin
    if (state == ACCEPT) begin
      request_address <= request_write ? s_axi_awaddr : s_axi_araddr;
      request_data <= s_axi_wdata;
    end
    if ((state == WAIT) & done & ~request_write)
      s_axi_rdata <= done_data;
  end

endmodule
