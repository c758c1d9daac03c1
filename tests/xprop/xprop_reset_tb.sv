module xprop_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ERROR_LIMIT = 20;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         pix_valid;
  logic [511:0] pix_data;
  logic [31:0]  pix_keep;
  logic         pix_last;
  logic         pwr_st_req;
  logic [17:0]  scan_out;

  bit checks_on = 1'b0;
  int error_count = 0;
  int cycles = 0;

  always #0.34ns core_clk = ~core_clk;
  always #2.5ns reg_clk = ~reg_clk;

  // every input that may be unknown by its protocol is left unknown
  latite_ste u_dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_write   (1'bx),
    .reg_addr    ('x),
    .reg_wdata   ('x),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_rdata   ('x),
    .axi_rresp   ('x),
    .axi_rlast   (1'bx),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .pix_valid   (pix_valid),
    .pix_ready   (1'b1),
    .pix_data    (pix_data),
    .pix_keep    (pix_keep),
    .pix_last    (pix_last),
    .pwr_st_req  (pwr_st_req),
    .pwr_st_ack  (1'b0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out)
  );

  always @(negedge core_clk) begin
    if (checks_on) begin
      cycles++;
      if ($isunknown({reg_ack, reg_irq, axi_arvalid, axi_rready, pix_valid, pix_last, pwr_st_req})) begin
        error_count++;
        if (error_count <= ERROR_LIMIT) begin
          $error("%t control output unknown: reg_ack %b reg_irq %b axi_arvalid %b axi_rready %b pix_valid %b pix_last %b pwr_st_req %b",
                 $realtime, reg_ack, reg_irq, axi_arvalid, axi_rready, pix_valid, pix_last, pwr_st_req);
        end
      end
    end
  end

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #((20 + $urandom_range(0, 20)) * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    #((20 + $urandom_range(0, 20)) * 1ns);
    reg_rst_n = 1'b1;
  endtask

  initial begin
    #20ns;
    checks_on = 1'b1;
    fork
      #($urandom_range(0, 30) * 1ns) core_rst_n = 1'b1;
      #($urandom_range(0, 30) * 1ns) reg_rst_n = 1'b1;
    join
    #(500ns);
    pulse_reg_reset();
    #(300ns);
    pulse_core_reset();
    #(500ns);
    $display("xprop reset: %0d cycles checked, %0d errors", cycles, error_count);
    if (error_count > 0) begin
      $error("xprop reset: FAIL");
    end else begin
      $display("xprop reset: PASS");
    end
    $finish;
  end

endmodule
