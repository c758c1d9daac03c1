module ste_tile_header
  import ste_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [9:0]  cfg_rows,
  input  logic [4:0]  filled,
  input  logic [4:0]  free_beat,
  input  logic        phase_odd,
  output logic        read_valid,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        handoff,
  input  logic        lane_take_ready [LANES],
  input  logic        lane_queue_done [LANES],
  output logic        take [LANES],
  output logic [7:0]  take_word [LANES],
  output logic [4:0]  take_offset [LANES],
  output logic [4:0]  take_span [LANES],
  output logic [3:0]  take_k [LANES],
  output logic        take_top [LANES],
  output logic [4:0]  take_block_beat [LANES],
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

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= rst | clear;
  end

  typedef enum logic [2:0] {
    CHECK,
    READ,
    DECODE,
    PLAN,
    PUSH
  } state_t;

  state_t      state;
  logic [4:0]  cursor_beat;
  logic [7:0]  cursor_bit;
  logic [9:0]  block_index;
  logic [31:0] header_words [3];
  logic [1:0]  issued;
  logic [1:0]  landed;
  logic        landing;
  logic [9:0]  block_length;
  logic [9:0]  row_offset [LANES];
  logic [3:0]  block_k;

  // parsed block queue
  logic       queue_valid [2];
  logic [4:0] queue_start_beat [2];
  logic [4:0] queue_end_beat [2];
  logic [7:0] queue_word [2][LANES];
  logic [4:0] queue_offset [2][LANES];
  logic [4:0] queue_span [2][LANES];
  logic [3:0] queue_k [2];
  logic       queue_top [2];
  logic       taken [LANES][2];

  // header presence
  logic       header_carry;
  logic       header_present;
  logic [7:0] cursor_word;

  // The three header words are read in the odd bank slots, one a cycle once in step. The request is
  // chosen for the next cycle's phase and leaves from a register.
  logic [7:0] request_address;
  logic       request;

  always_comb begin
    header_carry = 9'(cursor_bit) + 9'(STE_HEADER_BITS - 1) > 9'd255;
    header_present = beat_distance(beat_add(cursor_beat, 3'(header_carry)), free_beat) < filled;
    cursor_word = {cursor_beat, cursor_bit[7:5]};
    request_address = word_add(cursor_word, issued);
    request = state == READ && issued != 2'd3 && request_address[0] == phase_odd;
  end

  // row starts of the decoded header, registered a state before the push
  logic [10:0] row_position [LANES];
  logic [9:0]  row_length [LANES];
  logic [5:0]  row_span [LANES];
  logic [7:0]  row_word [LANES];
  logic [2:0]  end_carry;
  logic [10:0] next_position;
  logic        pass_end;
  logic [4:0]  next_beat;
  logic [7:0]  next_bit;

  always_ff @(posedge core_clk) begin
    if (state == PLAN) begin
      for (int r = 0; r < LANES; r++) begin
        row_position[r] <= 11'(cursor_bit) + 11'(row_offset[r]);
        row_length[r] <= ((r == LANES - 1) ? block_length : row_offset[(r + 1) % LANES]) - row_offset[r];
      end
      end_carry <= 3'((11'(cursor_bit) + 11'(block_length) - 11'd1) >> 8);
      next_position <= 11'(cursor_bit) + 11'(block_length);
      pass_end <= block_index == cfg_rows;
    end
  end

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      row_span[r] = 6'((11'(row_position[r][4:0]) + 11'(row_length[r]) + 11'd31) >> 5);
      row_word[r] = {beat_add(cursor_beat, row_position[r][10:8]), row_position[r][7:5]};
    end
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
  assign push = state == PUSH;
  assign pop = handoff;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      state <= CHECK;
      cursor_beat <= 5'd0;
      cursor_bit <= 8'd0;
      block_index <= 10'd0;
      issued <= 2'd0;
      landed <= 2'd0;
      landing <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= request;
      read_address <= request_address;
      landing <= read_valid;
      if (landing) begin
        header_words[landed] <= read_data;
        landed <= landed + 2'd1;
      end
      case (state)
        CHECK: begin
          issued <= 2'd0;
          landed <= 2'd0;
          if (header_present && !(queue_valid[1] && !pop)) begin
            state <= READ;
          end
        end
        READ: begin
          if (request) begin
            issued <= issued + 2'd1;
          end
          if (landing && landed == 2'd2) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          block_length <= header[9:0];
          row_offset[0] <= 10'(STE_HEADER_BITS);
          row_offset[1] <= header[19:10];
          row_offset[2] <= header[29:20];
          row_offset[3] <= header[39:30];
          block_k <= header[43:40];
          state <= PLAN;
        end
        PLAN: begin
          state <= PUSH;
        end
        default: begin
          cursor_beat <= next_beat;
          cursor_bit <= next_bit;
          block_index <= pass_end ? 10'd0 : block_index + 10'd1;
          state <= CHECK;
        end
      endcase
    end
  end

  // queue, head first
  logic push_slot;

  assign push_slot = pop ? queue_valid[1] : queue_valid[0];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (pop) begin
        queue_valid[0] <= queue_valid[1];
        queue_start_beat[0] <= queue_start_beat[1];
        queue_end_beat[0] <= queue_end_beat[1];
        queue_word[0] <= queue_word[1];
        queue_offset[0] <= queue_offset[1];
        queue_span[0] <= queue_span[1];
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
          queue_span[push_slot][r] <= (row_span[r] > 6'd31) ? 5'd31 : row_span[r][4:0];
        end
        queue_k[push_slot] <= block_k;
        queue_top[push_slot] <= block_index == 10'd0;
      end
    end
  end

  // each lane takes the queued blocks in order, the second one once it holds the head
  logic present [2];
  logic second [LANES];
  logic all_taken;
  logic all_done;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      present[e] = queue_valid[e] && beat_distance(queue_end_beat[e], free_beat) < filled;
    end
    all_taken = 1'b1;
    all_done = 1'b1;
    for (int r = 0; r < LANES; r++) begin
      second[r] = taken[r][0];
      take[r] = lane_take_ready[r] && (second[r] ? present[1] && !taken[r][1] : present[0]);
      take_word[r] = queue_word[second[r]][r];
      take_offset[r] = queue_offset[second[r]][r];
      take_span[r] = queue_span[second[r]][r];
      take_k[r] = queue_k[second[r]];
      take_top[r] = queue_top[second[r]];
      take_block_beat[r] = queue_start_beat[second[r]];
      all_taken = all_taken && taken[r][0];
      all_done = all_done && lane_queue_done[r];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      for (int r = 0; r < LANES; r++) begin
        taken[r][0] <= 1'b0;
        taken[r][1] <= 1'b0;
      end
      seq_ready <= 1'b0;
    end else begin
      for (int r = 0; r < LANES; r++) begin
        if (pop) begin
          taken[r][0] <= taken[r][1] || (take[r] && second[r]);
          taken[r][1] <= 1'b0;
        end else begin
          taken[r][0] <= taken[r][0] || (take[r] && !second[r]);
          taken[r][1] <= taken[r][1] || (take[r] && second[r]);
        end
      end
      seq_ready <= present[0] && all_taken && all_done && !pop;
    end
  end

  logic ready_given;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ready_given <= 1'b0;
    end else begin
      ready_given <= !pop && (ready_given || seq_ready);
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
    if (checks_armed && !reset && pop) begin
      assert (ready_given || seq_ready)
        else $error("block row start without seq_ready");
    end
  end

endmodule
