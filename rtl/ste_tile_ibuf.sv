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
  output logic [2:0]               phase,
  input  logic                     read_valid [PORTS],
  input  logic [7:0]               read_address [PORTS],
  output logic [31:0]              read_data [PORTS],
  input  logic                     free,
  input  logic [4:0]               free_until,
  output logic [4:0]               filled,
  output logic [4:0]               free_beat
);

  localparam logic [4:0] LAST_BEAT = 5'(STE_IBUF_BEATS - 1);
  localparam int HEADER = PORTS - 1;

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= rst | clear;
  end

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

  // bank slots: in phase c, lane r owns bank (c + 2r) mod 8 and the header the odd offsets
  always_ff @(posedge core_clk) begin
    if (reset) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // word banks, each with a registered one-hot beat select from the owner of its slot
  logic [31:0] bank_data [STE_BEAT_WORDS];

  for (genvar w = 0; w < STE_BEAT_WORDS; w++) begin : g_bank
    logic [2:0]                offset;
    logic [4:0]                owner_beat;
    logic [STE_IBUF_BEATS-1:0] beat_select;

    always_comb begin
      offset = 3'(w) - phase;
      if (offset[0]) begin
        owner_beat = read_address[HEADER][7:3];
      end else begin
        owner_beat = read_address[3'(offset[2:1])][7:3];
      end
    end

    always_ff @(posedge core_clk) begin
      for (int b = 0; b < STE_IBUF_BEATS; b++) begin
        beat_select[b] <= owner_beat == 5'(b);
      end
    end

    always_comb begin
      bank_data[w] = 32'd0;
      for (int b = 0; b < STE_IBUF_BEATS; b++) begin
        bank_data[w] = bank_data[w] | (beats[b][32 * w +: 32] & {32{beat_select[b]}});
      end
    end
  end

  // read ports, data one cycle after the address
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [STE_BEAT_WORDS-1:0] word_select;

    always_ff @(posedge core_clk) begin
      for (int w = 0; w < STE_BEAT_WORDS; w++) begin
        word_select[w] <= read_address[p][2:0] == 3'(w);
      end
    end

    always_comb begin
      read_data[p] = 32'd0;
      for (int w = 0; w < STE_BEAT_WORDS; w++) begin
        read_data[p] = read_data[p] | (bank_data[w] & {32{word_select[w]}});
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
    if (reset) begin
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

  // Checks arm after eight consecutive cycles of reset. A reset register that powers up at 1 reads
  // as a reset for an edge or two before the reset pipeline has cleared the logic.
  logic checks_armed;
  logic [3:0] reset_cycles;

  initial checks_armed = 1'b0;
  initial reset_cycles = 4'd0;

  always @(posedge core_clk) begin
    if (!reset) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset && reset_cycles >= 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_armed && !reset) begin
      assert (filled_next <= 6'(STE_IBUF_BEATS))
        else $error("input buffer overflow");
      for (int p = 0; p < HEADER; p++) begin
        if (read_valid[p]) begin
          assert (read_address[p][2:0] == phase + 3'(2 * p))
            else $error("lane %0d read outside its bank slot", p);
        end
      end
      if (read_valid[HEADER]) begin
        assert (read_address[HEADER][0] != phase[0])
          else $error("header read outside its bank slots");
      end
      for (int p = 0; p < PORTS; p++) begin
        if (read_valid[p]) begin
          assert (read_address[p] < 8'(STE_IBUF_WORDS))
            else $error("read port %0d address beyond the buffer", p);
        end
      end
    end
  end

endmodule
