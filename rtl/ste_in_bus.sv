module ste_in_bus (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   beat_valid,
  input  logic [255:0] beat_data,
  output logic [255:0] in_data [8],
  output logic [7:0]   in_valid
);

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // column c holds tiles c and 7-c, the fetch register serves column 0
  logic [255:0] stage_data [4];
  logic [7:0]   stage_valid [4];

  assign stage_data[0] = beat_data;
  assign stage_valid[0] = beat_valid;

  for (genvar c = 1; c < 4; c++) begin : g_stage
    localparam logic [7:0] FARTHER = 8'((16'hFF << c) & (16'hFF >> c));
    logic [7:0] onward;

    assign onward = stage_valid[c-1] & FARTHER;

    always_ff @(posedge clk) begin
      if (local_rst) begin
        stage_valid[c] <= '0;
      end else begin
        stage_valid[c] <= onward;
      end
    end

    logic         stage_clk;
    logic [255:0] data;

    ste_icg u_gate (
      .clk         (clk),
      .enable      (onward != 8'd0),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_data[c-1];
    end

    assign stage_data[c] = data;
  end

  for (genvar c = 0; c < 4; c++) begin : g_tap
    assign in_data[c] = stage_data[c];
    assign in_data[7-c] = stage_data[c];
    assign in_valid[c] = stage_valid[c][c];
    assign in_valid[7-c] = stage_valid[c][7-c];
  end

endmodule
