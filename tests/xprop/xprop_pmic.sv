module xprop_pmic (
  input  logic pwr_st_req,
  output logic pwr_st_ack,
  output logic vdd_st
);

  timeunit 1ns;
  timeprecision 1ps;

  int rise_ns = 150;
  int ack_ns = 60;
  int fall_ns = 100;
  bit hold_off = 0;
  int ups = 0;
  int downs = 0;
  int losses = 0;

  task automatic configure(input int rise, input int ack, input int fall);
    rise_ns = rise;
    ack_ns = ack;
    fall_ns = fall;
  endtask

  // the rail collapses, and the acknowledge falls with it
  task automatic collapse();
    vdd_st = 1'b0;
    pwr_st_ack = 1'b0;
    losses++;
  endtask

  initial begin
    pwr_st_ack = 1'b0;
    vdd_st = 1'b0;
    forever begin
      wait (pwr_st_req === 1'b1 && !hold_off);
      #(rise_ns * 1ns);
      if (pwr_st_req === 1'b1 && !hold_off) begin
        // the rail first, the acknowledge once it is good
        vdd_st = 1'b1;
        #(ack_ns * 1ns);
        if (vdd_st && pwr_st_req === 1'b1) begin
          pwr_st_ack = 1'b1;
          ups++;
        end
        wait (pwr_st_req !== 1'b1 || !vdd_st);
        if (vdd_st) begin
          // switched off after the request falls
          #(fall_ns * 1ns);
          vdd_st = 1'b0;
          pwr_st_ack = 1'b0;
          downs++;
        end else begin
          // a collapsed rail stays down until the request is withdrawn
          wait (pwr_st_req !== 1'b1);
        end
      end
    end
  end

endmodule
