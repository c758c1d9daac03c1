module ste_tile_header
  import ste_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [9:0]  cfg_rows,
  input  logic [4:0]  filled,
  input  logic [4:0]  free_beat,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        handoff,
  input  logic        lane_take_ready [LANES],
  input  logic        lane_queue_done [LANES],
  output logic        take [LANES],
  output logic [7:0]  take_word [LANES],
  output logic [4:0]  take_offset [LANES],
  output logic [3:0]  take_words_left [LANES],
  output logic [3:0]  take_k,
  output logic        take_top,
  output logic [4:0]  take_block_beat,
  output logic        seq_ready
);

  localparam logic [7:0] LAST_WORD = 8'(STE_IBUF_WORDS - 1);

  function automatic logic [4:0] beat_add(input logic [4:0] beat, input logic [2:0] count);
    logic [5:0] sum;
    sum = 6'(beat) + 6'(count);
    beat_add = (sum >= 6'(STE_IBUF_BEATS)) ? 5'(sum - 6'(STE_IBUF_BEATS)) : sum[4:0];
  endfunction

  function automatic logic [4:0] beat_distance(input logic [4:0] beat, input logic [4:0] base);
    beat_distance = (beat >= base) ? beat - base : beat + 5'(STE_IBUF_BEATS) - base;
  endfunction

  function automatic logic [7:0] word_add(input logic [7:0] word, input logic [1:0] count);
    logic [8:0] sum;
    sum = 9'(word) + 9'(count);
    word_add = (sum > 9'(LAST_WORD)) ? 8'(sum - 9'(STE_IBUF_WORDS)) : sum[7:0];
  endfunction

  typedef enum logic [2:0] {
    CHECK,
    READ0,
    READ1,
    READ2,
    DECODE,
    PUSH
  } phase_t;

  phase_t     phase;
  logic [4:0] cursor_beat;
  logic [7:0] cursor_bit;
  logic [9:0] block_index;
  logic [31:0] header_words [3];
  logic [9:0] block_length;
  logic [9:0] row_offset [LANES];
  logic [3:0] block_k;

  // parsed block queue
  logic       queue_valid [2];
  logic [4:0] queue_start_beat [2];
  logic [4:0] queue_end_beat [2];
  logic [7:0] queue_word [2][LANES];
  logic [4:0] queue_offset [2][LANES];
  logic [3:0] queue_words_left [2][LANES];
  logic [3:0] queue_k [2];
  logic       queue_top [2];
  logic       taken [LANES];

  // header presence
  logic       header_carry;
  logic       header_present;
  logic [7:0] cursor_word;

  always_comb begin
    header_carry = 9'(cursor_bit) + 9'(STE_HEADER_BITS - 1) > 9'd255;
    header_present = beat_distance(beat_add(cursor_beat, 3'(header_carry)), free_beat) < filled;
    cursor_word = {cursor_beat, cursor_bit[7:5]};
    case (phase)
      READ0:   read_address = word_add(cursor_word, 2'd1);
      READ1:   read_address = word_add(cursor_word, 2'd2);
      default: read_address = cursor_word;
    endcase
  end

  // row starts of the decoded header
  logic [10:0] row_position [LANES];
  logic [9:0]  row_length [LANES];
  logic [5:0]  row_span [LANES];
  logic [7:0]  row_word [LANES];
  logic [3:0]  row_words_left [LANES];
  logic [2:0]  end_carry;
  logic [10:0] next_position;
  logic        pass_end;
  logic [4:0]  next_beat;
  logic [7:0]  next_bit;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      row_position[r] = 11'(cursor_bit) + 11'(row_offset[r]);
      row_length[r] = ((r == LANES - 1) ? block_length : row_offset[(r + 1) % LANES]) - row_offset[r];
      row_span[r] = 6'((11'(row_position[r][4:0]) + 11'(row_length[r]) + 11'd31) >> 5);
      row_word[r] = {beat_add(cursor_beat, row_position[r][10:8]), row_position[r][7:5]};
      if (row_span[r] <= 6'd3) begin
        row_words_left[r] = 4'd0;
      end else if (row_span[r] >= 6'd18) begin
        row_words_left[r] = 4'd15;
      end else begin
        row_words_left[r] = 4'(row_span[r] - 6'd3);
      end
    end
    end_carry = 3'((11'(cursor_bit) + 11'(block_length) - 11'd1) >> 8);
    next_position = 11'(cursor_bit) + 11'(block_length);
    pass_end = block_index == cfg_rows;
    if (pass_end && next_position[7:0] != 8'd0) begin
      next_beat = beat_add(cursor_beat, next_position[10:8] + 3'd1);
      next_bit = 8'd0;
    end else begin
      next_beat = beat_add(cursor_beat, next_position[10:8]);
      next_bit = next_position[7:0];
    end
  end

  // header walk
  logic [43:0] header;
  logic        push;
  logic        pop;

  assign header = 44'({header_words[2], header_words[1], header_words[0]} >> cursor_bit[4:0]);
  assign push = phase == PUSH;
  assign pop = handoff;

  always_ff @(posedge core_clk) begin
    if (rst | clear) begin
      phase <= CHECK;
      cursor_beat <= 5'd0;
      cursor_bit <= 8'd0;
      block_index <= 10'd0;
    end else begin
      case (phase)
        CHECK: begin
          if (header_present && !(queue_valid[1] && !pop)) begin
            phase <= READ0;
          end
        end
        READ0: begin
          header_words[0] <= read_data;
          phase <= READ1;
        end
        READ1: begin
          header_words[1] <= read_data;
          phase <= READ2;
        end
        READ2: begin
          header_words[2] <= read_data;
          phase <= DECODE;
        end
        DECODE: begin
          block_length <= header[9:0];
          row_offset[0] <= 10'(STE_HEADER_BITS);
          row_offset[1] <= header[19:10];
          row_offset[2] <= header[29:20];
          row_offset[3] <= header[39:30];
          block_k <= header[43:40];
          phase <= PUSH;
        end
        default: begin
          cursor_beat <= next_beat;
          cursor_bit <= next_bit;
          block_index <= pass_end ? 10'd0 : block_index + 10'd1;
          phase <= CHECK;
        end
      endcase
    end
  end

  // queue, head first
  logic push_slot;

  assign push_slot = pop ? queue_valid[1] : queue_valid[0];

  always_ff @(posedge core_clk) begin
    if (rst | clear) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (pop) begin
        queue_valid[0] <= queue_valid[1];
        queue_start_beat[0] <= queue_start_beat[1];
        queue_end_beat[0] <= queue_end_beat[1];
        queue_word[0] <= queue_word[1];
        queue_offset[0] <= queue_offset[1];
        queue_words_left[0] <= queue_words_left[1];
        queue_k[0] <= queue_k[1];
        queue_top[0] <= queue_top[1];
        queue_valid[1] <= 1'b0;
      end
      if (push) begin
        queue_valid[push_slot] <= 1'b1;
        queue_start_beat[push_slot] <= cursor_beat;
        queue_end_beat[push_slot] <= beat_add(cursor_beat, end_carry);
        for (int r = 0; r < LANES; r++) begin
          queue_word[push_slot][r] <= row_word[r];
          queue_offset[push_slot][r] <= row_position[r][4:0];
          queue_words_left[push_slot][r] <= row_words_left[r];
        end
        queue_k[push_slot] <= block_k;
        queue_top[push_slot] <= block_index == 10'd0;
      end
    end
  end

  // lanes take the head block
  logic head_present;
  logic all_taken;
  logic all_done;

  always_comb begin
    head_present = queue_valid[0] && beat_distance(queue_end_beat[0], free_beat) < filled;
    all_taken = 1'b1;
    all_done = 1'b1;
    for (int r = 0; r < LANES; r++) begin
      take[r] = head_present && !taken[r] && lane_take_ready[r];
      take_word[r] = queue_word[0][r];
      take_offset[r] = queue_offset[0][r];
      take_words_left[r] = queue_words_left[0][r];
      all_taken = all_taken && taken[r];
      all_done = all_done && lane_queue_done[r];
    end
    take_k = queue_k[0];
    take_top = queue_top[0];
    take_block_beat = queue_start_beat[0];
  end

  always_ff @(posedge core_clk) begin
    if (rst | clear) begin
      for (int r = 0; r < LANES; r++) begin
        taken[r] <= 1'b0;
      end
      seq_ready <= 1'b0;
    end else begin
      for (int r = 0; r < LANES; r++) begin
        taken[r] <= !pop && (taken[r] || take[r]);
      end
      seq_ready <= head_present && all_taken && all_done && !pop;
    end
  end

`ifndef SYNTHESIS
  logic ready_given;

  always_ff @(posedge core_clk) begin
    if (rst | clear) begin
      ready_given <= 1'b0;
    end else begin
      ready_given <= !pop && (ready_given || seq_ready);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst && !clear && pop) begin
      assert (ready_given || seq_ready)
        else $error("block row start without seq_ready");
    end
  end
`endif

endmodule
