`timescale 1ns/1ps

module ste_tb_axi_slave #(
  parameter int MEMORY_BEATS = 16384
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam int QUEUE_DEPTH = 32;
  localparam int MAX_OUTSTANDING = 16;
  localparam int MAX_REGIONS = 1 + 128 * 8;

  logic [255:0] memory [0:MEMORY_BEATS-1];
  logic [39:0]  base;
  int           memory_lines;

  // readable regions: the pass table, then every strip
  logic [39:0]  region_start [0:MAX_REGIONS-1];
  logic [39:0]  region_end [0:MAX_REGIONS-1];
  int           region_count;

  int           latency;
  int           arready_percent;
  bit           address_hold;
  logic [31:0]  random_state;
  int           data_percent;
  logic [31:0]  data_state;
  bit           data_open;

  logic [39:0]  queue_address [0:QUEUE_DEPTH-1];
  logic [7:0]   queue_length [0:QUEUE_DEPTH-1];
  longint       queue_due [0:QUEUE_DEPTH-1];
  int           queue_head;
  int           queue_tail;
  int           outstanding;
  int           beat_in_burst;

  longint       cycle;
  int           beats_sent;
  int           bursts_accepted;
  int           max_outstanding_seen;
  int           error_beat;
  bit           error_watch;
  longint       error_cycle;
  int           error_count;

  logic         held_valid;
  logic [39:0]  held_address;
  logic [7:0]   held_length;
  logic [2:0]   held_size;
  logic [1:0]   held_burst;

  initial begin
    base = '0;
    memory_lines = 0;
    region_count = 0;
    latency = 32;
    arready_percent = 100;
    address_hold = 0;
    random_state = 32'h1234_5678;
    data_percent = 100;
    data_state = 32'h6d2b_79f5;
    data_open = 1;
    queue_head = 0;
    queue_tail = 0;
    outstanding = 0;
    beat_in_burst = 0;
    cycle = 0;
    beats_sent = 0;
    bursts_accepted = 0;
    max_outstanding_seen = 0;
    error_beat = -1;
    error_watch = 0;
    error_cycle = 0;
    error_count = 0;
    held_valid = 0;
    held_address = '0;
    held_length = '0;
    held_size = '0;
    held_burst = '0;
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] table_word(input int beat, input int word);
    return memory[beat][32*word +: 32];
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("%t ERROR axi: %s", $realtime, message);
  endtask

  // memory image and strip bounds
  task automatic load(input string name, input logic [39:0] frame_base, input int lines, input int passes);
    if (lines > MEMORY_BEATS) begin
      fail($sformatf("%s needs %0d memory beats, the model holds %0d", name, lines, MEMORY_BEATS));
      lines = MEMORY_BEATS;
    end
    erase();
    $readmemh(name, memory, 0, lines - 1);
    map(frame_base, lines, passes);
  endtask

  task automatic erase();
    for (int i = 0; i < MEMORY_BEATS; i++)
      memory[i] = '0;
  endtask

  // the image is in memory already, from line 0 at frame_base
  task automatic map(input logic [39:0] frame_base, input int lines, input int passes);
    logic [39:0] start;
    logic [31:0] length;
    base = frame_base;
    memory_lines = lines;
    max_outstanding_seen = 0;
    region_start[0] = frame_base;
    region_end[0] = frame_base + 40'(64 * passes);
    region_count = 1;
    for (int p = 0; p < passes; p++) begin
      for (int s = 0; s < 8; s++) begin
        start = frame_base + 40'(table_word(2 * p, s));
        length = table_word(2 * p + 1, s);
        if (start[4:0] != 0 || length == 0)
          fail($sformatf("pass table entry %0d strip %0d is malformed", p, s));
        region_start[region_count] = start;
        region_end[region_count] = start + 40'(32 * length);
        region_count++;
      end
    end
  endtask

  task automatic configure(input int read_latency, input int ready_percent, input int seed);
    latency = read_latency;
    arready_percent = ready_percent;
    random_state = 32'(seed) ^ 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 32'h1;
    data_percent = 100;
  endtask

  // Read data leaves in a share of the cycles only. The draw has its own state, so the arready
  // sequence of a seed stays as it was.
  task automatic throttle(input int percent, input int seed);
    data_percent = percent;
    data_state = 32'(seed) ^ 32'h85eb_ca6b;
    if (data_state == 0)
      data_state = 32'h1;
  endtask

  // arready stays low while the hold is on, and the draws go on as before
  task automatic hold_address(input bit hold);
    address_hold = hold;
  endtask

  task automatic inject_error(input int beat);
    error_beat = beat;
  endtask

  task automatic end_error_watch();
    error_watch = 0;
  endtask

  function automatic bit inside_region(input logic [39:0] first, input logic [39:0] last);
    for (int r = 0; r < region_count; r++)
      if (first >= region_start[r] && last < region_end[r])
        return 1;
    return 0;
  endfunction

  // read address channel rules
  task automatic accept_burst();
    logic [39:0] last_byte;
    last_byte = araddr + 40'(32 * (int'(arlen) + 1)) - 40'd1;
    if (arlen > 3)
      fail($sformatf("arlen %0d above 3 at 0x%010h", arlen, araddr));
    if (arsize != 3'd5)
      fail($sformatf("arsize %0d, expected 5", arsize));
    if (arburst != 2'b01)
      fail($sformatf("arburst %0d, expected INCR", arburst));
    if (araddr[4:0] != 0)
      fail($sformatf("araddr 0x%010h not aligned to 32 bytes", araddr));
    if (araddr[39:12] != last_byte[39:12])
      fail($sformatf("burst at 0x%010h length %0d crosses 4 KB", araddr, arlen + 1));
    if (!inside_region(araddr, last_byte))
      fail($sformatf("burst at 0x%010h length %0d leaves the pass table and every strip", araddr, arlen + 1));
    if (outstanding >= MAX_OUTSTANDING)
      fail($sformatf("burst at 0x%010h accepted with %0d already outstanding", araddr, outstanding));
    if (error_watch && cycle > error_cycle + 4)
      fail($sformatf("burst at 0x%010h issued %0d cycles after the error beat", araddr, cycle - error_cycle));
    if (outstanding < QUEUE_DEPTH) begin
      queue_address[queue_tail] = araddr;
      queue_length[queue_tail] = arlen;
      queue_due[queue_tail] = cycle + longint'(latency);
      queue_tail = (queue_tail + 1) % QUEUE_DEPTH;
      outstanding++;
    end
    bursts_accepted++;
    if (outstanding > max_outstanding_seen)
      max_outstanding_seen = outstanding;
  endtask

  task automatic present_beat();
    logic [39:0] address;
    longint index;
    address = queue_address[queue_head] + 40'(32 * beat_in_burst);
    index = longint'((address - base) >> 5);
    if (address < base || index >= longint'(memory_lines)) begin
      fail($sformatf("read of 0x%010h outside the memory image", address));
      rdata <= '0;
    end else begin
      rdata <= memory[index];
    end
    rlast <= (beat_in_burst == int'(queue_length[queue_head]));
    if (beats_sent == error_beat) begin
      rresp <= 2'b10;
      error_beat = -1;
    end else begin
      rresp <= 2'b00;
    end
    rvalid <= 1;
    beats_sent++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      queue_head = 0;
      queue_tail = 0;
      outstanding = 0;
      beat_in_burst = 0;
      held_valid = 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      rresp <= 2'b00;
    end else begin
      if (checks_on && held_valid) begin
        if (!arvalid)
          fail("arvalid dropped before arready");
        else if (araddr != held_address || arlen != held_length || arsize != held_size || arburst != held_burst)
          fail($sformatf("read address changed from 0x%010h to 0x%010h before arready", held_address, araddr));
      end
      held_valid = arvalid && !arready;
      held_address = araddr;
      held_length = arlen;
      held_size = arsize;
      held_burst = arburst;

      if (arvalid && arready)
        accept_burst();

      if (rvalid && rready) begin
        if (rresp != 2'b00 && !error_watch) begin
          error_cycle = cycle;
          error_watch = 1;
        end
        if (rlast) begin
          queue_head = (queue_head + 1) % QUEUE_DEPTH;
          outstanding--;
          beat_in_burst = 0;
        end else begin
          beat_in_burst++;
        end
      end

      data_open = 1;
      if (data_percent < 100) begin
        data_state = next_random(data_state);
        data_open = (data_state % 100) < 32'(data_percent);
      end

      if (!rvalid || rready) begin
        if (outstanding > 0 && queue_due[queue_head] <= cycle + 1 && data_open)
          present_beat();
        else
          rvalid <= 0;
      end

      random_state = next_random(random_state);
      arready <= checks_on && !address_hold && (random_state % 100) < 32'(arready_percent);
    end
  end

endmodule
