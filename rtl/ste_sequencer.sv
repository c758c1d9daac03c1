module ste_sequencer
  import ste_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        abort,
  input  logic        axi_error,
  input  logic        power_lost,
  input  logic [6:0]  pass_last,
  input  logic [9:0]  row_last,
  output logic        busy,

  output logic        fetch_start,
  output logic        fetch_stop,
  input  logic        fetch_idle,
  input  logic        fetch_filled,

  input  logic        credit_return,
  input  logic        beat_written,
  input  logic        last_edge,
  input  logic        tiles_live,
  input  logic        merge_idle,
  input  logic        frame_done,
  output logic        aborting,

  output logic        halo_read,
  output logic        halo_read_zero,
  output logic [9:0]  halo_read_row,
  output logic        halo_write,
  output logic [9:0]  halo_write_row,
  output logic        halo_clear,

  input  logic [7:0]  tile_ready,
  output logic [7:0]  seq_step,
  output logic [7:0]  seq_clear,
  output logic [7:0]  seq_dec_start,
  output logic [7:0]  seq_dec_idle,
  output logic [7:0]  seq_dec_valid,
  output logic [7:0]  seq_win_valid,
  output logic [7:0]  seq_win_first,
  output logic [7:0]  seq_win_edge,
  output logic [7:0]  seq_win_top,
  output logic [7:0]  seq_win_bottom,
  output logic [7:0]  seq_win_long,
  output logic [7:0]  seq_win_left,
  output logic [7:0]  seq_win_keep,
  output logic [7:0]  seq_win_last
);

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  localparam int CREDITS = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_CYCLES = 32;
  localparam int LAG_BITS = $clog2(STE_WIN_LAG + 1);
  localparam int TAIL_BITS = $clog2(STE_OUT_STEPS + 1);

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_CLEAR,
    FRAME_SETTLE,
    FRAME_RUN,
    FRAME_FINISH,
    FRAME_DRAIN,
    FRAME_FLUSH,
    FRAME_EMPTY
  } frame_state_t;

  frame_state_t state;
  logic [5:0]   wait_count;
  logic         committed;
  logic         done_seen;

  // tile readiness
  logic [7:0] ready_edge;
  logic [7:0] ready_seen;
  logic       all_ready;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      ready_edge <= '0;
      ready_seen <= '0;
    end else begin
      ready_edge <= tile_ready;
      ready_seen <= ready_edge;
    end
  end

  assign all_ready = &ready_seen;

  // Requests from the far ends of the spine are registered here first, a start together with the aborts.
  // An ABORT written with a START then finds the sequencer idle and is ignored, while a loss or read
  // error in the start's own cycle meets the start here. The last beat is taken from the merge's edge
  // stage, so that it is seen here in the cycle in which the merge writes it, and an abort never meets
  // a last flag that the merge has already kept.
  logic start_request;
  logic abort_request;
  logic fault_request;
  logic last_write;
  logic fetch_quiet;
  logic fetch_full;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      start_request <= 1'b0;
      abort_request <= 1'b0;
      fault_request <= 1'b0;
      last_write <= 1'b0;
      fetch_quiet <= 1'b0;
      fetch_full <= 1'b0;
    end else begin
      start_request <= start;
      abort_request <= abort;
      fault_request <= axi_error || power_lost;
      last_write <= last_edge;
      fetch_quiet <= fetch_idle;
      fetch_full <= fetch_filled;
    end
  end

  // decode and window positions
  logic                 dec_on;
  logic [6:0]           dec_pass;
  logic [9:0]           dec_row;
  logic [4:0]           dec_col;
  logic                 win_on;
  logic [6:0]           win_pass;
  logic [9:0]           win_row;
  logic [4:0]           win_col;
  logic [LAG_BITS-1:0]  lag_count;
  logic                 lag_done;
  logic                 tail_on;
  logic [TAIL_BITS-1:0] tail_count;
  logic                 steps_done;

  logic dec_last_pass;
  logic dec_last_row;
  logic dec_last_col;
  logic win_last_pass;
  logic win_last_row;
  logic win_last_col;

  assign dec_last_pass = (dec_pass == pass_last);
  assign dec_last_row = (dec_row == row_last);
  assign dec_last_col = dec_last_pass ? (dec_col == 5'd17) : (dec_col == 5'd15);
  assign win_last_pass = (win_pass == pass_last);
  assign win_last_row = (win_row == row_last);
  assign win_last_col = win_last_pass ? (win_col == 5'd17) : (win_col == 5'd15);

  // output credits
  logic [4:0] credit_count;
  logic [4:0] inflight;
  logic       credit_free;
  logic       step;
  logic       take;
  logic       refund;
  logic       block_start;

  assign credit_free = (credit_count != 5'd0) || credit_return;
  assign block_start = dec_on && (dec_col == 5'd0);

  // step decision
  assign step = (state == FRAME_RUN) && !steps_done
             && (!block_start || all_ready)
             && (!win_on || credit_free);
  assign take = step && win_on;
  assign refund = (state == FRAME_DRAIN) && (wait_count == 6'd0) && fetch_quiet;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      credit_count <= 5'(CREDITS);
      inflight <= '0;
    end else begin
      if (refund) begin
        credit_count <= credit_count + inflight + {4'd0, credit_return};
        inflight <= '0;
      end else begin
        credit_count <= credit_count - {4'd0, take} + {4'd0, credit_return};
        inflight <= inflight + {4'd0, take} - {4'd0, beat_written};
      end
    end
  end

  // position counters
  always_ff @(posedge clk) begin
    if (local_rst || state == FRAME_CLEAR) begin
      dec_on <= 1'b0;
      dec_pass <= '0;
      dec_row <= '0;
      dec_col <= '0;
      win_on <= 1'b0;
      win_pass <= '0;
      win_row <= '0;
      win_col <= '0;
      lag_count <= '0;
      lag_done <= 1'b0;
      tail_on <= 1'b0;
      tail_count <= '0;
      steps_done <= 1'b0;
      if (state == FRAME_CLEAR) begin
        dec_on <= 1'b1;
      end
    end else if (step) begin
      if (dec_on) begin
        if (dec_last_col) begin
          dec_col <= '0;
          if (dec_last_row) begin
            dec_row <= '0;
            if (dec_last_pass) begin
              dec_on <= 1'b0;
            end else begin
              dec_pass <= dec_pass + 1'b1;
            end
          end else begin
            dec_row <= dec_row + 1'b1;
          end
        end else begin
          dec_col <= dec_col + 1'b1;
        end
      end

      if (!lag_done) begin
        lag_count <= lag_count + 1'b1;
        if (lag_count == LAG_BITS'(STE_WIN_LAG - 1)) begin
          lag_done <= 1'b1;
          win_on <= 1'b1;
        end
      end

      if (win_on) begin
        if (win_last_col) begin
          win_col <= '0;
          if (win_last_row) begin
            win_row <= '0;
            if (win_last_pass) begin
              win_on <= 1'b0;
              tail_on <= 1'b1;
            end else begin
              win_pass <= win_pass + 1'b1;
            end
          end else begin
            win_row <= win_row + 1'b1;
          end
        end else begin
          win_col <= win_col + 1'b1;
        end
      end

      if (tail_on) begin
        tail_count <= tail_count + 1'b1;
        if (tail_count == TAIL_BITS'(STE_OUT_STEPS - 1)) begin
          tail_on <= 1'b0;
          steps_done <= 1'b1;
        end
      end
    end
  end

  // frame control
  logic abort_event;
  logic last_commit;

  // the merge writes the last beat on the same condition
  assign last_commit = last_write && !aborting && tiles_live;
  assign abort_event = (abort_request || fault_request) && !aborting && !committed && !last_commit
                    && (state == FRAME_CLEAR || state == FRAME_SETTLE || state == FRAME_RUN || state == FRAME_FINISH);

  always_ff @(posedge clk) begin
    if (local_rst) begin
      state <= FRAME_IDLE;
      wait_count <= '0;
      aborting <= 1'b0;
      committed <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      if (last_commit) begin
        committed <= 1'b1;
      end
      if (frame_done) begin
        done_seen <= 1'b1;
      end
      if (wait_count != 6'd0) begin
        wait_count <= wait_count - 1'b1;
      end

      if (abort_event) begin
        aborting <= 1'b1;
        wait_count <= 6'(DRAIN_CYCLES);
        state <= FRAME_DRAIN;
      end else begin
        case (state)
          FRAME_IDLE: begin
            if (start_request) begin
              aborting <= 1'b0;
              committed <= 1'b0;
              done_seen <= 1'b0;
              state <= FRAME_CLEAR;
              if (fault_request) begin
                aborting <= 1'b1;
                wait_count <= 6'(DRAIN_CYCLES);
                state <= FRAME_DRAIN;
              end
            end
          end
          FRAME_CLEAR: begin
            wait_count <= 6'(SETTLE_CYCLES);
            state <= FRAME_SETTLE;
          end
          FRAME_SETTLE: begin
            if (wait_count == 6'd0 && fetch_full) begin
              state <= FRAME_RUN;
            end
          end
          FRAME_RUN: begin
            if (steps_done) begin
              state <= FRAME_FINISH;
            end
          end
          FRAME_FINISH: begin
            if ((done_seen || frame_done) && fetch_quiet) begin
              state <= FRAME_IDLE;
            end
          end
          FRAME_DRAIN: begin
            if (refund) begin
              state <= FRAME_FLUSH;
            end
          end
          FRAME_FLUSH: begin
            wait_count <= 6'(SETTLE_CYCLES);
            state <= FRAME_EMPTY;
          end
          default: begin
            if (wait_count == 6'd0 && merge_idle) begin
              state <= FRAME_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign busy = (state != FRAME_IDLE);
  assign fetch_stop = aborting || committed;

  // decision register
  logic       step_q;
  logic       clear_q;
  logic       dec_start_q;
  logic       dec_idle_q;
  logic       dec_valid_q;
  logic       win_valid_q;
  logic       win_first_q;
  logic       win_edge_q;
  logic       win_top_q;
  logic       win_bottom_q;
  logic       win_long_q;
  logic       win_left_q;
  logic       win_last_q;
  logic [7:0] win_keep_q;
  logic       clear_now;

  assign clear_now = (state == FRAME_CLEAR) || (state == FRAME_FLUSH);

  always_ff @(posedge clk) begin
    if (local_rst) begin
      step_q <= 1'b0;
      clear_q <= 1'b0;
      dec_start_q <= 1'b0;
      dec_idle_q <= 1'b0;
      dec_valid_q <= 1'b0;
      win_valid_q <= 1'b0;
      win_first_q <= 1'b0;
      win_edge_q <= 1'b0;
      win_top_q <= 1'b0;
      win_bottom_q <= 1'b0;
      win_long_q <= 1'b0;
      win_left_q <= 1'b0;
      win_last_q <= 1'b0;
      win_keep_q <= '0;
      fetch_start <= 1'b0;
      halo_read <= 1'b0;
      halo_read_zero <= 1'b0;
      halo_read_row <= '0;
      halo_write <= 1'b0;
      halo_write_row <= '0;
      halo_clear <= 1'b0;
    end else begin
      step_q <= step;
      clear_q <= clear_now;
      fetch_start <= (state == FRAME_CLEAR);
      halo_clear <= clear_now;
      dec_start_q <= dec_on && (dec_col == 5'd0);
      dec_idle_q <= dec_on && dec_last_pass && dec_col[4];
      dec_valid_q <= dec_on;
      win_valid_q <= win_on;
      win_first_q <= win_on && (win_col == 5'd0);
      win_edge_q <= win_on && win_col[4];
      win_top_q <= win_on && (win_row == 10'd0);
      win_bottom_q <= win_on && win_last_row;
      win_long_q <= win_on && win_last_pass;
      win_left_q <= win_on && (win_pass == 7'd0);
      win_last_q <= win_on && win_last_pass && win_last_row && (win_col == 5'd17);
      for (int t = 0; t < 8; t++) begin
        win_keep_q[t] <= win_on
                      && !(t == 0 && win_pass == 7'd0 && win_col < 5'd2)
                      && !(t != 7 && win_col[4]);
      end

      // halo store schedule
      halo_read <= step && dec_on && (dec_col == 5'(STE_HALO_READ_STEP));
      halo_read_zero <= (dec_pass == 7'd0);
      halo_read_row <= dec_row;
      halo_write <= step && dec_on && (dec_col == 5'(STE_HALO_WRITE_STEP))
                 && ((dec_row == 10'd0) ? (dec_pass != 7'd0) : !dec_last_pass);
      halo_write_row <= (dec_row == 10'd0) ? row_last : dec_row - 1'b1;
    end
  end

  // step broadcast, two stages to every tile
  logic        step_mid;
  logic        clear_mid;
  logic [10:0] flags_mid;
  logic [7:0]  keep_mid;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      step_mid <= 1'b0;
      clear_mid <= 1'b0;
      flags_mid <= '0;
      keep_mid <= '0;
    end else begin
      step_mid <= step_q;
      clear_mid <= clear_q;
      flags_mid <= {dec_start_q, dec_idle_q, dec_valid_q, win_valid_q, win_first_q, win_edge_q,
                    win_top_q, win_bottom_q, win_long_q, win_left_q, win_last_q};
      keep_mid <= win_keep_q;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_tile
    always_ff @(posedge clk) begin
      if (local_rst) begin
        seq_step[t] <= 1'b0;
        seq_clear[t] <= 1'b0;
        seq_dec_start[t] <= 1'b0;
        seq_dec_idle[t] <= 1'b0;
        seq_dec_valid[t] <= 1'b0;
        seq_win_valid[t] <= 1'b0;
        seq_win_first[t] <= 1'b0;
        seq_win_edge[t] <= 1'b0;
        seq_win_top[t] <= 1'b0;
        seq_win_bottom[t] <= 1'b0;
        seq_win_long[t] <= 1'b0;
        seq_win_left[t] <= 1'b0;
        seq_win_keep[t] <= 1'b0;
        seq_win_last[t] <= 1'b0;
      end else begin
        seq_step[t] <= step_mid;
        seq_clear[t] <= clear_mid;
        seq_dec_start[t] <= flags_mid[10];
        seq_dec_idle[t] <= flags_mid[9];
        seq_dec_valid[t] <= flags_mid[8];
        seq_win_valid[t] <= flags_mid[7];
        seq_win_first[t] <= flags_mid[6];
        seq_win_edge[t] <= flags_mid[5];
        seq_win_top[t] <= flags_mid[4];
        seq_win_bottom[t] <= flags_mid[3];
        seq_win_long[t] <= flags_mid[2];
        seq_win_left[t] <= (t == 0) && flags_mid[1];
        seq_win_keep[t] <= keep_mid[t];
        seq_win_last[t] <= flags_mid[0];
      end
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
      assert (!(take && credit_count == 5'd0 && !credit_return))
        else $error("output credit taken with none free");
      assert (credit_count <= 5'(CREDITS))
        else $error("output credits above %0d", CREDITS);
      assert (!(refund && (beat_written || take)))
        else $error("credit refund while beats still move");
    end
  end

endmodule
