module ste_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst,
  input  logic        scan_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        access_valid,
  output logic        access_write,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        irq
);

  // reset synchronizers
  logic [1:0] reg_reset_sync;
  logic [1:0] core_in_reg_sync;
  logic [1:0] reg_in_core_sync;
  logic       reg_reset_n;
  logic       core_in_reg_n;
  logic       reg_in_core_n;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_reset_sync <= 2'b00;
    end else begin
      reg_reset_sync <= {reg_reset_sync[0], 1'b1};
    end
  end

  always_ff @(posedge reg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_reg_sync <= 2'b00;
    end else begin
      core_in_reg_sync <= {core_in_reg_sync[0], 1'b1};
    end
  end

  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_in_core_sync <= 2'b00;
    end else begin
      reg_in_core_sync <= {reg_in_core_sync[0], 1'b1};
    end
  end

  assign reg_reset_n = scan_mode ? reg_rst_n : reg_reset_sync[1];
  assign core_in_reg_n = scan_mode ? core_rst_n : core_in_reg_sync[1];
  assign reg_in_core_n = scan_mode ? reg_rst_n : reg_in_core_sync[1];

  logic reg_domain_rst;
  logic reg_side_rst;
  logic core_side_rst;

  // The synchronizers' flops clear at once, so only the first stage of each pipeline may see their
  // output.
  logic [1:0] reg_reset_pipe;
  logic [1:0] core_in_reg_pipe;
  logic [1:0] reg_in_core_pipe;

  always_ff @(posedge reg_clk) begin
    reg_reset_pipe <= {reg_reset_pipe[0], !reg_reset_n};
    core_in_reg_pipe <= {core_in_reg_pipe[0], !core_in_reg_n};
  end

  always_ff @(posedge core_clk) begin
    reg_in_core_pipe <= {reg_in_core_pipe[0], !reg_in_core_n};
  end

  assign reg_domain_rst = reg_reset_pipe[1];
  assign reg_side_rst = reg_reset_pipe[1] || core_in_reg_pipe[1];
  assign core_side_rst = core_rst || reg_in_core_pipe[1];

  // register port side
  logic        req_hold;
  logic        write_hold;
  logic [5:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        core_ack;
  logic        ack_seen;
  logic [31:0] rdata_hold;

  always_ff @(posedge reg_clk) begin
    if (reg_side_rst) begin
      req_hold <= 1'b0;
      write_hold <= 1'b0;
      addr_hold <= '0;
      wdata_hold <= '0;
    end else begin
      req_hold <= reg_req;
      write_hold <= reg_write;
      addr_hold <= reg_addr[7:2];
      wdata_hold <= reg_wdata;
    end
  end

  ste_sync u_ack_sync (
    .clk (reg_clk),
    .rst (reg_side_rst),
    .d   (core_ack),
    .q   (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_side_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_seen;
      if (ack_seen && !reg_ack) begin
        reg_rdata <= rdata_hold;
      end
    end
  end

  ste_sync u_irq_sync (
    .clk (reg_clk),
    .rst (reg_domain_rst),
    .d   (irq),
    .q   (reg_irq)
  );

  // core side
  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_ACCESS,
    BRIDGE_READ,
    BRIDGE_ACK
  } bridge_state_t;

  bridge_state_t state;
  logic          req_seen;

  ste_sync u_req_sync (
    .clk (core_clk),
    .rst (core_side_rst),
    .d   (req_hold),
    .q   (req_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      state <= BRIDGE_IDLE;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      core_ack <= 1'b0;
      rdata_hold <= '0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        BRIDGE_IDLE: begin
          if (req_seen) begin
            access_valid <= 1'b1;
            access_write <= write_hold;
            access_addr <= addr_hold;
            access_wdata <= wdata_hold;
            state <= BRIDGE_ACCESS;
          end
        end
        BRIDGE_ACCESS: begin
          state <= BRIDGE_READ;
        end
        BRIDGE_READ: begin
          rdata_hold <= access_rdata;
          core_ack <= 1'b1;
          state <= BRIDGE_ACK;
        end
        default: begin
          if (!req_seen) begin
            core_ack <= 1'b0;
            state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
