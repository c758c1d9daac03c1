module ste_out_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [63:0]  tile_data [8],
  input  logic [3:0]   tile_keep [8],
  input  logic [7:0]   tile_valid,
  input  logic [7:0]   tile_last,
  input  logic         aborting,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [511:0] pix_data,
  output logic [31:0]  pix_keep,
  output logic         pix_last,

  output logic         last_edge,
  output logic         beat_written,
  output logic         credit_return,
  output logic         frame_done,
  output logic         idle
);

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  localparam int DEPTH = 15;
  localparam int WIDTH = 521;

  // tile edge registers
  logic [63:0] edge_data [8];
  logic [7:0]  edge_keep;
  logic [7:0]  edge_valid;
  logic [7:0]  edge_last;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      edge_valid <= '0;
    end else begin
      edge_valid <= tile_valid;
    end
  end

  // A tile holds its outputs from one step to the next, and all four rows of a column share one keep bit,
  // so the data registers load every cycle without reset and keep one bit per tile.
  for (genvar t = 0; t < 8; t++) begin : g_edge
    always_ff @(posedge clk) begin
      edge_data[t] <= tile_data[t];
      edge_keep[t] <= tile_keep[t][0];
      edge_last[t] <= tile_last[t];
    end
  end

  assign last_edge = edge_valid[0] && (edge_last != 8'd0);

  // merged beat
  logic             write_valid;
  logic [511:0]     beat_data;
  logic [7:0]       beat_keep;
  logic             beat_last;
  logic [WIDTH-1:0] beat;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= edge_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= |edge_last;
    beat_keep <= edge_keep;
    for (int t = 0; t < 8; t++) begin
      beat_data[64*t +: 64] <= edge_data[t];
    end
  end

  // the last flag of a frame that is aborting is dropped on the way in
  assign beat = {beat_last && !aborting, beat_keep, beat_data};

  // fifo control
  // Every beat is written at the write slot. A beat that goes straight to the output register moves
  // the read slot along with it, so the write slot never waits for pix_ready.
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [3:0]       count;
  logic             stored;
  logic             load;
  logic             fill;

  assign load = !pix_valid || pix_ready;
  assign fill = load && (stored || write_valid);

  // next count for either value of load, so that pix_ready only picks one
  logic [3:0] count_hold;
  logic [3:0] count_load;
  logic       stored_hold;
  logic       stored_load;

  assign count_hold = count + {3'd0, write_valid};
  assign count_load = stored ? count + {3'd0, write_valid} - 4'd1 : 4'd0;
  assign stored_hold = stored || write_valid;
  assign stored_load = stored && (count != 4'd1 || write_valid);

  always_ff @(posedge clk) begin
    if (local_rst) begin
      write_slot <= DEPTH'(1);
      count <= '0;
      stored <= 1'b0;
    end else begin
      if (write_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      count <= load ? count_load : count_hold;
      stored <= load ? stored_load : stored_hold;
    end
  end

  // storage
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    ste_icg u_gate (
      .clk         (clk),
      .enable      (write_valid && write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat;
    end

    assign entry[i] = data;
  end

  // output register, loaded from the oldest entry or straight from the beat
  logic [WIDTH-1:0] out_next;
  logic [DEPTH-1:0] take_entry;
  logic             take_beat;
  logic             out_clk;
  logic [7:0]       out_keep;

  // selecting nothing during reset loads zeros, which saves a reset gate on every bit
  assign take_entry = read_slot & {DEPTH{stored && !local_rst}};
  assign take_beat = !stored && !local_rst;

  always_comb begin
    out_next = beat & {WIDTH{take_beat}};
    for (int i = 0; i < DEPTH; i++) begin
      out_next = out_next | (entry[i] & {WIDTH{take_entry[i]}});
    end
  end

  ste_icg u_out_gate (
    .clk         (clk),
    .enable      (fill || local_rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // the read slot shares the output register's gate
  always_ff @(posedge out_clk) begin
    {pix_last, out_keep, pix_data} <= out_next;
    if (local_rst) begin
      read_slot <= DEPTH'(1);
    end else begin
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_keep
    assign pix_keep[4*t +: 4] = {4{out_keep[t]}};
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      pix_valid <= 1'b0;
    end else if (load) begin
      pix_valid <= stored || write_valid;
    end
  end

  // handshake results
  always_ff @(posedge clk) begin
    if (local_rst) begin
      beat_written <= 1'b0;
      credit_return <= 1'b0;
      frame_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      beat_written <= write_valid;
      credit_return <= pix_valid && pix_ready;
      frame_done <= pix_valid && pix_ready && pix_last;
      idle <= !pix_valid && !stored && !write_valid && (edge_valid == 8'd0);
    end
  end

  // checks
  // checks start once the reset has been seen
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (local_rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !local_rst) begin
      assert (tile_valid == 8'd0 || tile_valid == 8'hFF)
        else $error("tiles raised out_valid in different cycles: %b", tile_valid);
      for (int t = 0; t < 8; t++) begin
        assert (!tile_valid[t] || tile_keep[t] == {4{tile_keep[t][0]}})
          else $error("tile %0d keeps part of a column: %b", t, tile_keep[t]);
      end
      assert (!(write_valid && !load && count == 4'(DEPTH)))
        else $error("output fifo overflow");
    end
  end

endmodule
