module ste_lane
  import ste_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        step,
  input  logic        scan_en,
  input  logic [2:0]  phase,
  input  logic        dec_valid,
  input  logic        dec_start,
  input  logic        dec_idle,
  input  logic        take,
  input  logic [7:0]  take_word,
  input  logic [4:0]  take_offset,
  input  logic [4:0]  take_span,
  input  logic [3:0]  take_k,
  input  logic        take_top,
  input  logic [4:0]  take_block_beat,
  output logic        take_ready,
  output logic        queue_done,
  output logic        read_valid,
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

  localparam int RINGS = 3;
  localparam int BANKS = STE_BEAT_WORDS;
  localparam logic [7:0] LAST_WORD = 8'(STE_IBUF_WORDS - 1);

  function automatic logic [7:0] word_add(input logic [7:0] word, input logic [2:0] count);
    logic [8:0] sum;
    sum = 9'(word) + 9'(count);
    word_add = (sum > 9'(LAST_WORD)) ? 8'(sum - 9'(STE_IBUF_WORDS)) : sum[7:0];
  endfunction

  function automatic logic [1:0] ring_after(input logic [1:0] ring);
    ring_after = (ring == 2'(RINGS - 1)) ? 2'd0 : ring + 2'd1;
  endfunction

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= rst | clear;
  end

  logic decoding;
  logic starting;

  assign decoding = step & dec_valid & ~dec_idle;
  assign starting = decoding & dec_start;

  // row rings: words 0 and 1 of a row wait in two shadow words, word j > 1 in the bank entry of
  // its bank while it lies within the eight words after the window
  logic        busy [RINGS];
  logic        ready [RINGS];
  logic        shadow_valid [RINGS][2];
  logic [BANKS-1:0] entry_valid [RINGS];
  logic [31:0] shadow [RINGS][2];
  logic [31:0] entry [RINGS][BANKS];
  logic [7:0]  start_word [RINGS];
  logic [7:0]  head_word [RINGS];
  logic [4:0]  remaining [RINGS];
  logic        two_words [RINGS];
  logic [4:0]  row_offset [RINGS];
  logic [3:0]  row_k [RINGS];
  logic        row_top [RINGS];
  logic [4:0]  row_beat [RINGS];

  logic [1:0]  alloc;
  logic [1:0]  oldest;
  logic [1:0]  next_row;
  logic [1:0]  win_ring;
  logic        attached;

  // decode window
  logic [31:0] word_low;
  logic [31:0] word_high;
  logic [31:0] position_hot;
  logic [4:0]  position;
  logic [3:0]  rice_k;
  logic        rice_raw;
  logic        window_top;
  logic [4:0]  window_beat;
  logic        window_row;
  logic [3:0]  count;

  // fetch in this lane's bank slot
  logic [2:0]  slot;
  logic        want [RINGS];
  logic        want_shadow [RINGS];
  logic        want_index [RINGS];
  logic [7:0]  want_address [RINGS];
  logic [BANKS-1:0] needed [RINGS];
  logic        flight_valid;
  logic [1:0]  flight_ring;
  logic        flight_shadow;
  logic [2:0]  flight_index;
  logic [1:0]  pick;

  always_comb begin
    slot = phase + 3'(2 * INDEX);
    for (int x = 0; x < RINGS; x++) begin
      logic [2:0] distance;
      for (int b = 0; b < BANKS; b++) begin
        logic [2:0] ahead;
        ahead = 3'(b) - head_word[x][2:0];
        needed[x][b] = 5'(ahead) < remaining[x];
      end
      distance = slot - head_word[x][2:0];
      want_shadow[x] = 1'b1;
      want_index[x] = 1'b0;
      want_address[x] = start_word[x];
      if (!shadow_valid[x][0] && start_word[x][2:0] == slot) begin
        want[x] = busy[x];
      end else if (!shadow_valid[x][1] && two_words[x] && start_word[x][2:0] + 3'd1 == slot) begin
        want[x] = busy[x];
        want_index[x] = 1'b1;
        want_address[x] = word_add(start_word[x], 3'd1);
      end else begin
        want[x] = busy[x] && !entry_valid[x][slot] && needed[x][slot];
        want_shadow[x] = 1'b0;
        want_address[x] = word_add(head_word[x], distance);
      end
    end
    pick = oldest;
    read_valid = 1'b0;
    for (int o = RINGS - 1; o >= 0; o--) begin
      logic [2:0] order;
      logic [1:0] x;
      order = 3'(oldest) + 3'(o);
      x = (order >= 3'(RINGS)) ? 2'(order - 3'(RINGS)) : order[1:0];
      if (want[x]) begin
        pick = x;
        read_valid = 1'b1;
      end
    end
    read_address = want_address[pick];
  end

  // rice field at the bit position, one-hot leading one over 16 bits
  logic [63:0] window_bits;
  logic [27:0] field;
  logic [15:0] first_one;
  logic        seen;
  logic        escape;
  logic [3:0]  zeros;
  logic [5:0]  base;
  logic [5:0]  candidate [16];
  logic [5:0]  next_position;
  logic        retire;
  logic [10:0] mantissa;
  logic [11:0] mapped;
  logic [11:0] value;

  always_comb begin
    window_bits = {word_high, word_low};
    field = 28'd0;
    for (int q = 0; q < 32; q++) begin
      field = field | (window_bits[q +: 28] & {28{position_hot[q]}});
    end
    escape = field[15:0] == 16'd0;
    seen = 1'b0;
    zeros = 4'd0;
    for (int i = 0; i < 16; i++) begin
      first_one[i] = field[i] & !seen;
      seen = seen | field[i];
      zeros = zeros | (4'(i) & {4{first_one[i]}});
    end

    base = 6'(position) + 6'(rice_k) + 6'd1;
    for (int i = 0; i < 16; i++) begin
      candidate[i] = base + 6'(i);
    end
    if (rice_raw) begin
      next_position = 6'(position) + 6'd12;
    end else if (escape) begin
      next_position = 6'(position) + 6'd28;
    end else begin
      next_position = 6'd0;
      for (int i = 0; i < 16; i++) begin
        next_position = next_position | (candidate[i] & {6{first_one[i]}});
      end
    end
    retire = next_position[5];

    mantissa = 11'd0;
    for (int i = 0; i < 16; i++) begin
      mantissa = mantissa | (11'(field[i + 1 +: 11]) & {11{first_one[i]}});
    end
    mapped = (12'(zeros) << rice_k) | (12'(mantissa) & ~(12'hfff << rice_k));
    if (rice_raw) begin
      value = field[11:0];
    end else if (escape) begin
      value = field[27:16];
    end else begin
      value = mapped;
    end
  end

  // window load at the end of a row, refill on a retire
  logic        last_decode;
  logic        load_ready;
  logic        load;
  logic [2:0]  refill_bank;
  logic        refill_landing;
  logic [31:0] refill;

  always_comb begin
    last_decode = decoding && window_row && count == 4'd15;
    load_ready = busy[next_row] && shadow_valid[next_row][0] && (shadow_valid[next_row][1] || !two_words[next_row]);
    load = load_ready && (!window_row || last_decode);
    refill_bank = head_word[win_ring][2:0];
    refill_landing = flight_valid && !flight_shadow && flight_ring == win_ring && flight_index == refill_bank;
    refill = entry_valid[win_ring][refill_bank] ? entry[win_ring][refill_bank] : read_data;
  end

  // ring storage, one clock gate per word
  for (genvar x = 0; x < RINGS; x++) begin : g_ring
    for (genvar j = 0; j < 2; j++) begin : g_shadow
      logic word_clk;

      ste_icg u_word_gate (
        .clk         (core_clk),
        .enable      (flight_valid && flight_ring == 2'(x) && flight_shadow && flight_index == 3'(j)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [31:0] stored;

      always_ff @(posedge word_clk) begin
        stored <= read_data;
      end

      assign shadow[x][j] = stored;
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_entry
      logic word_clk;

      ste_icg u_word_gate (
        .clk         (core_clk),
        .enable      (flight_valid && flight_ring == 2'(x) && !flight_shadow && flight_index == 3'(b)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [31:0] stored;

      always_ff @(posedge word_clk) begin
        stored <= read_data;
      end

      assign entry[x][b] = stored;
    end
  end

  // ring and window state
  logic consume;

  assign consume = decoding && retire && !load && attached;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      for (int x = 0; x < RINGS; x++) begin
        busy[x] <= 1'b0;
        ready[x] <= 1'b0;
        shadow_valid[x][0] <= 1'b0;
        shadow_valid[x][1] <= 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          entry_valid[x][b] <= 1'b0;
        end
      end
      alloc <= 2'd0;
      oldest <= 2'd0;
      next_row <= 2'd0;
      win_ring <= 2'd0;
      attached <= 1'b0;
      window_row <= 1'b0;
      count <= 4'd0;
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_valid;
      flight_ring <= pick;
      flight_shadow <= want_shadow[pick];
      flight_index <= want_shadow[pick] ? {2'd0, want_index[pick]} : slot;

      // landing
      if (flight_valid) begin
        if (flight_shadow) begin
          shadow_valid[flight_ring][flight_index[0]] <= 1'b1;
        end else if (!(consume && refill_landing)) begin
          entry_valid[flight_ring][flight_index] <= 1'b1;
        end
      end

      for (int x = 0; x < RINGS; x++) begin
        if (busy[x] && shadow_valid[x][0] && (shadow_valid[x][1] || !two_words[x])
            && (entry_valid[x] | ~needed[x]) == '1) begin
          ready[x] <= 1'b1;
        end
      end

      // decode position
      if (load) begin
        word_low <= shadow[next_row][0];
        word_high <= shadow[next_row][1];
        position <= row_offset[next_row];
        position_hot <= 32'd1 << row_offset[next_row];
        rice_k <= row_k[next_row];
        rice_raw <= row_k[next_row] >= 4'd12;
        window_top <= row_top[next_row];
        window_beat <= row_beat[next_row];
        window_row <= 1'b1;
        count <= 4'd0;
        win_ring <= next_row;
        attached <= 1'b1;
        next_row <= ring_after(next_row);
      end else if (decoding) begin
        position <= next_position[4:0];
        position_hot <= 32'd1 << next_position[4:0];
        count <= count + 4'd1;
        if (last_decode) begin
          window_row <= 1'b0;
        end
        if (retire) begin
          word_low <= word_high;
          word_high <= attached ? refill : 32'd0;
        end
      end

      // the window's ring is released once the row needs no more words from it
      if (attached && (last_decode || remaining[win_ring] == 5'd0)) begin
        busy[win_ring] <= 1'b0;
        oldest <= ring_after(oldest);
        if (!load) begin
          attached <= 1'b0;
        end
      end

      if (consume) begin
        entry_valid[win_ring][refill_bank] <= 1'b0;
        head_word[win_ring] <= word_add(head_word[win_ring], 3'd1);
        if (remaining[win_ring] != 5'd0) begin
          remaining[win_ring] <= remaining[win_ring] - 5'd1;
        end
      end

      if (take) begin
        busy[alloc] <= 1'b1;
        ready[alloc] <= 1'b0;
        shadow_valid[alloc][0] <= 1'b0;
        shadow_valid[alloc][1] <= 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          entry_valid[alloc][b] <= 1'b0;
        end
        start_word[alloc] <= take_word;
        head_word[alloc] <= word_add(take_word, 3'd2);
        remaining[alloc] <= (take_span > 5'd2) ? take_span - 5'd2 : 5'd0;
        two_words[alloc] <= take_span >= 5'd2;
        row_offset[alloc] <= take_offset;
        row_k[alloc] <= take_k;
        row_top[alloc] <= take_top;
        row_beat[alloc] <= take_block_beat;
        alloc <= ring_after(alloc);
      end
    end
  end

  assign take_ready = !busy[alloc];

  always_comb begin
    if (window_row && count == 4'd0) begin
      queue_done = !attached || ready[win_ring];
    end else begin
      queue_done = busy[next_row] && ready[next_row];
    end
  end

  assign row_start = starting;
  assign row_block_beat = window_beat;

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
  logic [11:0] pred_above_sum;
  logic [11:0] pred_gradient_sum;
  logic [11:0] pred_low;
  logic [11:0] pred_high;
  logic        pred_ordered;
  logic        pred_first;
  logic        pred_last;
  logic        pred_top;

  logic [11:0] pixel_older;

  logic step_clk;

  ste_icg u_step_gate (
    .clk         (core_clk),
    .enable      (step | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // rice stage
  always_ff @(posedge step_clk) begin
    if (reset) begin
      rice_valid <= 1'b0;
    end else begin
      rice_valid <= decoding;
    end
  end

  always_ff @(posedge step_clk) begin
    rice_literal <= rice_raw | escape;
    rice_value <= value;
    rice_first <= dec_start;
    rice_last <= !dec_start && count == 4'd15;
    rice_top <= window_top;
  end

  // prediction stage
  logic [11:0] above_used;
  logic [11:0] residual;

  always_comb begin
    above_used = (rice_top && rice_first) ? 12'd2048 : above;
    residual = rice_value[0] ? ~{1'b0, rice_value[11:1]} : {1'b0, rice_value[11:1]};
  end

  always_ff @(posedge step_clk) begin
    if (reset) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= rice_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    pred_literal <= rice_literal;
    pred_value <= rice_value;
    pred_residual <= residual;
    pred_above_sum <= above_used + residual;
    pred_gradient_sum <= above_used - above_left + residual;
    pred_ordered <= above_used <= above_left;
    pred_low <= (above_used <= above_left) ? above_used : above_left;
    pred_high <= (above_used <= above_left) ? above_left : above_used;
    pred_first <= rice_first;
    pred_last <= rice_last;
    pred_top <= rice_top;
  end

  // median edge prediction loop: a against min(b, c) and max(b, c), then one of three sums
  logic        left_low;
  logic        left_high;
  logic        use_left;
  logic        use_gradient;
  logic [11:0] pixel_next;

  always_comb begin
    left_low = pixel <= pred_low;
    left_high = !(pixel <= pred_high);
    use_left = pred_top || (pred_ordered ? left_low : left_high);
    use_gradient = !pred_top && (pred_ordered ? left_high : left_low);
    if (pred_literal) begin
      pixel_next = pred_value;
    end else if (pred_first) begin
      pixel_next = pred_above_sum;
    end else if (use_left) begin
      pixel_next = pixel + pred_residual;
    end else if (use_gradient) begin
      pixel_next = pixel + pred_gradient_sum;
    end else begin
      pixel_next = pred_above_sum;
    end
  end

  always_ff @(posedge step_clk) begin
    pixel <= pixel_next;
    pixel_left <= pixel;
    pixel_older <= pixel_left;
  end

  assign halo_valid = step & pred_valid & pred_last;
  assign halo_data = {pixel_next, pixel, pixel_left, pixel_older};

`ifndef SYNTHESIS
  always_ff @(posedge core_clk) begin
    if (!reset && decoding) begin
      assert (window_row)
        else $error("lane %0d decodes without a row", INDEX);
      assert (dec_start == (count == 4'd0))
        else $error("lane %0d row start out of step", INDEX);
      if (retire && !load && attached && remaining[win_ring] != 5'd0) begin
        assert (entry_valid[win_ring][refill_bank] || refill_landing)
          else $error("lane %0d ran out of words", INDEX);
      end
    end
    if (!reset && starting) begin
      assert (!attached || ready[win_ring])
        else $error("lane %0d row start before its words", INDEX);
    end
  end
`endif

endmodule
