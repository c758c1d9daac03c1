module ste_out_merge (
  input  logic         clk,
  input  logic         rst,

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

  output logic         write_valid,
  output logic         write_last,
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
  localparam int WIDTH = 545;

  // tile edge registers
  logic [63:0] edge_data [8];
  logic [3:0]  edge_keep [8];
  logic [7:0]  edge_valid;
  logic [7:0]  edge_last;

  for (genvar t = 0; t < 8; t++) begin : g_edge
    always_ff @(posedge clk) begin
      if (local_rst) begin
        edge_valid[t] <= 1'b0;
        edge_last[t] <= 1'b0;
        edge_keep[t] <= '0;
        edge_data[t] <= '0;
      end else begin
        edge_valid[t] <= tile_valid[t];
        if (tile_valid[t]) begin
          edge_last[t] <= tile_last[t];
          edge_keep[t] <= tile_keep[t];
          edge_data[t] <= tile_data[t];
        end
      end
    end
  end

  // merged beat
  logic [WIDTH-1:0] beat;
  logic [511:0]     beat_data;
  logic [31:0]      beat_keep;
  logic             beat_last;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      write_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_keep <= '0;
      beat_data <= '0;
    end else begin
      write_valid <= edge_valid[0];
      if (edge_valid[0]) begin
        beat_last <= |edge_last;
        for (int t = 0; t < 8; t++) begin
          beat_keep[4*t +: 4] <= edge_keep[t];
          beat_data[64*t +: 64] <= edge_data[t];
        end
      end
    end
  end

  // the last flag of a frame that is aborting is dropped on the way in
  assign write_last = beat_last;
  assign beat = {beat_last && !aborting, beat_keep, beat_data};

  // output fifo, the output register is its sixteenth entry
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] head;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       count;
  logic             load;
  logic             bypass;
  logic             push;
  logic             pull;
  logic             pop;

  assign pop = pix_valid && pix_ready;
  assign load = !pix_valid || pix_ready;
  assign bypass = load && (count == 4'd0) && write_valid;
  assign push = write_valid && !bypass;
  assign pull = load && (count != 4'd0);

  // every beat is written at the write pointer, a bypassed one is not counted
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_valid && write_pointer == 4'(i)) begin
        entry[i] <= beat;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 4'(i)) begin
        head = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 1'b1;
      end
      if (pull) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 1'b1;
      end
      count <= count + {3'd0, push} - {3'd0, pull};
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      pix_valid <= 1'b0;
      pix_last <= 1'b0;
      pix_keep <= '0;
      pix_data <= '0;
    end else if (load) begin
      pix_valid <= (count != 4'd0) || write_valid;
      if (count != 4'd0) begin
        {pix_last, pix_keep, pix_data} <= head;
      end else if (write_valid) begin
        {pix_last, pix_keep, pix_data} <= beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      beat_written <= 1'b0;
      credit_return <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      beat_written <= write_valid;
      credit_return <= pop;
      frame_done <= pop && pix_last;
    end
  end

  assign idle = !pix_valid && (count == 4'd0) && !write_valid && (edge_valid == 8'd0);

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
      assert (!(push && count == 4'(DEPTH)))
        else $error("output fifo overflow");
    end
  end

endmodule
