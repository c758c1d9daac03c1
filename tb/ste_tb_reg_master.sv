`timescale 1ns/1ps

module ste_tb_reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        checks_on,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq
);

  localparam int ACK_TIMEOUT = 400;
  localparam real DRIVE_NS = 0.1;

  int          error_count;
  real         ack_time;

  logic        last_req;
  logic        older_req;
  logic        last_ack;
  logic        last_write;
  logic [31:0] last_rdata;
  logic        last_reset;
  logic        older_reset;
  logic        oldest_reset;

  initial begin
    error_count = 0;
    ack_time = 0.0;
    last_req = 0;
    older_req = 0;
    last_ack = 0;
    last_write = 0;
    last_rdata = '0;
    last_reset = 1;
    older_reset = 1;
    oldest_reset = 1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  task automatic fail(input string message);
    error_count++;
    $display("%t ERROR reg: %s", $realtime, message);
  endtask

  // One four-phase transfer, completed = 0 when reg_rst_n drops it. The port is driven and read
  // DRIVE_NS after each edge, which keeps the bench free of races with the design's flops.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 0;
    read_data = '0;
    ack_time = 0.0;
    @(posedge reg_clk);
    #(DRIVE_NS);
    if (!reg_rst_n)
      return;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      #(DRIVE_NS);
      if (!reg_rst_n) begin
        reg_req = 0;
        return;
      end
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", address));
      reg_req = 0;
      return;
    end
    read_data = reg_rdata;
    ack_time = $realtime;
    reg_req = 0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      #(DRIVE_NS);
      if (!reg_rst_n) begin
        completed = 1;
        return;
      end
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after %s of 0x%02h", write ? "write" : "read", address));
    completed = 1;
  endtask

  // four-phase rules seen from the port
  always @(posedge reg_clk) begin
    if (checks_on) begin
      // The master drops reg_req on the first edge of a register reset, yet reg_ack may still rise on
      // the second edge because it clears only from the third.
      if (reg_ack === 1'b1 && last_ack !== 1'b1 && !last_req && !(older_req && last_reset && older_reset))
        fail("reg_ack rose without reg_req");
      if (reg_ack === 1'b0 && last_ack === 1'b1 && last_req && !last_reset && reg_rst_n && core_rst_n)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && last_ack === 1'b1 && !last_write && reg_rdata !== last_rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", last_rdata, reg_rdata));

      // The value seen here is the one the previous edge left, so three reset samples mean reg_ack
      // has had three edges of the reset to clear.
      if (reg_ack !== 1'b0 && last_reset && older_reset && oldest_reset)
        fail("reg_ack high three edges into a reset");
    end
    older_req = last_req;
    last_req = reg_req;
    last_ack = reg_ack;
    last_write = reg_write;
    last_rdata = reg_rdata;
    oldest_reset = older_reset;
    older_reset = last_reset;
    last_reset = !reg_rst_n || !core_rst_n;
  end

endmodule
