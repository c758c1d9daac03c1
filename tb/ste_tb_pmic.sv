`timescale 1ns/1ps

module ste_tb_pmic (
  input  logic checks_on,
  input  logic pwr_st_req,
  output logic pwr_st_ack
);

  int  rise_ns;
  int  fall_ns;
  int  elapsed_ns;
  bit  lost;
  bit  dipping;
  int  error_count;

  initial begin
    rise_ns = 100;
    fall_ns = 100;
    elapsed_ns = 0;
    lost = 0;
    dipping = 0;
    error_count = 0;
    pwr_st_ack = 0;
  end

  task automatic configure(input int rise, input int fall);
    rise_ns = rise;
    fall_ns = fall;
  endtask

  // the rail collapses and stays down until the request is withdrawn
  task automatic lose();
    lost = 1;
    pwr_st_ack = 0;
    elapsed_ns = 0;
  endtask

  // the rail drops out for low_ns and recovers while the request stays high
  task automatic dip(input real low_ns);
    dipping = 1;
    pwr_st_ack = 0;
    #(low_ns);
    if (pwr_st_req === 1'b1)
      pwr_st_ack = 1;
    dipping = 0;
    elapsed_ns = 0;
  endtask

  always @(posedge pwr_st_req) begin
    if (checks_on && pwr_st_ack) begin
      error_count++;
      $display("%t ERROR pmic: pwr_st_req rose while pwr_st_ack was still high", $realtime);
    end
  end

  // the rail is modelled in steps of 10 ns
  always begin
    #10;
    if (dipping) begin
      elapsed_ns = 0;
    end else if (lost) begin
      if (pwr_st_req !== 1'b1)
        lost = 0;
    end else if (pwr_st_req === 1'b1 && !pwr_st_ack) begin
      elapsed_ns += 10;
      if (elapsed_ns >= rise_ns) begin
        pwr_st_ack = 1;
        elapsed_ns = 0;
      end
    end else if (pwr_st_req !== 1'b1 && pwr_st_ack) begin
      elapsed_ns += 10;
      if (elapsed_ns >= fall_ns) begin
        pwr_st_ack = 0;
        elapsed_ns = 0;
      end
    end else begin
      elapsed_ns = 0;
    end
  end

endmodule
