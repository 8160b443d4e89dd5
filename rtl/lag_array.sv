// Lag array

module lag_array #(
  parameter int LAG_LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               abort,
  input  logic [31:0]        coarse_a,
  input  logic [31:0]        coarse_b,
  input  logic               coarse_sample_slot,
  input  logic               coarse_sample_valid,
  input  logic               coarse_sample_final,
  output logic               final_merge,
  output logic signed [5:0]  final_lag,
  output logic signed [13:0] result_d
);

  // 32 products of envelopes up to 40960 stay below 2^36
  localparam int SUM_WIDTH = 36;
  localparam int PASS_COUNT = (33 + LAG_LANES - 1) / LAG_LANES;
  localparam int FAST_LANES = 33 - (PASS_COUNT - 1) * LAG_LANES;

  logic                              lag_clk;
  logic                              peak_active;
  logic                              sweep_open;
  logic                              shift;

  logic [LAG_LANES-1:0][15:0]        env_p;
  logic [LAG_LANES-1:0][17:0]        env_p_triple;
  logic [15:0]                       env_t_square;
  logic [LAG_LANES-2:0][15:0]        t_relay;
  logic [LAG_LANES-1:0][15:0]        t_tap;
  logic [LAG_LANES-1:0][31:0]        square_tap;
  logic [LAG_LANES:0][SUM_WIDTH-1:0] sum_c;
  logic [LAG_LANES:0][SUM_WIDTH-1:0] sum_v;

  // Sample tags per stage
  logic slot_env;
  logic slot_partial;
  logic valid_env;
  logic valid_partial;
  logic valid_sum;
  logic final_env;
  logic final_partial;
  logic final_sum;

  // Keep a restart flag for each sum of each lane, beside the sum that it
  // clears: a single flag across the row of lanes was the latest placed path.
  logic [LAG_LANES-1:0] restart_c;
  logic [LAG_LANES-1:0] restart_v;

  // Gate the tags while no sample is in flight
  logic tag_clk;

  mnav_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (!rst_n || abort || coarse_sample_slot || coarse_sample_valid || coarse_sample_final ||
                  slot_env || slot_partial || valid_env || valid_partial || valid_sum ||
                  final_env || final_partial || final_sum || (|restart_c) || (|restart_v)),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_env      <= 1'b0;
      slot_partial  <= 1'b0;
      valid_env     <= 1'b0;
      valid_partial <= 1'b0;
      valid_sum     <= 1'b0;
      final_env     <= 1'b0;
      final_partial <= 1'b0;
      final_sum     <= 1'b0;
      restart_c     <= '0;
      restart_v     <= '0;
    end else if (abort) begin
      slot_env      <= 1'b0;
      slot_partial  <= 1'b0;
      valid_env     <= 1'b0;
      valid_partial <= 1'b0;
      valid_sum     <= 1'b0;
      final_env     <= 1'b0;
      final_partial <= 1'b0;
      final_sum     <= 1'b0;
      restart_c     <= '0;
      restart_v     <= '0;
    end else begin
      slot_env      <= coarse_sample_slot;
      slot_partial  <= slot_env;
      valid_env     <= coarse_sample_valid;
      valid_partial <= valid_env;
      valid_sum     <= valid_partial;
      final_env     <= coarse_sample_final;
      final_partial <= final_env;
      final_sum     <= final_partial;
      restart_c     <= {LAG_LANES{valid_env && !valid_partial}};
      restart_v     <= {LAG_LANES{valid_env && !valid_partial}};
    end
  end

  // Gate the array while a pass or its search is in flight
  // Run the clock in reset too, so that the registers behind the gate take
  // their reset on a clock edge. A two-state simulator starts the reset
  // synchronizer at 0 and sees no falling edge of the reset.
  mnav_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || coarse_sample_slot || slot_env || slot_partial || valid_sum || peak_active || (abort && sweep_open)),
    .test_enable (scan_en),
    .gclk        (lag_clk)
  );

  envelope #(
    .COPIES (LAG_LANES)
  ) u_envelope (
    .clk          (lag_clk),
    .sample_p     (coarse_a),
    .sample_t     (coarse_b),
    .env_p        (env_p),
    .env_p_triple (env_p_triple),
    .env_t        (t_relay[0]),
    .env_t_lane   (t_tap[0]),
    .env_t_square (env_t_square)
  );

  // Square T once for all lanes, from its byte halves in one stage
  logic [15:0] square_high;
  logic [15:0] square_cross;
  logic [15:0] square_low;

  assign square_high  = env_t_square[15:8] * env_t_square[15:8];
  assign square_cross = env_t_square[15:8] * env_t_square[7:0];
  assign square_low   = env_t_square[7:0] * env_t_square[7:0];

  always_ff @(posedge lag_clk) begin
    square_tap[0] <= {square_high, square_low} + {7'd0, square_cross, 9'd0};
  end

  // Shift T and its square along the lanes
  // Pass T on through a relay and give each lane a tap of its own, so that
  // no register drives both the digits of a lane and the next stage.
  for (genvar k = 1; k < LAG_LANES; k++) begin : g_chain
    always_ff @(posedge lag_clk) begin
      t_tap[k]      <= t_relay[k-1];
      square_tap[k] <= square_tap[k-1];
    end

    if (k < LAG_LANES - 1) begin : g_relay
      always_ff @(posedge lag_clk) begin
        t_relay[k] <= t_relay[k-1];
      end
    end
  end

  // Lanes, lane j at lag base + j; lanes from FAST_LANES - 1 up pass their
  // sums down one lane per cycle between passes
  assign sum_c[LAG_LANES] = '0;
  assign sum_v[LAG_LANES] = '0;

  for (genvar j = 0; j < LAG_LANES; j++) begin : g_lane
    lag_lane #(
      .SUM_WIDTH (SUM_WIDTH)
    ) u_lane (
      .clk          (lag_clk),
      .env_p        (env_p[j]),
      .env_p_triple (env_p_triple[j]),
      .env_t        (t_tap[LAG_LANES-1-j]),
      .square_t     (square_tap[LAG_LANES-1-j]),
      .accumulate   (valid_partial),
      .restart_c    (restart_c[j]),
      .restart_v    (restart_v[j]),
      .shift        (shift && j >= FAST_LANES - 1),
      .next_c       (sum_c[j+1]),
      .next_v       (sum_v[j+1]),
      .sum_c        (sum_c[j]),
      .sum_v        (sum_v[j])
    );
  end

  peak_search #(
    .LAG_LANES (LAG_LANES),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_peak (
    .clk         (lag_clk),
    .rst_n       (rst_n),
    .abort       (abort),
    .sums_ready  (valid_sum && !valid_partial),
    .final_pass  (final_sum),
    .sum_c       (sum_c[FAST_LANES-1:0]),
    .sum_v       (sum_v[FAST_LANES-1:0]),
    .shift       (shift),
    .final_merge (final_merge),
    .final_lag   (final_lag),
    .active      (peak_active),
    .sweep_open  (sweep_open),
    .result_d    (result_d)
  );

  // Sums move down only between passes
  assert property (@(posedge clk) disable iff (abort) !(shift && valid_partial));

  // Each restart flag marks the first sample of a pass
  assert property (@(posedge clk) disable iff (!rst_n)
    restart_c == {LAG_LANES{valid_partial && !valid_sum}} && restart_v == restart_c);

endmodule
