module ste_clock_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_mode,
  input  logic tile_clock_enable,
  output logic [7:0] tile_clk,
  output logic core_rst
);

  logic [1:0] reset_sync;
  logic       reset_sync_n;
  logic [1:0] reset_pipe;

  // reset synchronizer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_sync <= 2'b00;
    end else begin
      reset_sync <= {reset_sync[0], 1'b1};
    end
  end

  assign reset_sync_n = scan_mode ? core_rst_n : reset_sync[1];

  // The synchronizer's flops clear at once, so only the first pipeline stage may see their output.
  always_ff @(posedge core_clk) begin
    reset_pipe <= {reset_pipe[0], !reset_sync_n};
  end

  assign core_rst = reset_pipe[1];

  // One gate for each tile, placed beside its clock pin, so that each gate sees the clock only the
  // tile's own tree ahead of the top's registers. The enable crosses the die to the gates, so each
  // gate takes it from a register of its own beside it, one cycle later. These registers have no
  // reset, since they follow the power controller's enable, which the reset clears.
  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic enable_hold;

    always_ff @(posedge core_clk) begin
      enable_hold <= tile_clock_enable;
    end

    ste_icg u_tile_icg (
      .clk         (core_clk),
      .enable      (enable_hold),
      .test_enable (scan_mode),
      .gated_clk   (tile_clk[t])
    );
  end
endmodule
