module ste_out_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic [63:0]  tile_data [8],
  input  logic [3:0]   tile_keep [8],
  input  logic [7:0]   tile_valid,
  input  logic [7:0]   tile_last,
  input  logic         aborting,
  input  logic         tiles_live,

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
  logic             write_live;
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

  // A fall of pwr_st_ack closes the clamps at once. Where the power controller's hold synchronizer
  // takes the fall no later than the edge registers, its output falls before a beat taken from the
  // closed clamps reaches this point, and that beat and every later one are dropped.
  assign write_live = write_valid && tiles_live;

  // fifo control
  // Every beat is written at the write slot. A beat that goes straight to the output register moves
  // the read slot along with it, so the write slot never waits for pix_ready.
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [3:0]       count;
  logic             stored;
  logic             out_valid;
  logic             load;
  logic             pending;

  assign load = !out_valid || pix_ready;
  assign pending = stored || write_live;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      write_slot <= DEPTH'(1);
    end else if (write_live) begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  // Each register behind pix_ready gets both of its next values from registers, reset included, and
  // pix_ready only selects. A register that waits loads as if pix_ready were high while out_valid is low.
  // The values are kept nets because synthesis otherwise folds the select into an enable term that
  // puts two gates behind the pin.
  (* keep *) logic [3:0] count_ready;
  (* keep *) logic [3:0] count_wait;
  (* keep *) logic       stored_ready;
  (* keep *) logic       stored_wait;
  (* keep *) logic       valid_ready;
  (* keep *) logic       valid_wait;

  logic [3:0] count_step;
  logic       stored_step;

  assign count_step = stored ? count + {3'd0, write_live} - 4'd1 : 4'd0;
  assign stored_step = stored && (count != 4'd1 || write_live);
  assign count_ready = local_rst ? 4'd0 : count_step;
  assign count_wait = local_rst ? 4'd0 : out_valid ? count + {3'd0, write_live} : count_step;
  assign stored_ready = stored_step && !local_rst;
  assign stored_wait = (out_valid ? pending : stored_step) && !local_rst;
  assign valid_ready = pending && !local_rst;
  assign valid_wait = (out_valid || pending) && !local_rst;

  always_ff @(posedge clk) begin
    count <= pix_ready ? count_ready : count_wait;
    stored <= pix_ready ? stored_ready : stored_wait;
    out_valid <= pix_ready ? valid_ready : valid_wait;
  end

  // port gate
  // The merge's reset reaches out_valid on the fourth edge of the reset, so the port also passes a gate
  // whose register the port's reset clears at once. The register opens again with the merge, and its
  // input is then still 0, so its reset ends safely at any phase.
  logic stream_open;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      stream_open <= 1'b0;
    end else begin
      stream_open <= !local_rst;
    end
  end

  assign pix_valid = out_valid && stream_open;

  // storage
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    ste_icg u_gate (
      .clk         (clk),
      .enable      (write_live && write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat;
    end

    assign entry[i] = data;
  end

  // output register, loaded from the oldest entry or straight from the beat
  (* keep *) logic [WIDTH-1:0] out_next;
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

  // the gate opens whenever a beat waits, and pix_ready decides at the register whether it loads
  logic out_hold;

  (* keep *) logic [WIDTH-1:0] out_wait;
  (* keep *) logic [DEPTH-1:0] slot_ready;
  (* keep *) logic [DEPTH-1:0] slot_wait;

  assign out_hold = out_valid && !local_rst;
  assign out_wait = out_hold ? {pix_last, out_keep, pix_data} : out_next;
  assign slot_ready = local_rst ? DEPTH'(1) : {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
  assign slot_wait = out_hold ? read_slot : slot_ready;

  ste_icg u_out_gate (
    .clk         (clk),
    .enable      (pending || local_rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // the read slot shares the output register's gate
  always_ff @(posedge out_clk) begin
    {pix_last, out_keep, pix_data} <= pix_ready ? out_next : out_wait;
    read_slot <= pix_ready ? slot_ready : slot_wait;
  end

  for (genvar t = 0; t < 8; t++) begin : g_keep
    assign pix_keep[4*t +: 4] = {4{out_keep[t]}};
  end

  // handshake results
  // The handshake is registered beside the pin and the credit goes back a cycle later, so that no
  // path runs from pix_ready to the far sequencer. The loop then takes all 16 credits.
  logic taken;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      taken <= 1'b0;
      beat_written <= 1'b0;
      credit_return <= 1'b0;
      frame_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      taken <= pix_valid && pix_ready;
      beat_written <= write_live;
      credit_return <= taken;
      frame_done <= pix_valid && pix_ready && pix_last;
      idle <= !out_valid && !stored && !write_live && (edge_valid == 8'd0);
    end
  end

  // checks
  // Checks arm after eight consecutive cycles of reset. A reset register that powers up at 1 reads
  // as a reset for an edge or two before the reset pipeline has cleared the logic.
  logic checks_armed;
  logic [3:0] reset_cycles;

  initial checks_armed = 1'b0;
  initial reset_cycles = 4'd0;

  always @(posedge clk) begin
    if (!local_rst) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (local_rst && reset_cycles >= 4'd7) begin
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
      assert (!(write_live && !load && count == 4'(DEPTH)))
        else $error("output fifo overflow");
    end
  end

endmodule
