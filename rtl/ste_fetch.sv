module ste_fetch
  import ste_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         stop,
  input  logic [34:0]  frame_base,
  input  logic [6:0]   pass_last,
  output logic         idle,
  output logic         filled,
  output logic         axi_error,

  input  logic [7:0]   tile_credit,
  output logic [7:0]   beat_valid,
  output logic [255:0] beat_data,

  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int STREAMS = 9;
  localparam int TABLE = 8;
  localparam int OUTSTANDING = 16;
  localparam int SHALLOW = 10;
  localparam int HUNGRY = 6;
  localparam int WINDOW_BITS = 4;

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // tile credit returns
  logic [7:0] credit_edge;
  logic [7:0] credit_seen;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      credit_edge <= '0;
      credit_seen <= '0;
    end else begin
      credit_edge <= tile_credit;
      credit_seen <= credit_edge;
    end
  end

  // streams 0 to 7 are the strips, stream 8 the pass table
  logic [34:0] address [STREAMS];
  logic [15:0] remaining [STREAMS];
  logic [4:0]  credit [8];
  logic [4:0]  credit_soon [8];
  logic        dropping;
  logic        active;

  // pass table entry, the low address bits are added as the first beat arrives and the high bits with the second
  logic [34:0]  base;
  logic [26:0]  slot_low [8];
  logic         slot_carry [8];
  logic [7:0]   slot_high [8];
  logic [15:0]  slot_length [8];
  logic         slot_full;
  logic         slot_second;
  logic [7:0]   slot_taken;
  logic         slot_free;
  logic [6:0]   table_pass;
  logic         table_write;

  assign slot_free = slot_full && (slot_taken == 8'hFF);

  // burst sizes, one cycle behind the stream state
  logic [2:0]         burst [STREAMS];
  logic [STREAMS-1:0] eligible;
  logic [STREAMS-1:0] hungry;
  logic [7:0]         wanting;

  for (genvar s = 0; s < STREAMS; s++) begin : g_burst
    logic [7:0] page_left;
    logic [2:0] length_cap;
    logic [2:0] page_cap;
    logic [2:0] size;
    logic       credit_ok;

    assign page_left = 8'd128 - {1'b0, address[s][6:0]};
    assign length_cap = (remaining[s] >= 16'd4) ? 3'd4 : remaining[s][2:0];
    assign page_cap = (page_left >= 8'd4) ? 3'd4 : page_left[2:0];
    assign size = (length_cap < page_cap) ? length_cap : page_cap;

    logic       credit_high;

    if (s == TABLE) begin : g_table
      assign credit_ok = 1'b1;
      assign credit_high = 1'b1;
    end else begin : g_strip
      // A credit returned in this cycle already counts, which hides a cycle of the read port register.
      // A stream picked in this cycle sits out the next round, so its burst need not be taken off here.
      assign credit_ok = ({2'b00, size} <= credit_soon[s]);
      assign credit_high = (credit_soon[s] >= 5'(HUNGRY));
      assign wanting[s] = (remaining[s] != 16'd0) && credit_ok;
    end

    always_ff @(posedge clk) begin
      if (local_rst || start) begin
        burst[s] <= '0;
        eligible[s] <= 1'b0;
        hungry[s] <= 1'b0;
      end else begin
        burst[s] <= size;
        eligible[s] <= (remaining[s] != 16'd0) && credit_ok;
        hungry[s] <= credit_high;
      end
    end
  end

  // Arbitration: the pass table first, then the strip that drained most in the last block row, then the
  // one with the most free credits. A raw strip drains three beats a block row, more than an even share
  // of the port, and round robin served it only once every other buffer was full.
  logic [4:0]         outstanding;
  logic [4:0]         in_flight;
  logic               spare_valid;
  logic [STREAMS-1:0] pick;
  logic [STREAMS-1:0] pushed;
  logic [STREAMS-1:0] request;
  logic [7:0]         strip_pick;
  logic               arbitrate;
  logic [7:0]         ahead [8];

  // drain rate, credits returned in the last 16 cycles
  logic [WINDOW_BITS-1:0] window_count;
  logic [4:0]             returned [8];
  logic [4:0]             rate [8];

  always_ff @(posedge clk) begin
    if (local_rst || start) begin
      window_count <= '0;
      for (int t = 0; t < 8; t++) begin
        returned[t] <= '0;
        rate[t] <= '0;
      end
    end else begin
      window_count <= window_count + 1'b1;
      for (int t = 0; t < 8; t++) begin
        if (window_count == '1) begin
          returned[t] <= {4'd0, credit_seen[t]};
          rate[t] <= returned[t];
        end else if (credit_seen[t] && returned[t] != 5'd31) begin
          returned[t] <= returned[t] + 1'b1;
        end
      end
    end
  end

  // ahead[i][j], used for i < j only: strip i goes before strip j, ties to the lower index
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (local_rst || start) begin
          ahead[i][j] <= 1'b0;
        end else begin
          ahead[i][j] <= (i < j) && ({rate[i], credit[i]} >= {rate[j], credit[j]});
        end
      end
    end
  end

  // a stream pushed in the last cycle still shows its old burst size, so it sits out one round
  // Beyond SHALLOW bursts in flight only strips with HUNGRY free credits are served. A full read queue
  // is a FIFO of 64 beats, which delays a raw strip's next burst by four block rows.
  logic shallow;

  assign shallow = (in_flight < 5'(SHALLOW));
  assign request = eligible & ~pushed & (hungry | {STREAMS{shallow}});
  assign arbitrate = active && (pick == '0) && (in_flight < 5'(OUTSTANDING)) && !spare_valid && !dropping && !stop;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      strip_pick[i] = request[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i && request[j] && ahead[j][i]) begin
          strip_pick[i] = 1'b0;
        end
        if (j > i && request[j] && !ahead[i][j]) begin
          strip_pick[i] = 1'b0;
        end
      end
    end
  end

  logic       push;
  logic [2:0] push_size;
  logic [34:0] push_address;
  logic [3:0] push_stream;
  logic [1:0] push_length;

  always_ff @(posedge clk) begin
    if (local_rst || start) begin
      pick <= '0;
      pushed <= '0;
      push_size <= '0;
      push_address <= '0;
      push_stream <= '0;
    end else begin
      pushed <= pick;
      pick <= '0;
      if (arbitrate) begin
        if (request[TABLE]) begin
          pick[TABLE] <= 1'b1;
          push_size <= burst[TABLE];
          push_address <= address[TABLE];
          push_stream <= 4'(TABLE);
        end else begin
          pick[7:0] <= strip_pick;
          for (int t = 0; t < 8; t++) begin
            if (strip_pick[t]) begin
              push_size <= burst[t];
              push_address <= address[t];
              push_stream <= 4'(t);
            end
          end
        end
      end
    end
  end

  assign push = (pick != '0);
  assign push_length = 2'(push_size - 1'b1);

  // strip pointers and credits
  logic [7:0] load;
  logic [7:0] loaded;

  for (genvar t = 0; t < 8; t++) begin : g_strip

    assign load[t] = slot_full && !slot_taken[t] && (remaining[t] == 16'd0);
    assign credit_soon[t] = credit[t] + {4'd0, credit_seen[t]};

    always_ff @(posedge clk) begin
      if (local_rst || start) begin
        address[t] <= '0;
        remaining[t] <= '0;
        credit[t] <= 5'(STE_IBUF_BEATS);
      end else begin
        if (pick[t]) begin
          address[t] <= address[t] + {32'd0, push_size};
          remaining[t] <= remaining[t] - {13'd0, push_size};
        end else if (load[t]) begin
          address[t] <= {slot_high[t], slot_low[t]};
          remaining[t] <= slot_length[t];
        end
        credit[t] <= credit[t] - (pick[t] ? {2'b00, push_size} : 5'd0) + {4'd0, credit_seen[t]};
      end
    end

    always_ff @(posedge clk) begin
      if (local_rst || start) begin
        slot_taken[t] <= 1'b0;
      end else if (slot_free) begin
        slot_taken[t] <= 1'b0;
      end else if (load[t]) begin
        slot_taken[t] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (local_rst || start) begin
        loaded[t] <= 1'b0;
      end else if (load[t]) begin
        loaded[t] <= 1'b1;
      end
    end

    // The carry and the low bits are assigned apart. A reader that packs an unpacked array written through
    // a concatenation numbers its elements from the other end, and the register checks pair them by name.
    logic [27:0] low_sum;

    assign low_sum = {1'b0, base[26:0]} + {1'b0, beat_data[32*t+5 +: 27]};

    always_ff @(posedge clk) begin
      if (local_rst) begin
        slot_low[t] <= '0;
        slot_carry[t] <= 1'b0;
        slot_high[t] <= '0;
        slot_length[t] <= '0;
      end else if (table_write) begin
        if (!slot_second) begin
          slot_low[t] <= low_sum[26:0];
          slot_carry[t] <= low_sum[27];
        end else begin
          slot_length[t] <= beat_data[32*t +: 16];
          slot_high[t] <= base[34:27] + {7'd0, slot_carry[t]};
        end
      end
    end
  end

  // the next table entry is read as soon as every strip has taken the last one
  always_ff @(posedge clk) begin
    if (local_rst) begin
      base <= '0;
      address[TABLE] <= '0;
      remaining[TABLE] <= '0;
      table_pass <= '0;
      slot_full <= 1'b0;
      slot_second <= 1'b0;
    end else if (start) begin
      base <= frame_base;
      address[TABLE] <= frame_base;
      remaining[TABLE] <= 16'd2;
      table_pass <= '0;
      slot_full <= 1'b0;
      slot_second <= 1'b0;
    end else begin
      if (pick[TABLE]) begin
        address[TABLE] <= address[TABLE] + {32'd0, push_size};
        remaining[TABLE] <= remaining[TABLE] - {13'd0, push_size};
      end else if (slot_free && table_pass != pass_last) begin
        remaining[TABLE] <= 16'd2;
      end
      if (slot_free) begin
        slot_full <= 1'b0;
        table_pass <= table_pass + 1'b1;
      end
      if (table_write) begin
        slot_second <= !slot_second;
        if (slot_second) begin
          slot_full <= 1'b1;
        end
      end
    end
  end

  // read address, two entries
  // The output register loads only while ar_valid is low, so a request leaves it one cycle after
  // its handshake at the earliest, and arready reaches nothing but ar_valid. The arbiter picks at
  // most every second cycle, so this costs no rate while arready is high.
  logic [34:0] spare_address;
  logic [1:0]  spare_length;
  logic        ar_valid;
  logic        ar_pending;
  logic        ar_load;
  logic        ar_clk;
  logic        take_spare;
  logic        take_push;

  assign ar_pending = spare_valid || push;
  assign ar_load = !ar_valid && ar_pending;

  // a request that meets a busy output register waits in the spare, which is free whenever one is picked
  always_ff @(posedge clk) begin
    if (push) begin
      spare_address <= push_address;
      spare_length <= push_length;
    end
  end

  // both values for arready come from registers, reset included, and arready only selects
  // (kept nets, so that synthesis does not fold the select into an enable)
  (* keep *) logic arvalid_ready;
  (* keep *) logic arvalid_wait;

  assign arvalid_ready = ar_load && !local_rst;
  assign arvalid_wait = (ar_valid || ar_pending) && !local_rst;

  always_ff @(posedge clk) begin
    ar_valid <= axi_arready ? arvalid_ready : arvalid_wait;
  end

  // port gate
  // The fetch's reset reaches ar_valid and r_ready on the fourth edge of the reset, so both ports also
  // pass a gate whose register the port's reset clears at once. The register opens again with the
  // fetch, and its input is then still 0, so its reset ends safely at any phase.
  logic read_open;
  logic r_ready;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      read_open <= 1'b0;
    end else begin
      read_open <= !local_rst;
    end
  end

  assign axi_arvalid = ar_valid && read_open;
  assign axi_rready = r_ready && read_open;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      spare_valid <= 1'b0;
    end else if (ar_valid) begin
      spare_valid <= spare_valid || push;
    end else begin
      spare_valid <= spare_valid && push;
    end
  end

  // selecting nothing during reset clears the output register
  assign take_spare = spare_valid && !local_rst;
  assign take_push = !spare_valid && !local_rst;

  ste_icg u_ar_gate (
    .clk         (clk),
    .enable      (ar_load || local_rst),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_araddr <= {(spare_address & {35{take_spare}}) | (push_address & {35{take_push}}), 5'd0};
    axi_arlen <= {6'd0, (spare_length & {2{take_spare}}) | (push_length & {2{take_push}})};
  end

  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // bursts in flight, in address order
  logic [3:0] burst_stream [OUTSTANDING];
  logic [1:0] burst_length [OUTSTANDING];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [1:0] beat_count;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      burst_stream[write_pointer] <= push_stream;
      burst_length[write_pointer] <= push_length;
    end
  end

  // read beats, registered at the port
  // The bookkeeping acts one cycle later on these registers, so that the port pins reach nothing but
  // the port registers.
  logic         port_valid;
  logic [1:0]   port_resp;
  logic         port_last;
  logic [255:0] port_data;
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= axi_rvalid && axi_rready;
    end
    port_resp <= axi_rresp;
    port_last <= axi_rlast;
  end

  // the data register runs while any burst is outstanding, and port_valid marks the beats
  ste_icg u_port_gate (
    .clk         (clk),
    .enable      (outstanding != 5'd0),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= axi_rdata;
  end

  // beat bookkeeping
  logic [3:0] head_stream;
  logic       head_last;
  logic       head_open;
  logic       beat_good;
  logic       beat_error;
  logic       burst_done;

  assign head_stream = burst_stream[read_pointer];
  assign head_last = (beat_count == burst_length[read_pointer]);
  assign head_open = !dropping && !stop;
  assign beat_good = port_valid && (port_resp == 2'b00);
  assign beat_error = port_valid && (port_resp != 2'b00);
  assign burst_done = port_valid && head_last;

  // a burst whose last beat waits in the port register is already done for the arbiter
  assign in_flight = outstanding - {4'd0, port_valid && port_last};

  always_ff @(posedge clk) begin
    if (local_rst) begin
      read_pointer <= '0;
      beat_count <= '0;
      outstanding <= '0;
    end else begin
      if (port_valid) begin
        read_pointer <= head_last ? read_pointer + 1'b1 : read_pointer;
        beat_count <= head_last ? 2'd0 : beat_count + 1'b1;
      end
      outstanding <= outstanding + {4'd0, push} - {4'd0, burst_done};
    end
  end

  // read data, steered to its strip
  logic       table_beat;
  logic       data_clk;
  logic [8:0] head_target;

  for (genvar s = 0; s < STREAMS; s++) begin : g_target
    assign head_target[s] = head_open && (head_stream == 4'(s));
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      r_ready <= 1'b0;
      beat_valid <= '0;
      table_beat <= 1'b0;
    end else begin
      r_ready <= 1'b1;
      table_beat <= beat_good && head_target[TABLE];
      for (int t = 0; t < 8; t++) begin
        beat_valid[t] <= beat_good && head_target[t];
      end
    end
  end

  ste_icg u_data_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= port_data;
  end

  assign table_write = table_beat;

  // reads are issued only between the start and the stop of one frame
  always_ff @(posedge clk) begin
    if (local_rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (stop) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst || start) begin
      dropping <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      axi_error <= beat_error && !dropping;
      if (beat_error) begin
        dropping <= 1'b1;
      end
    end
  end

  assign idle = (outstanding == 5'd0) && !push;

  // buffers full at the frame start
  // Decoding starts only once no strip can take another burst, so that a raw strip begins with a whole
  // buffer. A strip that waits for the next pass table entry, or has a table beat or load on its way,
  // still counts as wanting.
  always_ff @(posedge clk) begin
    if (local_rst || start) begin
      filled <= 1'b0;
    end else begin
      filled <= (loaded == 8'hFF) && (wanting == '0) && (load == '0) && (remaining[TABLE] == 16'd0)
             && !slot_free && !table_beat && (outstanding == 5'd0) && !push && !spare_valid && (pick == '0);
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
      assert (!(port_valid && outstanding == 5'd0))
        else $error("read beat with no burst outstanding");
      assert (!(port_valid && port_last != head_last))
        else $error("rlast does not match the burst length");
      assert (outstanding <= 5'(OUTSTANDING))
        else $error("more than %0d bursts outstanding", OUTSTANDING);
      for (int t = 0; t < 8; t++) begin
        assert (credit[t] <= 5'(STE_IBUF_BEATS))
          else $error("tile %0d credits above the buffer size", t);
      end
    end
  end

endmodule
