`timescale 1ns/1ps

module ste_tb_pixel_sink #(
  parameter int MAX_BEATS = 8192
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [511:0] pix_data,
  input  logic [31:0]  pix_keep,
  input  logic         pix_last
);

  localparam int REPORT_LIMIT = 8;

  logic [547:0] expected [0:MAX_BEATS-1];
  int           beats;
  int           passes;
  int           block_rows;

  bit           armed;
  bit           done;
  int           received;
  longint       kept_pixels;
  longint       cycle;
  longint       first_cycle;
  longint       last_cycle;
  realtime      first_time;
  realtime      last_time;
  int           mismatches;
  int           wrong_pixels;
  int           error_count;

  int           ready_percent;
  int           ready_run;
  logic [31:0]  random_state;

  logic         held;
  logic [511:0] held_data;
  logic [31:0]  held_keep;
  logic         held_last;

  initial begin
    beats = 0;
    passes = 1;
    block_rows = 4;
    armed = 0;
    done = 0;
    received = 0;
    kept_pixels = 0;
    cycle = 0;
    first_cycle = 0;
    last_cycle = 0;
    first_time = 0;
    last_time = 0;
    mismatches = 0;
    wrong_pixels = 0;
    error_count = 0;
    ready_percent = 100;
    ready_run = 0;
    random_state = 32'h2545_f491;
    held = 0;
    held_data = '0;
    held_keep = '0;
    held_last = 0;
    pix_ready = 0;
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("%t ERROR pix: %s", $realtime, message);
  endtask

  task automatic load(input string name, input int frame_beats, input int frame_passes, input int frame_rows);
    if (frame_beats > MAX_BEATS) begin
      fail($sformatf("%s holds %0d beats, the checker holds %0d", name, frame_beats, MAX_BEATS));
      frame_beats = MAX_BEATS;
    end
    erase();
    $readmemh(name, expected, 0, frame_beats - 1);
    take(name, frame_beats, frame_passes, frame_rows);
  endtask

  task automatic erase();
    for (int i = 0; i < MAX_BEATS; i++)
      expected[i] = '0;
  endtask

  // the expected beats are in place already
  task automatic take(input string name, input int frame_beats, input int frame_passes, input int frame_rows);
    beats = frame_beats;
    passes = frame_passes;
    block_rows = frame_rows;
    if (beats != 16 * block_rows * passes + 2 * block_rows)
      fail($sformatf("%s: %0d beats, the frame size gives %0d", name, beats, 16 * block_rows * passes + 2 * block_rows));
    for (int i = 0; i < beats; i++) begin
      if (expected[i][543:512] != keep_of(i) || expected[i][544] != (i == beats - 1))
        fail($sformatf("%s beat %0d: keep %h last %0d disagree with the frame size", name, i, expected[i][543:512], expected[i][544]));
    end
  endtask

  task automatic configure(input int percent, input int seed);
    ready_percent = percent;
    ready_run = 0;
    random_state = 32'(seed) ^ 32'h6a09_e667;
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  task automatic arm();
    armed = 1;
    done = 0;
    received = 0;
    kept_pixels = 0;
    mismatches = 0;
    wrong_pixels = 0;
  endtask

  task automatic disarm();
    armed = 0;
  endtask

  // keep pattern from the frame size alone
  function automatic logic [31:0] keep_of(input int index);
    int row_beats;
    int pass;
    int column;
    logic [31:0] keep;
    pass = 0;
    while (pass < passes - 1 && index >= 16 * block_rows) begin
      index -= 16 * block_rows;
      pass++;
    end
    row_beats = (pass == passes - 1) ? 18 : 16;
    column = index % row_beats;
    keep = '1;
    if (pass == 0 && column < 2)
      keep[3:0] = '0;
    if (pass == passes - 1 && column >= 16)
      keep[27:0] = '0;
    return keep;
  endfunction

  task automatic check_beat();
    logic [547:0] reference;
    logic [31:0] keep;
    bit bad;
    if (!armed) begin
      fail($sformatf("beat outside a frame, keep %h last %0d", pix_keep, pix_last));
      return;
    end
    if (received >= beats) begin
      fail($sformatf("beat %0d beyond the frame's %0d beats", received, beats));
      return;
    end
    if (received == 0) begin
      first_cycle = cycle;
      first_time = $realtime;
    end
    last_cycle = cycle;
    last_time = $realtime;
    reference = expected[received];
    keep = keep_of(received);
    bad = 0;
    if (pix_keep !== keep) begin
      bad = 1;
      if (mismatches < REPORT_LIMIT)
        fail($sformatf("beat %0d keep %h, expected %h", received, pix_keep, keep));
    end
    if (pix_last !== reference[544]) begin
      bad = 1;
      if (mismatches < REPORT_LIMIT)
        fail($sformatf("beat %0d last %0d, expected %0d", received, pix_last, reference[544]));
    end
    for (int k = 0; k < 32; k++) begin
      if (keep[k] && pix_data[16*k +: 16] !== reference[16*k +: 16]) begin
        wrong_pixels++;
        if (!bad && mismatches < REPORT_LIMIT)
          fail($sformatf("beat %0d tile %0d row %0d pixel %h, expected %h", received, k / 4, k % 4, pix_data[16*k +: 16], reference[16*k +: 16]));
        bad = 1;
      end
    end
    if (bad) begin
      mismatches++;
      if (mismatches == REPORT_LIMIT)
        $display("%t further beat mismatches are counted, not printed", $realtime);
      if (mismatches > REPORT_LIMIT)
        error_count++;
    end
    kept_pixels += $countones(pix_keep);
    received++;
    if (pix_last) begin
      done = 1;
      armed = 0;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      held = 0;
      pix_ready <= 0;
    end else begin
      if (checks_on && held) begin
        if (pix_valid !== 1'b1)
          fail("pix_valid dropped before pix_ready");
        else if (pix_data !== held_data || pix_keep !== held_keep || pix_last !== held_last)
          fail("beat changed before pix_ready");
      end
      if (checks_on && pix_valid === 1'b1 && pix_ready)
        check_beat();
      held = pix_valid === 1'b1 && !pix_ready;
      held_data = pix_data;
      held_keep = pix_keep;
      held_last = pix_last;

      if (ready_run == 0) begin
        random_state = next_random(random_state);
        ready_run = 1 + int'(random_state[27:24]);
        random_state = next_random(random_state);
        pix_ready <= (random_state % 100) < 32'(ready_percent);
      end
      ready_run--;
    end
  end

endmodule
