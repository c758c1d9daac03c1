module ste_halo_relay (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] sender_data [7],
  input  logic [6:0]  sender_valid,
  output logic [47:0] receiver_data [7],
  output logic [6:0]  receiver_valid
);

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // link k runs from tile k to tile k+1, link 3 crosses the spine
  for (genvar k = 0; k < 7; k++) begin : g_link
    logic [47:0] near_data;
    logic        near_valid;

    always_ff @(posedge clk) begin
      if (local_rst) begin
        near_valid <= 1'b0;
      end else begin
        near_valid <= sender_valid[k];
      end
    end

    // the receiver takes the data only with its valid
    always_ff @(posedge clk) begin
      near_data <= sender_data[k];
    end

    if (k == 3) begin : g_spine
      logic [47:0] far_data;
      logic        far_valid;

      always_ff @(posedge clk) begin
        if (local_rst) begin
          far_valid <= 1'b0;
        end else begin
          far_valid <= near_valid;
        end
      end

      always_ff @(posedge clk) begin
        far_data <= near_data;
      end

      assign receiver_data[k] = far_data;
      assign receiver_valid[k] = far_valid;
    end else begin : g_row
      assign receiver_data[k] = near_data;
      assign receiver_valid[k] = near_valid;
    end
  end

endmodule
