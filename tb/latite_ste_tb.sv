`timescale 1ns/1ps

module latite_ste_tb;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] COMMAND = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] IRQ_STATUS = 8'h0C;
  localparam logic [7:0] IRQ_ENABLE = 8'h10;
  localparam logic [7:0] FRAME_BASE_LO = 8'h14;
  localparam logic [7:0] FRAME_BASE_HI = 8'h18;
  localparam logic [7:0] FRAME_SIZE = 8'h1C;
  localparam logic [7:0] COEF_A = 8'h20;
  localparam logic [7:0] COEF_B = 8'h24;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] TILES_ON = 32'h2;
  localparam logic [31:0] POWER_BUSY = 32'h4;
  localparam logic [31:0] ACK = 32'h8;
  localparam logic [31:0] FRAME_DONE = 32'h1;
  localparam logic [31:0] AXI_ERROR = 32'h2;
  localparam logic [31:0] POWER_LOST = 32'h4;
  localparam logic [31:0] START_REJECTED = 32'h8;

  localparam real RESET_MIN_NS = 20.0;
  localparam real REG_HALF_NS = 2.5;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int MEMORY_LINES = 16384;
  localparam int OUTPUT_BEATS = 8192;

  // clocks and resets
  real    core_period_ns;
  logic   core_clk;
  logic   reg_clk;
  logic   core_rst_n;
  logic   reg_rst_n;
  logic   checks_on;
  longint cycle;

  function automatic real period_from_plusargs();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.68;
    return period;
  endfunction

  initial begin
    core_clk = 0;
    reg_clk = 0;
    core_period_ns = period_from_plusargs();
    #(core_period_ns / 2.0);
    forever begin
      core_clk = 1;
      #(core_period_ns / 2.0);
      core_clk = 0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #1.13;
    forever begin
      reg_clk = 1;
      #(REG_HALF_NS);
      reg_clk = 0;
      #(REG_HALF_NS);
    end
  end

  initial cycle = 0;
  always @(posedge core_clk)
    cycle++;

  // design
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         pix_valid;
  logic         pix_ready;
  logic [511:0] pix_data;
  logic [31:0]  pix_keep;
  logic         pix_last;
  logic         pwr_st_req;
  logic         pwr_st_ack;
  logic         scan_en;
  logic         scan_mode;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  initial begin
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
  end

  latite_ste dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_keep    (pix_keep),
    .pix_last    (pix_last),
    .pwr_st_req  (pwr_st_req),
    .pwr_st_ack  (pwr_st_ack),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // bench models
  ste_tb_reg_master u_reg (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .checks_on  (checks_on),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq)
  );

  // the AXI fabric shares core_rst_n
  ste_tb_axi_slave #(
    .MEMORY_BEATS (MEMORY_LINES)
  ) u_axi (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .checks_on (checks_on),
    .araddr    (axi_araddr),
    .arlen     (axi_arlen),
    .arsize    (axi_arsize),
    .arburst   (axi_arburst),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp),
    .rlast     (axi_rlast),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready)
  );

  ste_tb_pixel_sink #(
    .MAX_BEATS (OUTPUT_BEATS)
  ) u_sink (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .checks_on (checks_on),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_keep  (pix_keep),
    .pix_last  (pix_last)
  );

  ste_tb_pmic u_pmic (
    .checks_on  (checks_on),
    .pwr_st_req (pwr_st_req),
    .pwr_st_ack (pwr_st_ack)
  );

  // bench state
  string       test_name;
  int          seed;
  int          error_count;
  int          x_reports;
  logic [31:0] random_state;

  logic [31:0] params [0:15];
  int          case_passes;
  int          case_rows;
  int          case_beats;
  int          case_lines;
  logic [39:0] case_base;
  longint      start_cycle;
  longint      done_cycle;

  initial begin
    error_count = 0;
    x_reports = 0;
    case_passes = 1;
    case_rows = 4;
    case_beats = 0;
    case_lines = 0;
    case_base = '0;
    start_cycle = 0;
    done_cycle = 0;
  end

  task automatic fail(input string message);
    error_count++;
    $display("%t ERROR: %s", $realtime, message);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // outputs are never unknown once both resets have acted
  always @(posedge core_clk) begin
    if (checks_on && $isunknown({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_rready,
                                 pix_valid, pix_data, pix_keep, pix_last, pwr_st_req, scan_out})) begin
      if (x_reports < 4)
        fail($sformatf("unknown core output: arvalid %b rready %b pix_valid %b pix_keep %h pix_last %b pwr_st_req %b",
                       axi_arvalid, axi_rready, pix_valid, pix_keep, pix_last, pwr_st_req));
      else
        error_count++;
      x_reports++;
    end
  end

  always @(posedge reg_clk) begin
    if (checks_on && $isunknown({reg_ack, reg_rdata, reg_irq})) begin
      if (x_reports < 4)
        fail($sformatf("unknown register output: reg_ack %b reg_irq %b reg_rdata %h", reg_ack, reg_irq, reg_rdata));
      else
        error_count++;
      x_reports++;
    end
  end

  // Read port and output stream idle in core reset, from the power-on reset and before checks_on.
  // Samples are taken 1 ps after the fall and after each change made in the reset, so that the
  // engine's own zero-delay response is seen. An unknown value fails.
  int reset_edge;
  int reset_reports;
  int reset_port_errors;

  initial begin
    reset_edge = 0;
    reset_reports = 0;
    reset_port_errors = 0;
  end

  task automatic check_reset_ports(input string when, input bit at_edge);
    string taken;
    if (axi_arvalid === 1'b0 && axi_rready === 1'b0 && pix_valid === 1'b0)
      return;
    taken = "";
    if (at_edge && pix_valid === 1'b1 && pix_ready === 1'b1)
      taken = {taken, ", a beat taken on the output stream"};
    if (at_edge && axi_rvalid === 1'b1 && axi_rready === 1'b1)
      taken = {taken, ", a read beat accepted"};
    if (at_edge && axi_arvalid === 1'b1 && axi_arready === 1'b1)
      taken = {taken, ", an address taken"};
    if (reset_reports < 6)
      $display("%t ERROR: core reset, %s: arvalid %b rready %b pix_valid %b araddr %h%s", $realtime, when, axi_arvalid,
               axi_rready, pix_valid, axi_araddr, taken);
    reset_reports++;
    reset_port_errors++;
  endtask

  always @(negedge core_rst_n) begin
    reset_edge = 0;
    reset_reports = 0;
    #0.001;
    if (core_rst_n === 1'b0)
      check_reset_ports("1 ps after the assertion", 0);
  end

  always @(axi_arvalid or axi_rready or pix_valid) begin
    if (core_rst_n === 1'b0) begin
      #0.001;
      if (core_rst_n === 1'b0)
        check_reset_ports($sformatf("after edge %0d", reset_edge), 0);
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      reset_edge++;
      check_reset_ports($sformatf("edge %0d", reset_edge), 1);
    end
  end

  // resets
  task automatic check_reset_state(input bit core, input bit register);
    if (reg_ack !== 1'b0)
      fail("reg_ack high at the end of a reset");
    if (core) begin
      if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
        fail($sformatf("arvalid %b rready %b at the end of a core reset", axi_arvalid, axi_rready));
      if (pix_valid !== 1'b0)
        fail("pix_valid high at the end of a core reset");
      if (pwr_st_req !== 1'b0)
        fail("pwr_st_req high at the end of a core reset");
    end
  endtask

  // Resets move 3 ps off the clock grid, so no simulator orders them against an edge.
  task automatic pulse_reset(input bit core, input bit register, input real length_ns);
    #0.003;
    if (core)
      core_rst_n = 0;
    if (register)
      reg_rst_n = 0;
    #(length_ns);
    if (checks_on)
      check_reset_state(core, register);
    if (core)
      core_rst_n = 1;
    if (register)
      reg_rst_n = 1;
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // power-on reset, both resets at their minimum length
  task automatic initial_reset();
    core_rst_n = 0;
    reg_rst_n = 0;
    #(RESET_MIN_NS);
    core_rst_n = 1;
    reg_rst_n = 1;
    checks_on = 1;
    check_reset_state(1, 1);
  endtask

  // register port
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    u_reg.access(1, address, data, unused, completed);
    if (!completed)
      fail($sformatf("write of 0x%02h dropped", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    u_reg.access(0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("read of 0x%02h dropped", address));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      read_register(STATUS, data);
      count++;
    end while ((data & mask) !== value && count < reads);
    if ((data & mask) !== value)
      fail($sformatf("%s: STATUS %h after %0d reads", what, data, count));
  endtask

  task automatic wait_irq(input logic level, input string what);
    int count;
    count = 0;
    while (reg_irq !== level && count < 16) begin
      @(posedge reg_clk);
      count++;
    end
    if (reg_irq !== level)
      fail($sformatf("%s: reg_irq not %0d", what, level));
  endtask

  task automatic clear_irq(input logic [31:0] expected);
    check_register(IRQ_STATUS, expected, '1);
    write_register(IRQ_STATUS, expected);
    check_register(IRQ_STATUS, 32'h0, '1);
  endtask

  // power
  task automatic power_up();
    write_register(CTRL, 32'h1);
    wait_status(TILES_ON | POWER_BUSY, TILES_ON, 400, "power-up");
    if (pwr_st_req !== 1'b1 || pwr_st_ack !== 1'b1)
      fail($sformatf("tiles on with pwr_st_req %b pwr_st_ack %b", pwr_st_req, pwr_st_ack));
  endtask

  // test cases
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      params[i] = 32'hffff_ffff;
    $readmemh({folder, "params.hex"}, params, 0, 8);
    case_passes = int'(params[0]) + 1;
    case_rows = int'(params[1]) + 1;
    case_base = {params[3][7:0], params[2][31:5], 5'b0};
    case_beats = int'(params[6]);
    case_lines = int'(params[7]);
    if (params[8] === 32'hffff_ffff || case_passes < 1 || case_passes > 128 || case_rows < 4 || case_rows > 1024) begin
      fail($sformatf("%sparams.hex is missing or malformed", folder));
      case_passes = 1;
      case_rows = 4;
      case_beats = 72;
      case_lines = 1;
    end
    u_axi.load({folder, "mem.hex"}, case_base, case_lines, case_passes);
    u_sink.load({folder, "expect.hex"}, case_beats, case_passes, case_rows);
  endtask

  task automatic configure_frame();
    write_register(FRAME_BASE_LO, params[2]);
    write_register(FRAME_BASE_HI, params[3]);
    write_register(FRAME_SIZE, {6'b0, params[1][9:0], 9'b0, params[0][6:0]});
    write_register(COEF_A, params[4]);
    write_register(COEF_B, params[5]);
  endtask

  task automatic start_frame();
    u_sink.arm();
    start_cycle = cycle;
    write_register(COMMAND, START);
  endtask

  task automatic wait_frame(input string what);
    longint limit;
    limit = cycle + longint'(40 * case_beats + 20000);
    while (!u_sink.done && cycle < limit)
      @(posedge core_clk);
    done_cycle = cycle;
    if (!u_sink.done)
      fail($sformatf("%s: no pix_last, %0d of %0d beats in %0d cycles", what, u_sink.received, case_beats,
                     cycle - start_cycle));
  endtask

  task automatic finish_frame(input logic irq_enabled);
    check_register(IRQ_STATUS, FRAME_DONE, '1);
    if (irq_enabled)
      wait_irq(1, "frame done");
    wait_status(BUSY, 32'h0, 40, "frame end");
    if (u_axi.outstanding != 0)
      fail($sformatf("%0d bursts outstanding after the frame", u_axi.outstanding));
    write_register(IRQ_STATUS, FRAME_DONE);
    check_register(IRQ_STATUS, 32'h0, '1);
    if (irq_enabled)
      wait_irq(0, "frame done cleared");
  endtask

  task automatic run_case(input string name);
    load_case(name);
    configure_frame();
    write_register(IRQ_ENABLE, 32'hf);
    start_frame();
    wait_frame(name);
    finish_frame(1);
    $display("%t %s: %0d beats, %0d cycles from START to pix_last, at most %0d bursts outstanding", $realtime, name,
             u_sink.received, done_cycle - start_cycle, u_axi.max_outstanding_seen);
  endtask

  // frames built by the bench with the format and the filter of the specification
  int           built_passes;
  int           built_rows;
  int           built_width;
  int           built_height;
  int           built_lines;
  int           built_raw_blocks;
  int           built_escapes;
  int           built_long_rows;
  int           built_coef [6];
  int           built_shift;
  logic [11:0]  image [];
  logic [255:0] stream [$];
  int           stream_bits;

  function automatic int pixel_at(input int y, input int x);
    return int'(image[y * built_width + x]);
  endfunction

  function automatic int prediction(input int y, input int x, input int strip_left);
    int a;
    int b;
    int c;
    int low;
    int high;
    if (y == 0 && x == strip_left)
      return 2048;
    if (x == strip_left)
      return pixel_at(y - 1, x);
    if (y == 0)
      return pixel_at(y, x - 1);
    a = pixel_at(y, x - 1);
    b = pixel_at(y - 1, x);
    c = pixel_at(y - 1, x - 1);
    low = a < b ? a : b;
    high = a < b ? b : a;
    if (c >= high)
      return low;
    if (c <= low)
      return high;
    return a + b - c;
  endfunction

  function automatic int mapped_residual(input int x, input int predicted);
    int d;
    d = (x - predicted) & 4095;
    if (d >= 2048)
      d -= 4096;
    return d >= 0 ? 2 * d : -2 * d - 1;
  endfunction

  function automatic int code_bits(input int e, input int k);
    return (e >> k) < 16 ? (e >> k) + 1 + k : 28;
  endfunction

  task automatic put_bits(input logic [31:0] value, input int count);
    logic [255:0] beat;
    for (int i = 0; i < count; i++) begin
      if (stream_bits / 256 >= stream.size())
        stream.push_back('0);
      beat = stream[stream_bits / 256];
      beat[stream_bits % 256] = value[i];
      stream[stream_bits / 256] = beat;
      stream_bits++;
    end
  endtask

  task automatic encode_block(input int pass, input int strip, input int block_row);
    int strip_left;
    int e [64];
    int x [64];
    int size [12];
    int row_size [4];
    int k;
    int q;
    strip_left = 128 * pass + 16 * strip;
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      x[i] = pixel_at(4 * block_row + i / 16, strip_left + i % 16);
      e[i] = mapped_residual(x[i], prediction(4 * block_row + i / 16, strip_left + i % 16, strip_left));
    end
    k = 0;
    /* verilator unroll_disable */
    for (int j = 0; j < 12; j++) begin
      size[j] = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 64; i++) begin
        size[j] += code_bits(e[i], j);
      end
      if (size[j] < size[k])
        k = j;
    end

    if (44 + size[k] > 812) begin
      built_raw_blocks++;
      put_bits(812, 10);
      put_bits(44 + 192, 10);
      put_bits(44 + 384, 10);
      put_bits(44 + 576, 10);
      put_bits(15, 4);
      /* verilator unroll_disable */
      for (int i = 0; i < 64; i++) begin
        put_bits(32'(x[i]), 12);
      end
      return;
    end

    row_size = '{0, 0, 0, 0};
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      row_size[i / 16] += code_bits(e[i], k);
    end
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      if (row_size[r] > 320)
        built_long_rows++;
    end
    put_bits(32'(44 + size[k]), 10);
    put_bits(32'(44 + row_size[0]), 10);
    put_bits(32'(44 + row_size[0] + row_size[1]), 10);
    put_bits(32'(44 + row_size[0] + row_size[1] + row_size[2]), 10);
    put_bits(32'(k), 4);
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      q = e[i] >> k;
      if (q < 16) begin
        put_bits(0, q);
        put_bits(1, 1);
        put_bits(32'(e[i]), k);
      end else begin
        built_escapes++;
        put_bits(0, 16);
        put_bits(32'(x[i]), 12);
      end
    end
  endtask

  // strips follow the pass table in memory, strip by strip
  task automatic encode_frame();
    int line;
    logic [255:0] starts;
    logic [255:0] lengths;
    u_axi.erase();
    built_raw_blocks = 0;
    built_escapes = 0;
    built_long_rows = 0;
    line = 2 * built_passes;
    for (int p = 0; p < built_passes; p++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < 8; s++) begin
        stream.delete();
        stream_bits = 0;
        for (int m = 0; m < built_rows; m++)
          encode_block(p, s, m);
        starts[32*s +: 32] = 32'(32 * line);
        lengths[32*s +: 32] = 32'(stream.size());
        foreach (stream[i]) begin
          if (line < MEMORY_LINES)
            u_axi.memory[line] = stream[i];
          line++;
        end
      end
      u_axi.memory[2 * p] = starts;
      u_axi.memory[2 * p + 1] = lengths;
    end
    built_lines = line;
    if (line > MEMORY_LINES)
      fail($sformatf("built frame needs %0d memory lines", line));
  endtask

  function automatic logic [15:0] filtered(input int y, input int x);
    int sum;
    int vertical;
    int horizontal;
    int low;
    int high;
    int group;
    int row;
    int column;
    sum = 0;
    /* verilator unroll_disable */
    for (int dy = -2; dy <= 2; dy++) begin
      /* verilator unroll_disable */
      for (int dx = -2; dx <= 2; dx++) begin
        vertical = dy < 0 ? -dy : dy;
        horizontal = dx < 0 ? -dx : dx;
        low = vertical < horizontal ? vertical : horizontal;
        high = vertical < horizontal ? horizontal : vertical;
        group = high == 0 ? 0 : high == 1 ? 1 + low : 3 + low;
        row = y + dy < 0 ? 0 : y + dy >= built_height ? built_height - 1 : y + dy;
        column = x + dx < 0 ? 0 : x + dx >= built_width ? built_width - 1 : x + dx;
        sum += built_coef[group] * pixel_at(row, column);
      end
    end
    if (built_shift > 0)
      sum += 1 << (built_shift - 1);
    sum = sum >>> built_shift;
    return sum < 0 ? 16'd0 : sum > 65535 ? 16'hffff : 16'(sum);
  endfunction

  task automatic expect_frame(input string name);
    int index;
    int column;
    logic [547:0] beat;
    u_sink.erase();
    index = 0;
    for (int p = 0; p < built_passes; p++) begin
      for (int m = 0; m < built_rows; m++) begin
        for (int j = 0; j < (p == built_passes - 1 ? 18 : 16); j++) begin
          beat = '0;
          /* verilator unroll_disable */
          for (int t = 0; t < 8; t++) begin
            column = 128 * p + 16 * t + j - 2;
            if (column < 0 || (j >= 16 && t != 7))
              continue;
            /* verilator unroll_disable */
            for (int r = 0; r < 4; r++) begin
              beat[512 + 4 * t + r] = 1'b1;
              beat[16 * (4 * t + r) +: 16] = filtered(4 * m + r, column);
            end
          end
          if (index < OUTPUT_BEATS)
            u_sink.expected[index] = beat;
          index++;
        end
      end
    end
    if (index > OUTPUT_BEATS)
      fail($sformatf("%s has %0d beats", name, index));
    else
      u_sink.expected[index - 1][544] = 1'b1;
    u_sink.take(name, index, built_passes, built_rows);
  endtask

  function automatic int planted_difference(input int zeros);
    return zeros % 2 == 0 ? zeros / 2 : -(zeros + 1) / 2;
  endfunction

  // One row of each block row is new and random, rows 0, 3, 2 and 1 in turn, and the others copy
  // the row above, which the median predictor gives exactly. So every lane gets rows of escapes.
  // Every fourth pixel of a new row is placed for a code of q zeros at k = 0, an escape mostly
  // follows it, and q runs through 0 to 15 over the columns and block rows.
  task automatic draw_frame(input int passes, input int rows, input int pattern_seed);
    logic [31:0] state;
    int fresh;
    int zeros;
    built_passes = passes;
    built_rows = rows;
    built_width = 128 * passes;
    built_height = 4 * rows;
    image = new[built_width * built_height];
    state = 32'(pattern_seed) * 32'h9e37_79b9 + 32'h7f4a_7c15;
    for (int y = 0; y < built_height; y++) begin
      fresh = y % 4 == (4 - (y / 4) % 4) % 4;
      for (int x = 0; x < built_width; x++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (!fresh)
          image[y * built_width + x] = image[(y - 1) * built_width + x];
        else if (x % 4 == 1) begin
          zeros = (4 * (y / 16) + x % 16 / 4) % 16;
          image[y * built_width + x] = 12'(prediction(y, x, x - x % 16) + planted_difference(zeros));
        end else
          image[y * built_width + x] = state[11:0];
      end
    end
  endtask

  // Rows 0 and 1 of a block copy the row above at one bit a pixel, row 2 codes 6 bits a pixel and
  // every pixel of row 3 lies 2048 away from its prediction and escapes, so every block is 620 bits
  // long. Row 3 of block row 69 then starts in word 222, in beat 27 of the 28-beat input buffer, and
  // runs through word 223 and beat 0 into word 12 of beat 1. The lane wraps a word address only for
  // the second and third words of a row, and 70 block rows is the shortest frame in which row 3 starts
  // in word 222.
  task automatic draw_wrap_frame(input int rows);
    built_passes = 1;
    built_rows = rows;
    built_width = 128;
    built_height = 4 * rows;
    image = new[built_width * built_height];
    for (int y = 0; y < built_height; y++) begin
      for (int x = 0; x < built_width; x++) begin
        if (y % 4 == 3)
          image[y * built_width + x] = 12'(prediction(y, x, x - x % 16) + 2048);
        else if (y % 4 == 2)
          image[y * built_width + x] = 12'(prediction(y, x, x - x % 16) + planted_difference(5));
        else if (y == 0)
          image[y * built_width + x] = 12'd2048;
        else
          image[y * built_width + x] = image[(y - 1) * built_width + x];
      end
    end
  endtask

  // One block in three is noise and stored raw. In the others every pixel lies a random distance
  // from its prediction, within 128, 256, 512 or 768 as each row draws, so the blocks come close to
  // 812 bits and the rows of a block differ in length.
  task automatic draw_dense_frame(input int passes, input int rows, input int pattern_seed);
    logic [31:0] state;
    int spread;
    built_passes = passes;
    built_rows = rows;
    built_width = 128 * passes;
    built_height = 4 * rows;
    image = new[built_width * built_height];
    state = 32'(pattern_seed) * 32'h9e37_79b9 + 32'h1b87_3593;
    spread = 128;
    for (int y = 0; y < built_height; y++) begin
      for (int x = 0; x < built_width; x++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (x % 16 == 0)
          spread = state[1:0] == 2'd3 ? 768 : 128 << state[1:0];
        if ((y / 4 + x / 16) % 3 == 0)
          image[y * built_width + x] = state[11:0];
        else
          image[y * built_width + x] = 12'(prediction(y, x, x - x % 16) + int'(state[31:16]) % (2 * spread + 1)
                                           - spread);
      end
    end
  endtask

  task automatic run_built(input string name, input int passes, input int rows, input int pattern_seed);
    draw_frame(passes, rows, pattern_seed);
    run_drawn(name);
  endtask

  task automatic load_drawn(input string name);
    int passes;
    int rows;
    passes = built_passes;
    rows = built_rows;
    built_coef = '{40, 8, 4, -2, 1, -1};
    built_shift = 6;
    encode_frame();
    expect_frame(name);
    case_passes = passes;
    case_rows = rows;
    case_base = 40'h00_1000_0000;
    case_beats = 16 * rows * passes + 2 * rows;
    case_lines = built_lines;
    u_axi.map(case_base, built_lines, passes);
    params[0] = 32'(passes - 1);
    params[1] = 32'(rows - 1);
    params[2] = case_base[31:0];
    params[3] = 32'(case_base[39:32]);
    params[4] = {8'(built_coef[3]), 8'(built_coef[2]), 8'(built_coef[1]), 8'(built_coef[0])};
    params[5] = {12'd0, 4'(built_shift), 8'(built_coef[5]), 8'(built_coef[4])};
    configure_frame();
  endtask

  task automatic run_drawn(input string name);
    load_drawn(name);
    write_register(IRQ_ENABLE, 32'hf);
    start_frame();
    wait_frame(name);
    finish_frame(1);
    $display("%t %s: %0d x %0d, %0d memory lines, %0d raw blocks, %0d escapes, %0d rows over 320 bits, %0d cycles",
             $realtime, name, built_width, built_height, built_lines, built_raw_blocks, built_escapes, built_long_rows,
             done_cycle - start_cycle);
  endtask

  // aborted frame: a correct prefix, no pix_last
  task automatic end_aborted_frame(input string what);
    wait_status(BUSY, 32'h0, 200, what);
    if (u_sink.done)
      fail($sformatf("%s: pix_last on an aborted frame", what));
    if (u_axi.outstanding != 0)
      fail($sformatf("%s: %0d bursts outstanding when BUSY fell", what, u_axi.outstanding));
    u_sink.disarm();
    $display("%t %s: %0d of %0d beats delivered before the abort", $realtime, what, u_sink.received, case_beats);
  endtask

  task automatic wait_beats(input int count);
    longint limit;
    limit = cycle + longint'(40 * count + 20000);
    while (u_sink.received < count && cycle < limit)
      @(posedge core_clk);
    if (u_sink.received < count)
      fail($sformatf("%0d of %0d beats before the timeout", u_sink.received, count));
  endtask

  task automatic report_rate(input string prefix);
    longint span;
    span = u_sink.last_cycle - u_sink.first_cycle + 1;
    if (span < 1)
      span = 1;
    $display("FIGURE %sout_beats_per_kcycle %0d", prefix, longint'(u_sink.received) * 1000 / span);
    $display("FIGURE %sout_pixels_per_kcycle %0d", prefix, u_sink.kept_pixels * 1000 / span);
    $display("FIGURE %sstream_first_ns %0d", prefix, $rtoi(u_sink.first_time));
    $display("FIGURE %sstream_last_ns %0d", prefix, $rtoi(u_sink.last_time) + 1);
  endtask

  // With pix_ready high the output pauses only while the sequencer waits for seq_ready.
  longint previous_beat_cycle;
  int     output_pauses;

  initial begin
    previous_beat_cycle = -1;
    output_pauses = 0;
  end

  always @(posedge core_clk) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      if (previous_beat_cycle >= 0 && cycle - previous_beat_cycle > 4)
        output_pauses++;
      previous_beat_cycle = cycle;
    end
  end

  // tests
  task automatic test_workload(input int latency, input string prefix);
    u_axi.configure(latency, 100, seed);
    u_sink.configure(100, seed);
    power_up();
    run_case("workload");
    report_rate(prefix);
    $display("FIGURE %sframe_cycles %0d", prefix, done_cycle - start_cycle);
  endtask

  task automatic test_backpressure();
    u_axi.configure(32, 70, seed);
    u_sink.configure(60, seed);
    power_up();
    run_case("raw_strip");
    report_rate("backpressure_");
  endtask

  task automatic register_checks();
    check_register(CTRL, 32'h0, '1);
    check_register(COMMAND, 32'h0, '1);
    check_register(STATUS, 32'h0, '1);
    check_register(IRQ_STATUS, 32'h0, '1);
    check_register(IRQ_ENABLE, 32'h0, '1);
    check_register(FRAME_BASE_LO, 32'h0, '1);
    check_register(FRAME_BASE_HI, 32'h0, '1);
    check_register(FRAME_SIZE, 32'h0, '1);
    check_register(COEF_A, 32'h0, '1);
    check_register(COEF_B, 32'h0, '1);

    // field masks
    write_register(FRAME_BASE_LO, 32'hffff_ffff);
    write_register(FRAME_BASE_HI, 32'hffff_ffff);
    write_register(FRAME_SIZE, 32'hffff_ffff);
    write_register(COEF_A, 32'hffff_ffff);
    write_register(COEF_B, 32'hffff_ffff);
    write_register(IRQ_ENABLE, 32'hffff_ffff);
    check_register(FRAME_BASE_LO, 32'hffff_ffe0, '1);
    check_register(FRAME_BASE_HI, 32'h0000_00ff, '1);
    check_register(FRAME_SIZE, 32'h03ff_007f, '1);
    check_register(COEF_A, 32'hffff_ffff, '1);
    check_register(COEF_B, 32'h000f_ffff, '1);
    check_register(IRQ_ENABLE, 32'h0000_000f, '1);
    write_register(FRAME_BASE_LO, 32'h5a5a_a5a5);
    write_register(FRAME_BASE_HI, 32'h0000_00a5);
    write_register(FRAME_SIZE, 32'h0155_002a);
    write_register(COEF_A, 32'h1234_5678);
    write_register(COEF_B, 32'h0009_abcd);
    write_register(IRQ_ENABLE, 32'h0000_0005);
    check_register(FRAME_BASE_LO, 32'h5a5a_a5a0, '1);
    check_register(FRAME_BASE_HI, 32'h0000_00a5, '1);
    check_register(FRAME_SIZE, 32'h0155_002a, '1);
    check_register(COEF_A, 32'h1234_5678, '1);
    check_register(COEF_B, 32'h0009_abcd, '1);
    check_register(IRQ_ENABLE, 32'h0000_0005, '1);

    // bits 1:0 of the address are ignored
    write_register(FRAME_SIZE | 8'h3, 32'h02aa_0055);
    check_register(FRAME_SIZE | 8'h1, 32'h02aa_0055, '1);
    check_register(COEF_A | 8'h2, 32'h1234_5678, '1);

    // reads leave the registers as they are
    check_register(COEF_B, 32'h0009_abcd, '1);

    // unmapped addresses and read-only registers
    write_register(8'h28, 32'hffff_ffff);
    write_register(8'h94, 32'hffff_ffff);
    write_register(8'h5c, 32'hffff_ffff);
    write_register(8'ha0, 32'hffff_ffff);
    write_register(STATUS, 32'hffff_ffff);
    write_register(COMMAND, 32'h0);
    check_register(8'h28, 32'h0, '1);
    check_register(8'h40, 32'h0, '1);
    check_register(8'h94, 32'h0, '1);
    check_register(8'hfc, 32'h0, '1);
    check_register(STATUS, 32'h0, '1);
    check_register(COMMAND, 32'h0, '1);
    check_register(FRAME_BASE_LO, 32'h5a5a_a5a0, '1);
    check_register(FRAME_SIZE, 32'h02aa_0055, '1);
    check_register(COEF_A, 32'h1234_5678, '1);
    check_register(IRQ_STATUS, 32'h0, '1);

    // interrupt status is write-one-to-clear only
    write_register(IRQ_STATUS, 32'hf);
    check_register(IRQ_STATUS, 32'h0, '1);

    // ABORT while idle does nothing, START with the tiles off is rejected
    write_register(COMMAND, ABORT);
    check_register(STATUS, 32'h0, '1);
    check_register(IRQ_STATUS, 32'h0, '1);
    write_register(IRQ_ENABLE, START_REJECTED);
    write_register(COMMAND, START);
    check_register(IRQ_STATUS, START_REJECTED, '1);
    wait_irq(1, "START rejected");
    check_register(STATUS, 32'h0, BUSY);
    if (u_axi.bursts_accepted != 0)
      fail("reads issued after a rejected START");
    clear_irq(START_REJECTED);
    wait_irq(0, "START rejected cleared");
    write_register(IRQ_ENABLE, 32'h0);
  endtask

  logic [31:0] previous [0:8];

  task automatic test_small_frames();
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    register_checks();
    power_up();

    // fewer than four block rows is rejected
    write_register(FRAME_SIZE, 32'h0002_0000);
    write_register(COMMAND, START);
    check_register(IRQ_STATUS, START_REJECTED, '1);
    check_register(STATUS, 32'h0, BUSY);
    clear_irq(START_REJECTED);

    // smallest frame with its interrupt masked
    load_case("smallest");
    configure_frame();
    write_register(IRQ_ENABLE, 32'h0);
    start_frame();
    wait_frame("smallest");
    check_register(IRQ_STATUS, FRAME_DONE, '1);
    wait_reg(8);
    if (reg_irq !== 1'b0)
      fail("reg_irq high with every interrupt masked");
    write_register(IRQ_ENABLE, FRAME_DONE);
    wait_irq(1, "FRAME_DONE unmasked");
    write_register(IRQ_STATUS, FRAME_DONE);
    wait_irq(0, "FRAME_DONE cleared");
    wait_status(BUSY, 32'h0, 40, "smallest end");

    run_case("one_pass");

    // second START as soon as the first frame ends
    load_case("back_to_back_a");
    configure_frame();
    write_register(IRQ_ENABLE, 32'hf);
    start_frame();
    wait_frame("back_to_back_a");
    if (u_axi.outstanding != 0)
      fail($sformatf("%0d bursts outstanding at pix_last", u_axi.outstanding));
    for (int i = 0; i < 9; i++)
      previous[i] = params[i];
    load_case("back_to_back_b");
    if (params[2] !== previous[2])
      write_register(FRAME_BASE_LO, params[2]);
    if (params[3] !== previous[3])
      write_register(FRAME_BASE_HI, params[3]);
    if (params[0] !== previous[0] || params[1] !== previous[1])
      write_register(FRAME_SIZE, {6'b0, params[1][9:0], 9'b0, params[0][6:0]});
    if (params[4] !== previous[4])
      write_register(COEF_A, params[4]);
    if (params[5] !== previous[5])
      write_register(COEF_B, params[5]);
    start_frame();
    wait_frame("back_to_back_b");
    finish_frame(1);
  endtask

  task automatic test_slverr();
    longint limit;
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    power_up();

    load_case("raw_strip");
    configure_frame();
    write_register(IRQ_ENABLE, 32'hf);
    u_axi.inject_error(u_axi.beats_sent + case_lines / 2);
    start_frame();
    limit = cycle + 40000;
    while (!u_axi.error_watch && cycle < limit)
      @(posedge core_clk);
    end_aborted_frame("slverr");
    if (!u_axi.error_watch)
      fail("the error beat was never taken");
    check_register(IRQ_STATUS, AXI_ERROR, '1);
    wait_irq(1, "AXI error");
    check_register(STATUS, TILES_ON, BUSY | TILES_ON);
    u_axi.end_error_watch();
    clear_irq(AXI_ERROR);
    wait_irq(0, "AXI error cleared");
    run_case("raw_strip");

    // ABORT mid-frame
    load_case("raw_strip");
    start_frame();
    wait_beats(300);
    write_register(COMMAND, ABORT);
    end_aborted_frame("abort");
    check_register(IRQ_STATUS, 32'h0, '1);

    // START with ABORT: a start while idle, a rejected start and an abort while busy
    load_case("one_pass");
    configure_frame();
    u_sink.arm();
    write_register(COMMAND, START | ABORT);
    wait_beats(40);
    write_register(COMMAND, START | ABORT);
    end_aborted_frame("abort with START");
    clear_irq(START_REJECTED);
    run_case("smallest");
  endtask

  task automatic test_reset_core();
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    u_pmic.configure(100, 1000);
    power_up();

    load_case("raw_strip");
    configure_frame();
    write_register(IRQ_ENABLE, 32'hf);
    start_frame();
    wait_beats(300);
    while (u_axi.outstanding < 4)
      @(posedge core_clk);
    $display("%t core reset with %0d bursts outstanding after %0d beats", $realtime, u_axi.outstanding,
             u_sink.received);
    pulse_reset(1, 0, 30.0);
    u_sink.disarm();

    // first register cycle after the reset
    write_register(IRQ_ENABLE, 32'hf);
    check_register(IRQ_ENABLE, 32'hf, '1);
    check_register(CTRL, 32'h0, '1);
    check_register(FRAME_SIZE, 32'h0, '1);
    check_register(IRQ_STATUS, 32'h0, '1);
    check_register(STATUS, 32'h0, BUSY | TILES_ON);
    if (pwr_st_req !== 1'b0)
      fail("pwr_st_req high after a core reset");

    // the rail is still falling, so the power-up must wait for pwr_st_ack low
    if (pwr_st_ack !== 1'b1)
      fail("slow PMIC dropped pwr_st_ack too early for this test");
    power_up();
    u_pmic.configure(100, 100);
    run_case("one_pass");
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    bit completed;
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    power_up();

    load_case("raw_strip");
    configure_frame();
    write_register(IRQ_ENABLE, 32'hf);
    start_frame();
    wait_beats(200);
    fork
      u_reg.access(0, STATUS, '0, data, completed);
      begin
        wait_reg(2);
        #0.7;
        pulse_reset(0, 1, 25.0);
      end
    join
    if (completed)
      fail("read of STATUS finished across a register reset");

    // first register cycle after the reset
    check_register(FRAME_SIZE, {6'b0, params[1][9:0], 9'b0, params[0][6:0]}, '1);
    check_register(STATUS, BUSY | TILES_ON, BUSY | TILES_ON);
    check_register(COEF_A, params[4], '1);
    check_register(IRQ_ENABLE, 32'hf, '1);
    wait_frame("raw_strip across a register reset");
    finish_frame(1);
  endtask

  // one write in flight while a reset lands at a swept point
  logic [31:0] sweep_value;

  task automatic reset_in_transfer(input int kind, input int offset, input real step_ns);
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] unused;
    real         reset_time;
    real         release_time;
    real         ack_time;
    bit          completed;
    bit          core;
    bit          register;
    int          errors_before;
    errors_before = error_count + u_reg.error_count;
    core = kind != 1;
    register = kind != 0;
    new_value = 32'h5a00_0000 | (32'(kind) << 16) | 32'(offset);
    reset_time = 0.0;
    release_time = 0.0;
    fork
      u_reg.access(1, COEF_A, new_value, unused, completed);
      begin
        @(posedge reg_req);
        #(step_ns * offset + 0.05 + 0.01 * (next_random() % 60));
        reset_time = $realtime;
        pulse_reset(core, register, RESET_MIN_NS);
        release_time = $realtime;
      end
    join
    ack_time = u_reg.ack_time;

    // first register cycle after the reset, unless the held request is served then
    read_register(COEF_A, data);
    case (kind)
      0: begin
        if (ack_time > 0.0 && ack_time < release_time) begin
          if (data !== 32'h0)
            fail($sformatf("COEF_A %h, expected 0 after a finished write", data));
        end else if (data !== new_value) begin
          fail($sformatf("COEF_A %h, expected the held write %h", data, new_value));
        end
      end
      1: begin
        if (ack_time > 0.0 && ack_time < reset_time) begin
          if (data !== new_value)
            fail($sformatf("COEF_A %h, expected %h", data, new_value));
        end else if (data !== new_value && data !== sweep_value) begin
          fail($sformatf("COEF_A %h, neither %h nor %h", data, sweep_value, new_value));
        end
      end
      default: begin
        if (data !== 32'h0)
          fail($sformatf("COEF_A %h, expected 0", data));
      end
    endcase
    sweep_value = data;
    if (error_count + u_reg.error_count != errors_before)
      $display("%t   in the %s sweep at point %0d: reset %0.3f to %0.3f ns, reg_ack seen at %0.3f ns", $realtime,
               kind == 0 ? "core reset" : kind == 1 ? "register reset" : "double reset", offset, reset_time,
               release_time, ack_time);
  endtask

  task automatic test_reset_min();
    real  step_ns;
    real  start_time;
    int   steps;
    logic [31:0] data;

    // core reset alone from a random start, the register domain not yet reset
    #(RESET_MIN_NS);
    core_rst_n = 1;
    write_register(IRQ_ENABLE, 32'ha);
    check_register(IRQ_ENABLE, 32'ha, '1);
    check_register(CTRL, 32'h0, '1);
    check_register(STATUS, 32'h0, '1);
    check_register(FRAME_SIZE, 32'h0, '1);

    // register reset alone keeps the registers
    write_register(COEF_B, 32'h0003_0201);
    #(0.01 * (next_random() % 500));
    pulse_reset(0, 1, RESET_MIN_NS);
    checks_on = 1;
    check_register(COEF_B, 32'h0003_0201, '1);
    check_register(IRQ_ENABLE, 32'ha, '1);
    if (pwr_st_req !== 1'b0 || axi_arvalid !== 1'b0 || pix_valid !== 1'b0)
      fail("outputs active after the first resets");

    // both together clear them
    #(0.01 * (next_random() % 500));
    pulse_reset(1, 1, RESET_MIN_NS);
    check_register(COEF_B, 32'h0, '1);
    check_register(IRQ_ENABLE, 32'h0, '1);

    // length of an undisturbed write in core cycles
    start_time = $realtime;
    write_register(COEF_A, 32'h0);
    sweep_value = 32'h0;
    step_ns = core_period_ns;
    steps = int'(($realtime - start_time) / step_ns) + 2;
    $display("%t a register write takes %0.2f ns, sweeping every second of %0d core cycles for each reset",
             $realtime, $realtime - start_time, steps);
    for (int kind = 0; kind < 3; kind++) begin
      write_register(FRAME_SIZE, 32'h0155_002a);
      for (int offset = (kind + seed) % 2; offset < steps; offset += 2)
        reset_in_transfer(kind, offset, step_ns);
      check_register(FRAME_SIZE, kind == 1 ? 32'h0155_002a : 32'h0, '1);
    end

    // a frame after the sweep
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    power_up();
    run_case("smallest");
  endtask

  bit watch_stop;

  task automatic watch_request_held();
    while (!watch_stop) begin
      @(posedge core_clk);
      if (pwr_st_req !== 1'b1 && !u_sink.done) begin
        fail("pwr_st_req fell while the frame ran");
        return;
      end
    end
  endtask

  task automatic test_power();
    logic [31:0] data;
    longint limit;
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    u_pmic.configure(100, 100);
    check_register(STATUS, 32'h0, '1);
    power_up();
    check_register(STATUS, TILES_ON | ACK, '1);

    // power cycle with a PMIC that takes 2 us to drop pwr_st_ack
    u_pmic.configure(100, 2000);
    write_register(CTRL, 32'h0);
    limit = cycle + 200;
    while (pwr_st_req !== 1'b0 && cycle < limit)
      @(posedge core_clk);
    if (pwr_st_req !== 1'b0)
      fail("pwr_st_req still high after TILE_POWER was cleared");
    check_register(STATUS, ACK | POWER_BUSY, '1);
    write_register(CTRL, 32'h1);
    check_register(STATUS, ACK | POWER_BUSY, ACK | POWER_BUSY | TILES_ON);
    while (pwr_st_ack !== 1'b0)
      @(posedge core_clk);
    limit = cycle + 200;
    while (pwr_st_req !== 1'b1 && cycle < limit)
      @(posedge core_clk);
    if (pwr_st_req !== 1'b1)
      fail("no power-up after pwr_st_ack fell");
    wait_status(TILES_ON | POWER_BUSY, TILES_ON, 400, "power-up after the cycle");
    u_pmic.configure(100, 100);
    run_case("smallest");

    // request withdrawn while the PMIC is still raising its acknowledge
    write_register(CTRL, 32'h0);
    wait_status(TILES_ON | POWER_BUSY | ACK, 32'h0, 400, "power-down");
    u_pmic.configure(2000, 100);
    write_register(CTRL, 32'h1);
    limit = cycle + 200;
    while (pwr_st_req !== 1'b1 && cycle < limit)
      @(posedge core_clk);
    if (pwr_st_req !== 1'b1)
      fail("no pwr_st_req after TILE_POWER was set");
    check_register(STATUS, POWER_BUSY, '1);
    write_register(CTRL, 32'h0);
    limit = cycle + 200;
    while (pwr_st_req !== 1'b0 && cycle < limit)
      @(posedge core_clk);
    if (pwr_st_req !== 1'b0)
      fail("pwr_st_req still high after TILE_POWER was withdrawn");
    wait_status(POWER_BUSY | TILES_ON, 32'h0, 40, "withdrawn power-up");
    u_pmic.configure(100, 100);
    power_up();

    // TILE_POWER cleared and set again during a frame leaves the tiles on
    load_case("one_pass");
    configure_frame();
    start_frame();
    watch_stop = 0;
    fork
      watch_request_held();
      begin
        write_register(CTRL, 32'h0);
        write_register(CTRL, 32'h1);
        wait_frame("one_pass with TILE_POWER cleared and set");
        watch_stop = 1;
      end
    join
    finish_frame(1);
    wait_reg(20);
    check_register(STATUS, TILES_ON | ACK, '1);
    if (pwr_st_req !== 1'b1)
      fail("tiles powered down although TILE_POWER was set again");

    // loss of the rail mid-frame
    load_case("raw_strip");
    configure_frame();
    write_register(IRQ_ENABLE, 32'hf);
    start_frame();
    wait_beats(300);
    u_pmic.lose();
    limit = cycle + 20;
    while (pwr_st_req !== 1'b0 && cycle < limit)
      @(posedge core_clk);
    if (pwr_st_req !== 1'b0)
      fail("pwr_st_req still high 20 cycles after the loss of pwr_st_ack");
    end_aborted_frame("power loss");
    check_register(IRQ_STATUS, POWER_LOST, '1);
    wait_irq(1, "power lost");
    check_register(CTRL, 32'h0, '1);
    check_register(STATUS, 32'h0, BUSY | TILES_ON);
    clear_irq(POWER_LOST);
    power_up();
    run_case("edges");

    // power-down and a second START while a frame runs
    load_case("raw_strip");
    configure_frame();
    start_frame();
    wait_beats(100);
    watch_stop = 0;
    fork
      watch_request_held();
      begin
        write_register(COMMAND, START);
        write_register(FRAME_SIZE, 32'h0);
        check_register(FRAME_SIZE, {6'b0, params[1][9:0], 9'b0, params[0][6:0]}, '1);
        write_register(COEF_B, 32'h0);
        check_register(COEF_B, params[5], '1);
        write_register(CTRL, 32'h0);
        check_register(CTRL, 32'h0, '1);
        wait_frame("raw_strip with TILE_POWER cleared");
        watch_stop = 1;
      end
    join
    check_register(IRQ_STATUS, FRAME_DONE | START_REJECTED, '1);
    write_register(IRQ_STATUS, FRAME_DONE | START_REJECTED);
    wait_status(TILES_ON | POWER_BUSY | ACK | BUSY, 32'h0, 400, "power-down after the frame");
    if (pwr_st_req !== 1'b0)
      fail("pwr_st_req high after the deferred power-down");
  endtask

  // losses of VDD_ST
  localparam int LOSS_BOUND = 2000;

  task automatic wait_idle(input longint limit, output logic [31:0] status);
    do begin
      read_register(STATUS, status);
    end while ((status & BUSY) != 0 && cycle < limit);
  endtask

  task automatic wait_request_low(input longint fall_cycle, input string what);
    longint limit;
    limit = fall_cycle + 20;
    while (pwr_st_req !== 1'b0 && cycle < limit)
      @(posedge core_clk);
    if (pwr_st_req !== 1'b0)
      fail($sformatf("%s: pwr_st_req still high 20 cycles after the fall of pwr_st_ack", what));
  endtask

  task automatic check_powered_down(input string what);
    logic [31:0] data;
    read_register(CTRL, data);
    if (data !== 32'h0)
      fail($sformatf("%s: CTRL %h, TILE_POWER not cleared", what, data));
    read_register(STATUS, data);
    if ((data & TILES_ON) != 0)
      fail($sformatf("%s: STATUS %h, TILES_ON still 1", what, data));
  endtask

  realtime core_edge_time;

  initial
    core_edge_time = 0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  // The transfer is issued from a reg_clk edge that comes just after a core_clk edge. The bridge
  // then takes the same number of core cycles in every step of a sweep, so a sweep in whole cycles
  // meets every cycle of the crossing once.
  task automatic align_to_core();
    int count;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while ($realtime - core_edge_time > 0.1 * core_period_ns && count < 64);
  endtask

  int loss_rejected;
  int loss_aborted;

  task automatic loss_at_start_step(input int edges);
    logic [31:0] status;
    logic [31:0] events;
    real         phase_ns;
    longint      fall_cycle;
    int          bursts;
    string       what;
    string       outcome;
    what = $sformatf("loss %0d cycles after the START request", edges);
    phase_ns = core_period_ns * (0.05 + 0.009 * real'(next_random() % 100));
    power_up();
    bursts = u_axi.bursts_accepted;
    align_to_core();
    u_sink.arm();
    start_cycle = cycle;
    fall_cycle = 0;
    fork
      write_register(COMMAND, START);
      begin
        @(posedge reg_req);
        repeat (edges)
          @(posedge core_clk);
        #(phase_ns);
        fall_cycle = cycle;
        u_pmic.lose();
      end
    join

    wait_request_low(fall_cycle, what);
    wait_idle(fall_cycle + longint'(LOSS_BOUND), status);
    if ((status & BUSY) != 0)
      fail($sformatf("%s: BUSY still 1 %0d cycles after the fall, STATUS %h, %0d beats, %0d bursts", what,
                     cycle - fall_cycle, status, u_sink.received, u_axi.bursts_accepted - bursts));
    else if (u_axi.outstanding != 0)
      fail($sformatf("%s: %0d bursts outstanding when BUSY fell", what, u_axi.outstanding));
    read_register(IRQ_STATUS, events);
    if ((events & POWER_LOST) == 0)
      fail($sformatf("%s: IRQ_STATUS %h without POWER_LOST", what, events));
    if ((events & FRAME_DONE) != 0)
      fail($sformatf("%s: IRQ_STATUS %h with FRAME_DONE", what, events));
    if ((events & START_REJECTED) != 0) begin
      outcome = "START rejected";
      loss_rejected++;
      if (u_sink.received != 0 || u_axi.bursts_accepted != bursts)
        fail($sformatf("%s: START rejected, yet %0d bursts read and %0d beats sent", what,
                       u_axi.bursts_accepted - bursts, u_sink.received));
    end else begin
      outcome = (status & BUSY) != 0 ? "frame accepted, still busy" : "frame aborted";
      loss_aborted++;
      if (u_sink.done)
        fail($sformatf("%s: pix_last on an aborted frame", what));
    end
    check_powered_down(what);
    u_sink.disarm();
    write_register(IRQ_STATUS, 32'hf);
    $display("%t %s (%0.3f ns after an edge): %s, IRQ_STATUS %h, %0d bursts, %0d beats", $realtime, what, phase_ns,
             outcome, events, u_axi.bursts_accepted - bursts, u_sink.received);

    // a core reset ends a hang, so that the sweep goes on
    if ((status & BUSY) != 0) begin
      power_up();
      read_register(STATUS, status);
      if ((status & BUSY) != 0)
        fail($sformatf("%s: BUSY still 1 after powering up again, STATUS %h", what, status));
      pulse_reset(1, 0, RESET_MIN_NS);
      configure_frame();
      write_register(IRQ_ENABLE, 32'hf);
    end
  endtask

  task automatic test_loss_at_start();
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    u_pmic.configure(20, 20);
    load_case("smallest");
    configure_frame();
    write_register(IRQ_ENABLE, 32'hf);
    loss_rejected = 0;
    loss_aborted = 0;
    for (int edges = 0; edges < 20; edges++)
      loss_at_start_step(edges);
    if (loss_rejected == 0 || loss_aborted == 0)
      fail($sformatf("the sweep missed the START: %0d rejected and %0d aborted", loss_rejected, loss_aborted));
    power_up();
    run_case("smallest");
  endtask

  task automatic ack_dip(input int index, input real phase_ns, input real low_ns);
    logic [31:0] status;
    logic [31:0] events;
    longint      fall_cycle;
    int          beats_before;
    string       what;
    what = $sformatf("%0.2f ns dip %0.3f ns after an edge", low_ns, phase_ns);
    power_up();
    draw_dense_frame(2, 6, seed * 16 + index);
    load_drawn("dip_rows");
    write_register(IRQ_ENABLE, 32'hf);
    start_frame();
    wait_beats(20);
    @(posedge core_clk);
    #(phase_ns);
    beats_before = u_sink.received;
    fall_cycle = cycle;
    u_pmic.dip(low_ns);

    wait_request_low(fall_cycle, what);
    wait_idle(fall_cycle + longint'(LOSS_BOUND), status);
    if ((status & BUSY) != 0)
      fail($sformatf("%s: BUSY still 1 %0d cycles after the fall, STATUS %h", what, cycle - fall_cycle, status));
    else if (u_axi.outstanding != 0)
      fail($sformatf("%s: %0d bursts outstanding when BUSY fell", what, u_axi.outstanding));
    if (u_sink.done)
      fail($sformatf("%s: pix_last after the fall", what));
    read_register(IRQ_STATUS, events);
    if (events !== POWER_LOST)
      fail($sformatf("%s: IRQ_STATUS %h, expected POWER_LOST alone", what, events));
    check_powered_down(what);
    $display("%t %s: %0d beats before the fall and %0d after it, %0d wrong pixels", $realtime, what, beats_before,
             u_sink.received - beats_before, u_sink.wrong_pixels);
    u_sink.disarm();
    write_register(IRQ_STATUS, 32'hf);

    // the same frame again, whole
    power_up();
    start_frame();
    wait_frame({what, ", next frame"});
    finish_frame(1);
  endtask

  task automatic test_ack_dip();
    real period;
    period = core_period_ns;
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    u_pmic.configure(20, 20);

    // low at exactly one rising edge
    for (int k = 0; k < 8; k++)
      ack_dip(k, (real'(k) + 0.5) * period / 8.0, period);

    // low at no rising edge
    for (int k = 0; k < 3; k++)
      ack_dip(8 + k, (real'(k) + 0.5) * (period - 0.2) / 3.0, 0.2);
  endtask

  // core reset at a phase of core_clk within the given quarter of the period
  function automatic real reset_phase(input int quarter);
    return (real'(quarter) + 0.01 * real'(next_random() % 100)) * core_period_ns / 4.0;
  endfunction

  task automatic reset_with_request(input real phase_ns);
    longint limit;
    power_up();
    load_case("smallest");
    configure_frame();
    write_register(IRQ_ENABLE, 32'hf);
    u_axi.hold_address(1);
    start_frame();
    limit = cycle + 400;
    while (axi_arvalid !== 1'b1 && cycle < limit)
      @(posedge core_clk);
    if (axi_arvalid !== 1'b1)
      fail("no read request while axi_arready was held low");
    repeat (3)
      @(posedge core_clk);
    #(phase_ns);
    $display("%t core reset %0.3f ns after an edge, request for 0x%010h waiting", $realtime, phase_ns, axi_araddr);
    pulse_reset(1, 0, RESET_MIN_NS);
    u_axi.hold_address(0);
    u_sink.disarm();
    power_up();
    run_case("smallest");
  endtask

  task automatic reset_while_streaming(input real phase_ns);
    longint limit;
    power_up();
    load_case("one_pass");
    configure_frame();
    write_register(IRQ_ENABLE, 32'hf);
    start_frame();
    wait_beats(40);

    // preferably while read data moves too
    limit = cycle + 200;
    while (!(axi_rvalid === 1'b1 && axi_rready === 1'b1) && cycle < limit)
      @(posedge core_clk);
    #(phase_ns);
    $display("%t core reset %0.3f ns after an edge, %0d beats taken, %0d bursts outstanding", $realtime, phase_ns,
             u_sink.received, u_axi.outstanding);
    pulse_reset(1, 0, RESET_MIN_NS);
    u_sink.disarm();
    power_up();
    run_case("smallest");
  endtask

  task automatic test_reset_ports();
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    u_pmic.configure(20, 20);
    for (int quarter = 0; quarter < 4; quarter++)
      reset_with_request(reset_phase(quarter));
    for (int quarter = 0; quarter < 4; quarter++)
      reset_while_streaming(reset_phase(quarter));
  endtask

  task automatic test_tall_h20();
    u_axi.configure(32, 80, seed);
    u_sink.configure(60, seed);
    power_up();
    run_case("tall_h20");

    // 257 block rows, one more than eight bits count
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    run_built("tall_m257", 1, 257, seed);
  endtask

  task automatic test_raw_strip();
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    power_up();
    run_case("raw_strip");
    if (params[8][0] !== 1'b1)
      fail("raw_strip holds no raw strip");
    report_rate("raw_");
    run_starved();
  endtask

  task automatic test_edges();
    u_axi.configure(32, 100, seed);
    u_sink.configure(100, seed);
    power_up();
    run_case("edges");
    u_axi.configure(40, 60, seed + 1);
    u_sink.configure(40, seed + 1);
    run_case("edges");

    // long rows in lanes 0 and 3 under stalls
    run_built("long_rows", 2, 32, seed);

    // lane 3 rows across the end of the input buffer
    draw_wrap_frame(70);
    run_drawn("wrap_rows");
    if (built_escapes != 16 * 8 * 70 || built_raw_blocks != 0 || built_lines != 2 + 8 * 170)
      fail($sformatf("wrap_rows has %0d escapes, %0d raw blocks and %0d memory lines", built_escapes,
                     built_raw_blocks, built_lines));
  endtask

  // Blocks near 812 bits at a 200-cycle read latency with read data in half the cycles. The tiles
  // run dry in most block rows, so a block's header is parsed before its last beat arrives and the
  // lanes take it only after the block ahead has left the queue.
  task automatic run_starved();
    u_axi.configure(200, 100, seed);
    u_axi.throttle(50, seed);
    u_sink.configure(100, seed);
    draw_dense_frame(2, 16, seed);
    previous_beat_cycle = -1;
    output_pauses = 0;
    run_drawn("starved_rows");
    $display("%t starved_rows: %0d pauses of the output", $realtime, output_pauses);
    if (output_pauses < built_passes * built_rows / 2)
      fail($sformatf("starved_rows paused only %0d times in %0d block rows", output_pauses,
                     built_passes * built_rows));
    if (built_raw_blocks == 0 || built_raw_blocks == 8 * built_passes * built_rows)
      fail($sformatf("starved_rows has %0d raw blocks", built_raw_blocks));
  endtask

  // verdict
  task automatic finish_run();
    int total;
    total = error_count + reset_port_errors + u_reg.error_count + u_axi.error_count + u_sink.error_count
          + u_pmic.error_count;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (bench %0d, ports in core reset %0d, register port %0d, AXI %0d, output %0d, PMIC %0d)", total,
               error_count, reset_port_errors, u_reg.error_count, u_axi.error_count, u_sink.error_count,
               u_pmic.error_count);
      $display("BENCH FAIL");
      $error("%s failed with %0d errors", test_name, total);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    checks_on = 0;

    // The power-on reset falls at 1 ps rather than at time 0, so that the engine's asynchronous resets
    // see a fall in four states and from a random start alike.
    core_rst_n = 1;
    reg_rst_n = 1;
    #0.001;
    core_rst_n = 0;
    reg_rst_n = test_name == "reset_min";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'(seed) * 32'h2c1b_3c6d + 32'h1;
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_from_plusargs());

    if (test_name != "reset_min")
      initial_reset();
    case (test_name)
      "workload": test_workload(32, "");
      "backpressure": test_backpressure();
      "latency64": test_workload(64, "latency64_");
      "small_frames": test_small_frames();
      "slverr": test_slverr();
      "reset_core": begin
        test_reset_core();
        test_reset_ports();
      end
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "power": begin
        test_power();
        test_loss_at_start();
        test_ack_dip();
      end
      "tall_h20": test_tall_h20();
      "raw_strip": test_raw_strip();
      "edges": test_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
