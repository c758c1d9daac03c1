module ste_power_ctrl
  import ste_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,
  input  logic tile_power,
  input  logic busy,
  input  logic pwr_st_ack,
  output logic pwr_st_req,
  output logic tile_clock_enable,
  output logic [7:0] tile_rst,
  output logic [8:0] clamp_open,
  output logic tiles_on,
  output logic power_busy,
  output logic power_ack,
  output logic ack_held,
  output logic power_lost
);

  typedef enum logic [2:0] {
    POWER_OFF,
    POWER_REQUEST,
    POWER_FLUSH,
    POWER_RELEASE,
    POWER_ON,
    POWER_WAIT_LOW
  } power_state_t;

  localparam int FLUSH_BITS = $clog2(STE_TILE_FLUSH + 1);

  power_state_t          state;
  logic [FLUSH_BITS-1:0] flush_count;
  logic                  request;
  logic                  clock_on;
  logic                  reset_on;
  logic                  ack_lost;
  logic                  ack_hold;
  logic                  hold_follow;

  ste_sync u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (pwr_st_ack),
    .q   (power_ack)
  );

  // acknowledge hold
  // A fall of the acknowledge clears the hold at once, however short the fall, and from the power-up on
  // the hold stays clear until the next request. The synchronizer may miss a fall that is low at no
  // clock edge, while the clamps close on the raw acknowledge, so a loss is taken from the hold. Its
  // first synchronizer stage must take a fall no later than the output merge's edge registers do, or
  // the merge can write a beat taken from a closed clamp.
  assign hold_follow = (state == POWER_REQUEST) || scan_mode;

  always_ff @(posedge clk or negedge pwr_st_ack) begin
    if (!pwr_st_ack) begin
      ack_hold <= 1'b0;
    end else begin
      ack_hold <= !rst && (hold_follow || ack_hold);
    end
  end

  ste_sync u_hold_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack_hold),
    .q   (ack_held)
  );

  assign ack_lost = !ack_held && (state == POWER_FLUSH || state == POWER_RELEASE || state == POWER_ON);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= POWER_WAIT_LOW;
      flush_count <= '0;
      request <= 1'b0;
      clock_on <= 1'b0;
      reset_on <= 1'b1;
      clamp_open <= '0;
      power_lost <= 1'b0;
    end else begin
      power_lost <= 1'b0;
      if (ack_lost) begin
        state <= POWER_WAIT_LOW;
        request <= 1'b0;
        clock_on <= 1'b0;
        reset_on <= 1'b1;
        clamp_open <= '0;
        power_lost <= 1'b1;
      end else begin
        case (state)
          POWER_OFF: begin
            if (tile_power && !power_ack) begin
              request <= 1'b1;
              state <= POWER_REQUEST;
            end
          end
          POWER_REQUEST: begin
            if (!tile_power) begin
              request <= 1'b0;
              state <= POWER_WAIT_LOW;
            end else if (ack_held) begin
              clock_on <= 1'b1;
              flush_count <= FLUSH_BITS'(STE_TILE_FLUSH - 1);
              state <= POWER_FLUSH;
            end
          end
          POWER_FLUSH: begin
            if (flush_count == '0) begin
              reset_on <= 1'b0;
              state <= POWER_RELEASE;
            end else begin
              flush_count <= flush_count - 1'b1;
            end
          end
          POWER_RELEASE: begin
            clamp_open <= '1;
            state <= POWER_ON;
          end
          POWER_ON: begin
            if (!tile_power && !busy) begin
              request <= 1'b0;
              clock_on <= 1'b0;
              reset_on <= 1'b1;
              clamp_open <= '0;
              state <= POWER_WAIT_LOW;
            end
          end
          default: begin
            if (!power_ack) begin
              state <= POWER_OFF;
            end
          end
        endcase
      end
    end
  end

  // tile reset copies
  logic [7:0] tile_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_reset <= '1;
    end else begin
      tile_reset <= {8{reset_on}};
    end
  end

  // scan holds the rail on
  assign pwr_st_req = request || scan_mode;
  assign tile_clock_enable = clock_on || scan_mode;
  assign tile_rst = tile_reset | {8{scan_mode}};

  assign tiles_on = (state == POWER_ON);
  assign power_busy = (state != POWER_OFF) && (state != POWER_ON);

endmodule
