module ste_halo_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        read,
  input  logic        read_zero,
  input  logic [9:0]  read_row,
  input  logic        write,
  input  logic [9:0]  write_row,

  input  logic [47:0] edge_data,
  input  logic        edge_valid,
  input  logic        edge_open,
  output logic [47:0] halo_data,
  output logic        halo_valid
);

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  logic [3:0]   ram_select;
  logic         ram_write;
  logic [7:0]   ram_address;

  // rows of the right edge, in arrival order
  logic [191:0] edge_rows;
  logic [1:0]   edge_index;
  logic [3:0]   edge_fresh;

  always_ff @(posedge clk) begin
    if (local_rst || clear) begin
      edge_index <= '0;
      edge_fresh <= '0;
    end else begin
      if (edge_valid) begin
        edge_index <= edge_index + 1'b1;
      end
      if (ram_write) begin
        edge_fresh <= '0;
      end else if (edge_valid) begin
        edge_fresh[edge_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      edge_rows <= '0;
    end else if (edge_valid) begin
      for (int row = 0; row < 4; row++) begin
        if (edge_index == 2'(row)) begin
          edge_rows[48*row +: 48] <= edge_data;
        end
      end
    end
  end

  // a power loss closes the clamps before the steps stop, so rows can go missing until the clear
  logic edge_lost;

  always_ff @(posedge clk) begin
    if (local_rst || clear) begin
      edge_lost <= 1'b0;
    end else if (!edge_open) begin
      edge_lost <= 1'b1;
    end
  end

  // one stage from the sequencer, then the macro request
  logic       read_mid;
  logic       zero_mid;
  logic       write_mid;
  logic [9:0] read_row_mid;
  logic [9:0] write_row_mid;
  logic       zero_request;
  logic       read_request;
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    if (local_rst || clear) begin
      read_mid <= 1'b0;
      zero_mid <= 1'b0;
      write_mid <= 1'b0;
      read_row_mid <= '0;
      write_row_mid <= '0;
    end else begin
      read_mid <= read;
      zero_mid <= read_zero;
      write_mid <= write;
      read_row_mid <= read_row;
      write_row_mid <= write_row;
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst || clear) begin
      ram_select <= '0;
      ram_write <= 1'b0;
      ram_address <= '0;
      zero_request <= 1'b0;
      read_request <= 1'b0;
      read_bank <= '0;
    end else begin
      ram_select <= '0;
      ram_write <= 1'b0;
      zero_request <= read_mid && zero_mid;
      read_request <= read_mid && !zero_mid;
      if (write_mid) begin
        ram_select[write_row_mid[1:0]] <= 1'b1;
        ram_write <= 1'b1;
        ram_address <= write_row_mid[9:2];
      end else if (read_mid && !zero_mid) begin
        ram_select[read_row_mid[1:0]] <= 1'b1;
        ram_address <= read_row_mid[9:2];
        read_bank <= read_row_mid[1:0];
      end
    end
  end

  // four banks of three macros, entry n in bank n mod 4 at address n / 4
  logic [191:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar m = 0; m < 3; m++) begin : g_macro
      ste_sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (ram_select[b]),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (edge_rows[64*m +: 64]),
        .read_data    (bank_data[b][64*m +: 64])
      );
    end
  end

  // read data out to tile 0, one row a cycle
  logic         data_ready;
  logic         data_zero;
  logic [1:0]   data_bank;
  logic [191:0] send_rows;
  logic [2:0]   send_left;

  always_ff @(posedge clk) begin
    if (local_rst || clear) begin
      data_ready <= 1'b0;
      data_zero <= 1'b0;
      data_bank <= '0;
    end else begin
      data_ready <= read_request || zero_request;
      data_zero <= zero_request;
      data_bank <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst || clear) begin
      send_rows <= '0;
      send_left <= '0;
      halo_valid <= 1'b0;
      halo_data <= '0;
    end else begin
      halo_valid <= 1'b0;
      if (data_ready) begin
        send_rows <= data_zero ? 192'd0 : bank_data[data_bank];
        send_left <= 3'd4;
      end else if (send_left != 3'd0) begin
        halo_valid <= 1'b1;
        halo_data <= send_rows[47:0];
        send_rows <= {48'd0, send_rows[191:48]};
        send_left <= send_left - 1'b1;
      end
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
      assert (!(read_mid && !zero_mid && write_mid))
        else $error("halo store read and write in one cycle");
      assert (!(ram_write && !edge_lost && edge_open && edge_fresh != 4'b1111))
        else $error("halo store write before all four edge rows arrived");
      assert (!(data_ready && send_left != 3'd0))
        else $error("halo store read while the last one is still sent");
    end
  end

endmodule
