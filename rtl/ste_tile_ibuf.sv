module ste_tile_ibuf
  import ste_pkg::*;
#(
  parameter int PORTS = LANES + 1
) (
  input  logic                     core_clk,
  input  logic                     rst,
  input  logic                     clear,
  input  logic                     scan_en,
  input  logic [STE_BEAT_BITS-1:0] in_data,
  input  logic                     in_valid,
  output logic                     in_credit,
  input  logic [7:0]               read_address [PORTS],
  output logic [31:0]              read_data [PORTS],
  input  logic                     free,
  input  logic [4:0]               free_until,
  output logic [4:0]               filled,
  output logic [4:0]               free_beat
);

  localparam logic [4:0] LAST_BEAT = 5'(STE_IBUF_BEATS - 1);

  // edge registers
  logic [STE_BEAT_BITS-1:0] data_edge;
  logic                     valid_edge;

  always_ff @(posedge core_clk) begin
    data_edge <= in_data;
    valid_edge <= in_valid & ~rst;
  end

  // beat storage, one clock gate per beat
  logic [4:0]               write_beat;
  logic [STE_BEAT_BITS-1:0] beats [STE_IBUF_BEATS];

  for (genvar b = 0; b < STE_IBUF_BEATS; b++) begin : g_beat
    logic beat_clk;

    ste_icg u_beat_gate (
      .clk         (core_clk),
      .enable      (valid_edge && write_beat == 5'(b)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    logic [STE_BEAT_BITS-1:0] stored;

    always_ff @(posedge beat_clk) begin
      stored <= data_edge;
    end

    assign beats[b] = stored;
  end

  // read ports, the address is registered as one-hot beat and word selects
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [STE_IBUF_BEATS-1:0] beat_select;
    logic [STE_BEAT_WORDS-1:0] word_select;
    logic [31:0]               beat_word [STE_IBUF_BEATS];

    always_ff @(posedge core_clk) begin
      for (int b = 0; b < STE_IBUF_BEATS; b++) begin
        beat_select[b] <= read_address[p][7:3] == 5'(b);
      end
      for (int w = 0; w < STE_BEAT_WORDS; w++) begin
        word_select[w] <= read_address[p][2:0] == 3'(w);
      end
    end

    always_comb begin
      read_data[p] = 32'd0;
      for (int b = 0; b < STE_IBUF_BEATS; b++) begin
        beat_word[b] = 32'd0;
        for (int w = 0; w < STE_BEAT_WORDS; w++) begin
          beat_word[b] = beat_word[b] | (beats[b][32 * w +: 32] & {32{word_select[w]}});
        end
        read_data[p] = read_data[p] | (beat_word[b] & {32{beat_select[b]}});
      end
    end
  end

  // pointers and credits
  logic [4:0] free_count;
  logic [5:0] filled_next;
  logic [5:0] credits_pending;

  always_comb begin
    free_count = 5'd0;
    if (free) begin
      free_count = (free_until >= free_beat) ? free_until - free_beat : free_until + 5'(STE_IBUF_BEATS) - free_beat;
    end
    filled_next = 6'(filled) + 6'(valid_edge) - 6'(free_count);
  end

  always_ff @(posedge core_clk) begin
    if (rst | clear) begin
      write_beat <= 5'd0;
      free_beat <= 5'd0;
      filled <= 5'd0;
      credits_pending <= 6'd0;
      in_credit <= 1'b0;
    end else begin
      if (valid_edge) begin
        write_beat <= (write_beat == LAST_BEAT) ? 5'd0 : write_beat + 5'd1;
      end
      if (free) begin
        free_beat <= free_until;
      end
      filled <= filled_next[4:0];
      credits_pending <= credits_pending + 6'(free_count) - 6'(credits_pending != 6'd0);
      in_credit <= credits_pending != 6'd0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk) begin
    if (!rst && !clear) begin
      assert (filled_next <= 6'(STE_IBUF_BEATS))
        else $error("input buffer overflow");
    end
  end
`endif

endmodule
