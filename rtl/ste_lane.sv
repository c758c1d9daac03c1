module ste_lane
  import ste_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        step,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic        dec_start,
  input  logic        dec_idle,
  input  logic        take,
  input  logic [7:0]  take_word,
  input  logic [4:0]  take_offset,
  input  logic [3:0]  take_words_left,
  input  logic [3:0]  take_k,
  input  logic        take_top,
  input  logic [4:0]  take_block_beat,
  output logic        take_ready,
  output logic        queue_done,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic [11:0] above,
  input  logic [11:0] above_left,
  output logic [11:0] pixel,
  output logic [11:0] pixel_left,
  output logic        halo_valid,
  output logic [47:0] halo_data,
  output logic        row_start,
  output logic [4:0]  row_block_beat
);

  localparam logic [7:0] LAST_WORD = 8'(STE_IBUF_WORDS - 1);

  function automatic logic [7:0] next_word(input logic [7:0] word);
    next_word = (word == LAST_WORD) ? 8'd0 : word + 8'd1;
  endfunction

  // row queue, filled three words ahead of the row start
  logic        entry_valid [2];
  logic [7:0]  entry_word [2];
  logic [4:0]  entry_offset [2];
  logic [1:0]  entry_requested [2];
  logic [1:0]  entry_fetched [2];
  logic [3:0]  entry_words_left [2];
  logic [3:0]  entry_k [2];
  logic        entry_top [2];
  logic [4:0]  entry_beat [2];
  logic [31:0] entry_data [2][3];

  // active row
  logic [31:0] words [5];
  logic [2:0]  word_count;
  logic [4:0]  bit_offset;
  logic [7:0]  word_pointer;
  logic [3:0]  words_left;
  logic [3:0]  rice_k;
  logic        row_top;
  logic [4:0]  column;

  // pipeline registers
  logic        rice_valid;
  logic        rice_literal;
  logic [11:0] rice_value;
  logic        rice_first;
  logic        rice_last;
  logic        rice_top;

  logic        pred_valid;
  logic        pred_literal;
  logic [11:0] pred_value;
  logic [11:0] pred_residual;
  logic [11:0] pred_above;
  logic [11:0] pred_above_left;
  logic [11:0] pred_above_sum;
  logic [11:0] pred_gradient_sum;
  logic        pred_left_low;
  logic        pred_left_high;
  logic        pred_first;
  logic        pred_last;
  logic        pred_top;

  logic [11:0] pixel_older;

  logic decoding;
  logic starting;

  assign decoding = step & dec_valid & ~dec_idle;
  assign starting = decoding & dec_start;

  // source of this step: the queue head on a row start
  logic [31:0] source_words [5];
  logic [2:0]  source_count;
  logic [4:0]  source_offset;
  logic [7:0]  source_pointer;
  logic [3:0]  source_left;
  logic [3:0]  source_k;
  logic        source_top;

  always_comb begin
    if (starting) begin
      source_words[0] = entry_data[0][0];
      source_words[1] = entry_data[0][1];
      source_words[2] = entry_data[0][2];
      source_words[3] = 32'd0;
      source_words[4] = 32'd0;
      source_count = 3'd3;
      source_offset = entry_offset[0];
      source_pointer = entry_word[0];
      source_left = entry_words_left[0];
      source_k = entry_k[0];
      source_top = entry_top[0];
    end else begin
      source_words = words;
      source_count = word_count;
      source_offset = bit_offset;
      source_pointer = word_pointer;
      source_left = words_left;
      source_k = rice_k;
      source_top = row_top;
    end
  end

  // read port, data one cycle after the address
  logic       flight_active;
  logic       flight_prefill;
  logic       flight_slot;
  logic       land_active;
  logic       land_prefill;
  logic [2:0] occupancy;
  logic       prefill_pending;
  logic       prefill_target;
  logic       active_read;
  logic       prefill_read;

  always_comb begin
    // a word still on its way for the previous row is dropped at a row start
    land_active = flight_active && !starting;
    land_prefill = flight_prefill;
    occupancy = source_count + 3'(land_active);
    prefill_target = !(entry_valid[0] && entry_requested[0] != 2'd3);
    prefill_pending = (entry_valid[0] && entry_requested[0] != 2'd3) || (entry_valid[1] && entry_requested[1] != 2'd3);
    active_read = source_left != 4'd0 && (occupancy <= 3'd3 || (occupancy == 3'd4 && !prefill_pending));
    prefill_read = prefill_pending && !active_read;
    read_address = active_read ? source_pointer : entry_word[prefill_target];
  end

  // rice decode
  logic [27:0] field;
  logic        escape;
  logic [3:0]  zeros;
  logic        raw;
  logic [5:0]  code_length;
  logic [5:0]  offset_sum;
  logic        retire;
  logic [11:0] after_prefix;
  logic [11:0] mantissa;
  logic [11:0] mapped;

  always_comb begin
    field = 28'({source_words[1], source_words[0]} >> source_offset);
    escape = field[15:0] == 16'd0;
    zeros = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (field[i]) begin
        zeros = 4'(i);
      end
    end
    raw = source_k >= 4'd12;
    if (raw) begin
      code_length = 6'd12;
    end else if (escape) begin
      code_length = 6'd28;
    end else begin
      code_length = 6'(zeros) + 6'd1 + 6'(source_k);
    end
    offset_sum = 6'(source_offset) + code_length;
    retire = decoding && offset_sum[5];
    after_prefix = 12'(field[27:1] >> zeros);
    mantissa = after_prefix & ~(12'hfff << source_k);
    mapped = (12'(zeros) << source_k) | mantissa;
  end

  // next active state
  logic [31:0] next_words [5];
  logic [2:0]  next_count;
  logic [2:0]  fill_index;

  always_comb begin
    if (retire) begin
      for (int w = 0; w < 4; w++) begin
        next_words[w] = source_words[w + 1];
      end
      next_words[4] = 32'd0;
    end else begin
      next_words = source_words;
    end
    fill_index = source_count - 3'(retire);
    if (land_active) begin
      next_words[fill_index] = read_data;
    end
    next_count = fill_index + 3'(land_active);
  end

  logic step_clk;
  logic stream_clk;

  ste_icg u_step_gate (
    .clk         (core_clk),
    .enable      (step | rst | clear),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  ste_icg u_stream_gate (
    .clk         (core_clk),
    .enable      (step | flight_active | active_read | rst | clear),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (rst | clear) begin
      word_count <= 3'd0;
      bit_offset <= 5'd0;
      word_pointer <= 8'd0;
      words_left <= 4'd0;
      rice_k <= 4'd0;
      row_top <= 1'b0;
      column <= 5'd0;
      flight_active <= 1'b0;
    end else begin
      words <= next_words;
      word_count <= next_count;
      word_pointer <= active_read ? next_word(source_pointer) : source_pointer;
      words_left <= source_left - 4'(active_read);
      flight_active <= active_read;
      if (decoding) begin
        bit_offset <= offset_sum[4:0];
        rice_k <= source_k;
        row_top <= source_top;
        column <= dec_start ? 5'd1 : column + 5'd1;
      end
    end
  end

  // rice stage
  always_ff @(posedge step_clk) begin
    if (rst | clear) begin
      rice_valid <= 1'b0;
    end else begin
      rice_valid <= decoding;
    end
  end

  always_ff @(posedge step_clk) begin
    rice_literal <= raw | escape;
    rice_value <= raw ? field[11:0] : escape ? field[27:16] : mapped;
    rice_first <= dec_start;
    rice_last <= !dec_start && column == 5'd15;
    rice_top <= source_top;
  end

  // prediction stage
  logic [11:0] above_used;
  logic [11:0] residual;

  always_comb begin
    above_used = (rice_top && rice_first) ? 12'd2048 : above;
    residual = rice_value[0] ? ~{1'b0, rice_value[11:1]} : {1'b0, rice_value[11:1]};
  end

  always_ff @(posedge step_clk) begin
    if (rst | clear) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= rice_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    pred_literal <= rice_literal;
    pred_value <= rice_value;
    pred_residual <= residual;
    pred_above <= above_used;
    pred_above_left <= above_left;
    pred_above_sum <= above_used + residual;
    pred_gradient_sum <= above_used - above_left + residual;
    pred_left_low <= above_left <= above_used;
    pred_left_high <= above_left >= above_used;
    pred_first <= rice_first;
    pred_last <= rice_last;
    pred_top <= rice_top;
  end

  // median edge prediction loop
  logic [11:0] left_sum;
  logic [11:0] left_gradient_sum;
  logic        pick_left;
  logic        pick_above;
  logic        corner_high;
  logic        corner_low;
  logic [11:0] pixel_next;

  always_comb begin
    left_sum = pixel + pred_residual;
    left_gradient_sum = pixel + pred_gradient_sum;
    corner_high = pred_above_left >= pixel && pred_left_high;
    corner_low = pred_above_left <= pixel && pred_left_low;
    pick_left = (corner_high && pixel <= pred_above) || (corner_low && pixel >= pred_above);
    pick_above = (corner_high || corner_low) && !pick_left;
    if (pred_literal) begin
      pixel_next = pred_value;
    end else if (pred_first) begin
      pixel_next = pred_above_sum;
    end else if (pred_top || pick_left) begin
      pixel_next = left_sum;
    end else if (pick_above) begin
      pixel_next = pred_above_sum;
    end else begin
      pixel_next = left_gradient_sum;
    end
  end

  always_ff @(posedge step_clk) begin
    pixel <= pixel_next;
    pixel_left <= pixel;
    pixel_older <= pixel_left;
  end

  assign halo_valid = step & pred_valid & pred_last;
  assign halo_data = {pixel_next, pixel, pixel_left, pixel_older};

  assign row_start = starting;
  assign row_block_beat = entry_beat[0];

  // queue update
  logic        queue_clk;
  logic        queue_enable;
  logic        after_valid [2];
  logic [7:0]  after_word [2];
  logic [1:0]  after_requested [2];
  logic [1:0]  after_fetched [2];
  logic [31:0] after_data [2][3];
  logic        push_slot;

  assign queue_enable = take | starting | prefill_read | flight_prefill | rst | clear;

  ste_icg u_queue_gate (
    .clk         (core_clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      after_valid[e] = entry_valid[e];
      after_word[e] = entry_word[e];
      after_requested[e] = entry_requested[e];
      after_fetched[e] = entry_fetched[e];
      after_data[e] = entry_data[e];
    end
    if (prefill_read) begin
      after_requested[prefill_target] = entry_requested[prefill_target] + 2'd1;
      after_word[prefill_target] = next_word(entry_word[prefill_target]);
    end
    if (land_prefill) begin
      after_data[flight_slot][entry_fetched[flight_slot]] = read_data;
      after_fetched[flight_slot] = entry_fetched[flight_slot] + 2'd1;
    end
    push_slot = starting ? entry_valid[1] : entry_valid[0];
  end

  always_ff @(posedge queue_clk) begin
    if (rst | clear) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      entry_requested[0] <= 2'd0;
      entry_requested[1] <= 2'd0;
      entry_fetched[0] <= 2'd0;
      entry_fetched[1] <= 2'd0;
      flight_prefill <= 1'b0;
      flight_slot <= 1'b0;
    end else begin
      flight_prefill <= prefill_read;
      flight_slot <= starting ? 1'b0 : prefill_target;
      if (starting) begin
        entry_valid[0] <= after_valid[1];
        entry_word[0] <= after_word[1];
        entry_requested[0] <= after_requested[1];
        entry_fetched[0] <= after_fetched[1];
        entry_data[0] <= after_data[1];
        entry_offset[0] <= entry_offset[1];
        entry_words_left[0] <= entry_words_left[1];
        entry_k[0] <= entry_k[1];
        entry_top[0] <= entry_top[1];
        entry_beat[0] <= entry_beat[1];
        entry_valid[1] <= 1'b0;
      end else begin
        entry_valid <= after_valid;
        entry_word <= after_word;
        entry_requested <= after_requested;
        entry_fetched <= after_fetched;
        entry_data <= after_data;
      end
      if (take) begin
        entry_valid[push_slot] <= 1'b1;
        entry_word[push_slot] <= take_word;
        entry_requested[push_slot] <= 2'd0;
        entry_fetched[push_slot] <= 2'd0;
        entry_offset[push_slot] <= take_offset;
        entry_words_left[push_slot] <= take_words_left;
        entry_k[push_slot] <= take_k;
        entry_top[push_slot] <= take_top;
        entry_beat[push_slot] <= take_block_beat;
      end
    end
  end

  assign take_ready = !entry_valid[1];
  assign queue_done = entry_valid[1] ? entry_fetched[1] == 2'd3 : entry_valid[0] && entry_fetched[0] == 2'd3;

`ifndef SYNTHESIS
  always_ff @(posedge core_clk) begin
    if (!rst && starting) begin
      assert (entry_valid[0] && entry_fetched[0] == 2'd3)
        else $error("lane row start without its first words");
    end
    if (!rst && take) begin
      assert (entry_valid[1] == 1'b0 || starting)
        else $error("lane row queue overflow");
    end
  end
`endif

endmodule
