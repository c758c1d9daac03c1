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
  input  logic [11:0] above_delta,
  output logic [11:0] pixel,
  output logic [11:0] pixel_left,
  output logic [11:0] pixel_delta,
  output logic        halo_valid,
  output logic [47:0] halo_data,
  output logic        row_start,
  output logic [4:0]  row_block_beat
);

  localparam int RINGS = 3;
  localparam int BANKS = STE_BEAT_WORDS;
  localparam logic [7:0] LAST_WORD = 8'(STE_IBUF_WORDS - 1);
  localparam logic [4:0] LAST_BEAT = 5'(STE_IBUF_BEATS - 1);

  function automatic logic [7:0] word_add(input logic [7:0] word, input logic [2:0] count);
    logic [8:0] sum;
    sum = 9'(word) + 9'(count);
    word_add = (sum > 9'(LAST_WORD)) ? 8'(sum - 9'(STE_IBUF_WORDS)) : sum[7:0];
  endfunction

  function automatic logic [4:0] beat_after(input logic [4:0] beat);
    beat_after = (beat == LAST_BEAT) ? 5'd0 : beat + 5'd1;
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
  logic             busy [RINGS];
  logic             ready [RINGS];
  logic             shadow_valid [RINGS][2];
  logic [BANKS-1:0] entry_valid [RINGS];
  logic [BANKS-1:0] needed [RINGS];
  logic [31:0]      shadow [RINGS][2];
  logic [31:0]      entry [RINGS][BANKS];
  logic [7:0]       first_word [RINGS];
  logic [7:0]       second_word [RINGS];
  logic [2:0]       head_bank [RINGS];
  logic [4:0]       head_beat [RINGS];
  logic [4:0]       head_next_beat [RINGS];
  logic [4:0]       remaining [RINGS];
  logic             two_words [RINGS];
  logic [4:0]       row_offset [RINGS];
  logic [3:0]       row_k [RINGS];
  logic             row_top [RINGS];
  logic [4:0]       row_beat [RINGS];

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

  // Requests are chosen a cycle ahead for the next bank slot and leave from a register. The head
  // bank of the window ring also asks for the word eight ahead while its entry is still full,
  // because a retire in this cycle frees it too late for the choice; such a word is dropped on
  // landing if the entry is still full.
  logic [2:0]  slot;
  logic        want [RINGS];
  logic        want_shadow [RINGS];
  logic        want_index [RINGS];
  logic [7:0]  want_address [RINGS];
  logic        ahead [RINGS];
  logic        pick_valid;
  logic [1:0]  pick;
  logic [1:0]  request_ring;
  logic        request_shadow;
  logic [2:0]  request_index;
  logic        flight_valid;
  logic [1:0]  flight_ring;
  logic        flight_shadow;
  logic [2:0]  flight_index;

  always_comb begin
    slot = phase + 3'(2 * INDEX + 1);
    for (int x = 0; x < RINGS; x++) begin
      ahead[x] = attached && win_ring == 2'(x) && head_bank[x] == slot && entry_valid[x][slot]
                 && remaining[x] > 5'd8;
      want_shadow[x] = 1'b1;
      want_index[x] = 1'b0;
      want_address[x] = first_word[x];
      if (!shadow_valid[x][0] && first_word[x][2:0] == slot) begin
        want[x] = busy[x];
      end else if (!shadow_valid[x][1] && two_words[x] && second_word[x][2:0] == slot) begin
        want[x] = busy[x];
        want_index[x] = 1'b1;
        want_address[x] = second_word[x];
      end else begin
        want[x] = busy[x] && ((needed[x][slot] && !entry_valid[x][slot]) || ahead[x]);
        want_shadow[x] = 1'b0;
        want_address[x] = {(slot < head_bank[x] || ahead[x]) ? head_next_beat[x] : head_beat[x], slot};
      end
    end
    pick = oldest;
    pick_valid = 1'b0;
    for (int o = RINGS - 1; o >= 0; o--) begin
      logic [2:0] order;
      logic [1:0] x;
      order = 3'(oldest) + 3'(o);
      x = (order >= 3'(RINGS)) ? 2'(order - 3'(RINGS)) : order[1:0];
      if (want[x]) begin
        pick = x;
        pick_valid = 1'b1;
      end
    end
  end

  // rice field at the bit position, one-hot leading one over 16 bits
  logic [63:0] window_bits;
  logic [27:0] field;
  logic [15:0] first_one;
  logic        seen;
  logic        escape;
  logic [5:0]  base;
  logic [5:0]  candidate [16];
  logic [5:0]  raw_position;
  logic [5:0]  escape_position;
  logic [5:0]  short;
  logic [15:0] short_mask;
  logic [31:0] coded_hot;
  logic [5:0]  next_position;
  logic [31:0] next_hot;
  logic        retire;

  always_comb begin
    window_bits = {word_high, word_low};
    field = 28'd0;
    for (int q = 0; q < 32; q++) begin
      field = field | (window_bits[q +: 28] & {28{position_hot[q]}});
    end
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      first_one[i] = field[i] & !seen;
      seen = seen | field[i];
    end
    escape = !seen;

    base = 6'(position) + 6'(rice_k) + 6'd1;
    for (int i = 0; i < 16; i++) begin
      candidate[i] = base + 6'(i);
    end
    raw_position = 6'(position) + 6'd12;
    escape_position = 6'(position) + 6'd28;

    // The one-hot position is the leading one rotated by the base, so no decoder sits in the loop.
    coded_hot = {16'd0, first_one};
    coded_hot = base[4] ? {coded_hot[15:0], coded_hot[31:16]} : coded_hot;
    coded_hot = base[3] ? {coded_hot[23:0], coded_hot[31:24]} : coded_hot;
    coded_hot = base[2] ? {coded_hot[27:0], coded_hot[31:28]} : coded_hot;
    coded_hot = base[1] ? {coded_hot[29:0], coded_hot[31:30]} : coded_hot;
    coded_hot = base[0] ? {coded_hot[30:0], coded_hot[31]} : coded_hot;

    // a code retires a word when its zero run reaches 31 - position - k, found without the leading one
    short = 6'd31 - 6'(position) - 6'(rice_k);
    for (int i = 0; i < 16; i++) begin
      short_mask[i] = !short[5] && 6'(i) < short;
    end

    if (rice_raw) begin
      next_position = raw_position;
      next_hot = {position_hot[19:0], position_hot[31:20]};
      retire = raw_position[5];
    end else if (escape) begin
      next_position = escape_position;
      next_hot = {position_hot[3:0], position_hot[31:4]};
      retire = escape_position[5];
    end else begin
      next_position = 6'd0;
      for (int i = 0; i < 16; i++) begin
        next_position = next_position | (candidate[i] & {6{first_one[i]}});
      end
      next_hot = coded_hot;
      retire = (field[15:0] & short_mask) == 16'd0;
    end
  end

  // window load at the end of a row, refill on a retire
  logic        last_decode;
  logic        load_ready;
  logic        load;
  logic [2:0]  refill_bank;
  logic        refill_landing;
  logic [31:0] refill;
  logic [BANKS-1:0] refill_hot [RINGS];
  logic        refill_stored;

  always_comb begin
    last_decode = decoding && window_row && count == 4'd15;
    load_ready = busy[next_row] && shadow_valid[next_row][0] && (shadow_valid[next_row][1] || !two_words[next_row]);
    load = load_ready && (!window_row || last_decode);
    refill_bank = head_bank[win_ring];
    refill_landing = flight_valid && !flight_shadow && flight_ring == win_ring && flight_index == refill_bank;
  end

  // the refill word is picked by a one-hot register of the head entry, to keep the ring and bank
  // decode off the window
  always_comb begin
    refill_stored = 1'b0;
    refill = 32'd0;
    for (int x = 0; x < RINGS; x++) begin
      for (int b = 0; b < BANKS; b++) begin
        refill_stored = refill_stored | (refill_hot[x][b] & entry_valid[x][b]);
        refill = refill | (entry[x][b] & {32{refill_hot[x][b] & entry_valid[x][b]}});
      end
    end
    if (!refill_stored) begin
      refill = read_data;
    end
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
        .enable      (flight_valid && flight_ring == 2'(x) && !flight_shadow && flight_index == 3'(b)
                      && !entry_valid[x][b]),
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
        entry_valid[x] <= '0;
        needed[x] <= '0;
        refill_hot[x] <= '0;
      end
      alloc <= 2'd0;
      oldest <= 2'd0;
      next_row <= 2'd0;
      win_ring <= 2'd0;
      attached <= 1'b0;
      window_row <= 1'b0;
      count <= 4'd0;
      read_valid <= 1'b0;
      flight_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
      read_address <= want_address[pick];
      request_ring <= pick;
      request_shadow <= want_shadow[pick];
      request_index <= want_shadow[pick] ? {2'd0, want_index[pick]} : slot;

      // a request for a ring that is taken again meanwhile is cancelled
      flight_valid <= read_valid && !(take && alloc == request_ring);
      flight_ring <= request_ring;
      flight_shadow <= request_shadow;
      flight_index <= request_index;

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
        for (int x = 0; x < RINGS; x++) begin
          refill_hot[x] <= (next_row == 2'(x)) ? BANKS'(1) << head_bank[x] : '0;
        end
        attached <= 1'b1;
        next_row <= ring_after(next_row);
      end else if (decoding) begin
        position <= next_position[4:0];
        position_hot <= next_hot;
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

      // a retire frees the head entry, which then waits for the word eight ahead
      if (consume) begin
        entry_valid[win_ring][refill_bank] <= 1'b0;
        needed[win_ring][refill_bank] <= remaining[win_ring] > 5'd8;
        head_bank[win_ring] <= refill_bank + 3'd1;
        for (int x = 0; x < RINGS; x++) begin
          refill_hot[x] <= {refill_hot[x][BANKS-2:0], refill_hot[x][BANKS-1]};
        end
        if (refill_bank == 3'(BANKS - 1)) begin
          head_beat[win_ring] <= head_next_beat[win_ring];
          head_next_beat[win_ring] <= beat_after(head_next_beat[win_ring]);
        end
        if (remaining[win_ring] != 5'd0) begin
          remaining[win_ring] <= remaining[win_ring] - 5'd1;
        end
      end

      if (take) begin
        logic [7:0] head;
        logic [4:0] rest;
        logic [2:0] distance;
        head = word_add(take_word, 3'd2);
        rest = (take_span > 5'd2) ? take_span - 5'd2 : 5'd0;
        busy[alloc] <= 1'b1;
        ready[alloc] <= 1'b0;
        shadow_valid[alloc][0] <= 1'b0;
        shadow_valid[alloc][1] <= 1'b0;
        entry_valid[alloc] <= '0;
        for (int b = 0; b < BANKS; b++) begin
          distance = 3'(b) - head[2:0];
          needed[alloc][b] <= 5'(distance) < rest;
        end
        first_word[alloc] <= take_word;
        second_word[alloc] <= word_add(take_word, 3'd1);
        head_bank[alloc] <= head[2:0];
        head_beat[alloc] <= head[7:3];
        head_next_beat[alloc] <= beat_after(head[7:3]);
        remaining[alloc] <= rest;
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

  logic step_clk;

  ste_icg u_step_gate (
    .clk         (core_clk),
    .enable      (step | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // field stage
  logic        field_valid;
  logic [27:0] field_bits;
  logic [15:0] field_first;
  logic        field_escape;
  logic        field_raw;
  logic [3:0]  field_k;
  logic        field_start;
  logic        field_last;
  logic        field_top;

  always_ff @(posedge step_clk) begin
    if (reset) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= decoding;
    end
  end

  always_ff @(posedge step_clk) begin
    field_bits <= field;
    field_first <= first_one;
    field_escape <= escape;
    field_raw <= rice_raw;
    field_k <= rice_k;
    field_start <= dec_start;
    field_last <= !dec_start && count == 4'd15;
    field_top <= window_top;
  end

  // value stage: a literal keeps its pixel, a code becomes its residual
  logic [3:0]  zeros;
  logic [10:0] mantissa;
  logic [11:0] mapped;
  logic [11:0] value;
  logic        literal;
  logic [11:0] residual;

  always_comb begin
    zeros = 4'd0;
    mantissa = 11'd0;
    for (int i = 0; i < 16; i++) begin
      zeros = zeros | (4'(i) & {4{field_first[i]}});
      mantissa = mantissa | (field_bits[i + 1 +: 11] & {11{field_first[i]}});
    end
    mapped = (12'(zeros) << field_k) | (12'(mantissa) & ~(12'hfff << field_k));
    literal = field_raw | field_escape;
    if (field_raw) begin
      value = field_bits[11:0];
    end else if (field_escape) begin
      value = field_bits[27:16];
    end else begin
      value = mapped;
    end
    residual = value[0] ? ~{1'b0, value[11:1]} : {1'b0, value[11:1]};
  end

  logic        rice_valid;
  logic        rice_literal;
  logic [11:0] rice_word;
  logic        rice_first;
  logic        rice_last;
  logic        rice_top;

  always_ff @(posedge step_clk) begin
    if (reset) begin
      rice_valid <= 1'b0;
    end else begin
      rice_valid <= field_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    rice_literal <= literal;
    rice_word <= literal ? value : residual;
    rice_first <= field_start;
    rice_last <= field_last;
    rice_top <= field_top;
  end

  // prediction stage, b - c arrives ready from the row above
  logic [11:0] above_used;

  assign above_used = (rice_top && rice_first) ? 12'd2048 : above;

  logic        pred_valid;
  logic        pred_fixed;
  logic [11:0] pred_other;
  logic [11:0] pred_low;
  logic [11:0] pred_high;
  logic [11:0] pred_low_term;
  logic [11:0] pred_high_term;
  logic        pred_last;

  logic [11:0] gradient_sum;
  logic        ordered;

  always_comb begin
    gradient_sum = above_delta + rice_word;
    ordered = above_used <= above_left;
  end

  always_ff @(posedge step_clk) begin
    if (reset) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= rice_valid;
    end
  end

  // In the top row a is the prediction: the low bound is raised to 4095 so that the loop takes a + d.
  always_ff @(posedge step_clk) begin
    pred_fixed <= rice_literal | rice_first;
    pred_other <= rice_literal ? rice_word : above_used + rice_word;
    pred_low <= rice_top ? 12'hfff : ordered ? above_used : above_left;
    pred_high <= ordered ? above_left : above_used;
    pred_low_term <= (rice_top || ordered) ? rice_word : gradient_sum;
    pred_high_term <= ordered ? gradient_sum : rice_word;
    pred_last <= rice_last;
  end

  // median edge prediction loop: a against min(b, c) and max(b, c), then one of three sums
  logic        left_low;
  logic        left_high;
  logic [11:0] pixel_next;
  logic [11:0] delta_next;
  logic [11:0] pixel_older;
  logic [11:0] pixel_oldest;
  logic        halo_send;

  always_comb begin
    left_low = pixel <= pred_low;
    left_high = !(pixel <= pred_high);
    if (!pred_fixed && left_low) begin
      pixel_next = pixel + pred_low_term;
      delta_next = pred_low_term;
    end else if (!pred_fixed && left_high) begin
      pixel_next = pixel + pred_high_term;
      delta_next = pred_high_term;
    end else begin
      pixel_next = pred_other;
      delta_next = pred_other - pixel;
    end
  end

  always_ff @(posedge step_clk) begin
    pixel <= pixel_next;
    pixel_delta <= delta_next;
    pixel_left <= pixel;
    pixel_older <= pixel_left;
    pixel_oldest <= pixel_older;
  end

  // columns 12 to 15 are offered in the cycle after column 15 is registered, whatever the next step
  always_ff @(posedge core_clk) begin
    if (reset) begin
      halo_send <= 1'b0;
    end else begin
      halo_send <= step & pred_valid & pred_last;
    end
  end

  assign halo_valid = halo_send;
  assign halo_data = {pixel, pixel_left, pixel_older, pixel_oldest};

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
    if (checks_armed && !reset && decoding) begin
      assert (window_row)
        else $error("lane %0d decodes without a row", INDEX);
      assert (dec_start == (count == 4'd0))
        else $error("lane %0d row start out of step", INDEX);
      if (retire && !load && attached && remaining[win_ring] != 5'd0) begin
        assert (entry_valid[win_ring][refill_bank] || refill_landing)
          else $error("lane %0d ran out of words", INDEX);
      end
    end
    if (checks_armed && !reset && starting) begin
      assert (!attached || ready[win_ring])
        else $error("lane %0d row start before its words", INDEX);
    end
  end

endmodule
