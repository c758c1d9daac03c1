module ste_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        irq,

  input  logic        busy,
  input  logic        tiles_on,
  input  logic        power_busy,
  input  logic        power_ack,
  input  logic        frame_done,
  input  logic        axi_error,
  input  logic        power_lost,

  output logic        tile_power,
  output logic        start,
  output logic        abort,
  output logic [34:0] frame_base,
  output logic [6:0]  pass_last,
  output logic [9:0]  row_last,

  output logic [47:0] cfg_coef [4],
  output logic [3:0]  cfg_shift [4],
  output logic [9:0]  cfg_rows [4]
);

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_COMMAND = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] ADDR_FRAME_BASE_LO = 6'h05;
  localparam logic [5:0] ADDR_FRAME_BASE_HI = 6'h06;
  localparam logic [5:0] ADDR_FRAME_SIZE = 6'h07;
  localparam logic [5:0] ADDR_COEF_A = 6'h08;
  localparam logic [5:0] ADDR_COEF_B = 6'h09;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [31:0] coef_a;
  logic [15:0] coef_low_b;
  logic [47:0] coef;
  logic [3:0]  shift;

  logic write_strobe;
  logic frame_write;
  logic start_write;
  logic abort_write;
  logic start_ok;
  logic start_rejected;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign write_strobe = access_valid && access_write;
  assign frame_write = write_strobe && !busy;
  assign start_write = write_strobe && (access_addr == ADDR_COMMAND) && access_wdata[0];
  assign abort_write = write_strobe && (access_addr == ADDR_COMMAND) && access_wdata[1];
  assign start_ok = !busy && tiles_on && (row_last >= 10'd3);
  assign start_rejected = start_write && !start_ok;

  // commands
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      abort <= 1'b0;
    end else begin
      start <= start_write && start_ok;
      abort <= abort_write;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_power <= 1'b0;
    end else if (power_lost) begin
      tile_power <= 1'b0;
    end else if (write_strobe && access_addr == ADDR_CTRL) begin
      tile_power <= access_wdata[0];
    end
  end

  // interrupt status, an event wins over a clear in the same cycle
  assign irq_set = {start_rejected, power_lost, axi_error, frame_done};
  assign irq_clear = (write_strobe && access_addr == ADDR_IRQ_STATUS) ? access_wdata[3:0] : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_strobe && access_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= access_wdata[3:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // frame registers
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_base <= '0;
      pass_last <= '0;
      row_last <= '0;
      coef_a <= '0;
      coef_low_b <= '0;
      shift <= '0;
    end else if (frame_write) begin
      case (access_addr)
        ADDR_FRAME_BASE_LO: frame_base[26:0] <= access_wdata[31:5];
        ADDR_FRAME_BASE_HI: frame_base[34:27] <= access_wdata[7:0];
        ADDR_FRAME_SIZE: begin
          pass_last <= access_wdata[6:0];
          row_last <= access_wdata[25:16];
        end
        ADDR_COEF_A: coef_a <= access_wdata;
        ADDR_COEF_B: begin
          coef_low_b <= access_wdata[15:0];
          shift <= access_wdata[19:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign coef = {coef_low_b, coef_a};

  // read data
  always_ff @(posedge clk) begin
    if (rst) begin
      access_rdata <= '0;
    end else if (access_valid) begin
      case (access_addr)
        ADDR_CTRL: access_rdata <= {31'd0, tile_power};
        ADDR_STATUS: access_rdata <= {28'd0, power_ack, power_busy, tiles_on, busy};
        ADDR_IRQ_STATUS: access_rdata <= {28'd0, irq_status};
        ADDR_IRQ_ENABLE: access_rdata <= {28'd0, irq_enable};
        ADDR_FRAME_BASE_LO: access_rdata <= {frame_base[26:0], 5'd0};
        ADDR_FRAME_BASE_HI: access_rdata <= {24'd0, frame_base[34:27]};
        ADDR_FRAME_SIZE: access_rdata <= {6'd0, row_last, 9'd0, pass_last};
        ADDR_COEF_A: access_rdata <= coef_a;
        ADDR_COEF_B: access_rdata <= {12'd0, shift, coef_low_b};
        default: access_rdata <= '0;
      endcase
    end
  end

  // settings per tile column, copies of reset registers
  for (genvar c = 0; c < 4; c++) begin : g_column
    always_ff @(posedge clk) begin
      cfg_coef[c] <= coef;
      cfg_shift[c] <= shift;
      cfg_rows[c] <= row_last;
    end
  end

endmodule
