// Peak search

module peak_search #(
  parameter int LAG_LANES = 8,
  parameter int SUM_WIDTH = 36,
  localparam int PASS_COUNT = (33 + LAG_LANES - 1) / LAG_LANES,
  localparam int FAST_LANES = 33 - (PASS_COUNT - 1) * LAG_LANES
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   abort,
  input  logic                                   sums_ready,
  input  logic                                   final_pass,
  input  logic [FAST_LANES-1:0][SUM_WIDTH-1:0]   sum_c,
  input  logic [FAST_LANES-1:0][SUM_WIDTH-1:0]   sum_v,
  output logic                                   shift,
  output logic                                   final_merge,
  output logic signed [5:0]                      final_lag,
  output logic                                   active,
  output logic                                   sweep_open,
  output logic signed [13:0]                     result_d
);

  localparam int STEP_WIDTH = $clog2(LAG_LANES);
  localparam int EXPONENT_WIDTH = $clog2(SUM_WIDTH);
  localparam int GROUPS = (SUM_WIDTH + 3) / 4;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int LEVELS = $clog2(FAST_LANES + 1);
  localparam int LEAVES = 2 ** LEVELS;
  localparam logic signed [15:0] EMPTY_SCORE = 16'sh8000;
  localparam logic signed [5:0] FIRST_LAG = -6'sd16;
  localparam logic signed [5:0] FAST_FIRST_LAG = 6'(17 - FAST_LANES);

  // Leading-one exponent with the eight bits below it, zero padded
  // Find the leading group of four bits, then the leading one in it. A single
  // priority chain over all the bits left no time for the wires from the lanes.
  function automatic logic [EXPONENT_WIDTH+7:0] log_code(input logic [SUM_WIDTH-1:0] value);
    logic [GROUPS*4-1:0]       padded;
    logic [GROUP_WIDTH-1:0]    group;
    logic [3:1]                nibble;
    logic [1:0]                position;
    logic [EXPONENT_WIDTH-1:0] exponent;
    logic [7:0]                fraction;
    padded = (GROUPS*4)'(value);
    group  = '0;
    nibble = padded[3:1];
    for (int g = 1; g < GROUPS; g++) begin
      if (padded[4*g +: 4] != 4'd0) begin
        group  = GROUP_WIDTH'(g);
        nibble = padded[4*g+1 +: 3];
      end
    end
    position = nibble[3] ? 2'd3 : nibble[2] ? 2'd2 : nibble[1] ? 2'd1 : 2'd0;
    exponent = EXPONENT_WIDTH'({group, position});
    fraction = 8'({value, 8'd0} >> exponent);
    return {exponent, fraction};
  endfunction

  // S = 2 Lg(C) - Lg(V), empty when C = 0
  function automatic logic signed [15:0] score(input int lane);
    if (sum_c[lane] == '0) begin
      return EMPTY_SCORE;
    end
    return 16'({log_code(sum_c[lane]), 1'b0}) - 16'(log_code(sum_v[lane]));
  endfunction

  logic signed [15:0]    fast_score [FAST_LANES];
  logic                  stepping;
  logic [STEP_WIDTH-1:0] step;
  logic                  final_latched;
  logic                  final_due;
  logic                  scanning;

  // Score at once the lanes that can hold lags up to +16 in the last pass.
  // The last of them is the head of the lanes above it, which shift their
  // sums down one per cycle so that the same unit scores them in turn.
  assign scanning = stepping && int'(step) >= FAST_LANES - 1 && int'(step) <= LAG_LANES - 2;

  always_ff @(posedge clk) begin
    if (sums_ready) begin
      for (int j = 0; j < FAST_LANES; j++) begin
        fast_score[j] <= score(j);
      end
    end else if (scanning) begin
      fast_score[FAST_LANES-1] <= final_latched ? EMPTY_SCORE : score(FAST_LANES - 1);
    end
  end

  // Bring the next lane to the head while the head is scored
  if (FAST_LANES == 1) begin : g_shift_early
    assign shift = sums_ready || (stepping && int'(step) <= LAG_LANES - 3);
  end else begin : g_shift
    assign shift = stepping && int'(step) >= FAST_LANES - 2 && int'(step) <= LAG_LANES - 3;
  end

  // Step through the lanes in lag order, one per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping      <= 1'b0;
      step          <= '0;
      final_latched <= 1'b0;
      final_due     <= 1'b0;
    end else if (abort) begin
      stepping      <= 1'b0;
      step          <= '0;
      final_latched <= 1'b0;
      final_due     <= 1'b0;
    end else begin
      final_due <= stepping && step == STEP_WIDTH'(LAG_LANES - 1) && final_latched;
      if (sums_ready) begin
        stepping      <= 1'b1;
        step          <= '0;
        final_latched <= final_pass;
      end else if (stepping) begin
        stepping <= step != STEP_WIDTH'(LAG_LANES - 1);
        step     <= step + 1'b1;
      end
    end
  end

  // Running best, neighbours and the lag of the candidate
  logic signed [15:0] candidate;
  logic               beats;
  logic signed [15:0] best_score;
  logic signed [5:0]  best_lag;
  logic signed [15:0] best_sm;
  logic signed [15:0] best_sp;
  logic               sp_pending;
  logic signed [15:0] previous;
  logic signed [5:0]  lag;

  always_comb begin
    candidate = fast_score[FAST_LANES-1];
    for (int j = 0; j < FAST_LANES - 1; j++) begin
      if (int'(step) == j) begin
        candidate = fast_score[j];
      end
    end
  end

  assign beats = candidate > best_score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score <= EMPTY_SCORE;
      best_lag   <= '0;
      sp_pending <= 1'b0;
      previous   <= EMPTY_SCORE;
      lag        <= FIRST_LAG;
      sweep_open <= 1'b0;
    end else if (abort || final_due) begin
      best_score <= EMPTY_SCORE;
      best_lag   <= '0;
      sp_pending <= 1'b0;
      previous   <= EMPTY_SCORE;
      lag        <= FIRST_LAG;
      sweep_open <= 1'b0;
    end else if (stepping) begin
      previous   <= candidate;
      lag        <= lag + 1'b1;
      sweep_open <= 1'b1;
      if (beats) begin
        best_score <= candidate;
        best_lag   <= lag;
        sp_pending <= 1'b1;
      end else begin
        sp_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stepping && beats) begin
      best_sm <= previous;
    end
    if (stepping && !beats && sp_pending) begin
      best_sp <= candidate;
    end
  end

  // Pick the lag of the last pass at once for the fine pass
  logic                  node_valid [2*LEAVES-1];
  logic signed [15:0]    node_score [2*LEAVES-1];
  logic signed [5:0]     node_lag   [2*LEAVES-1];

  for (genvar j = 0; j < LEAVES; j++) begin : g_leaf
    if (j == 0) begin : g_best
      assign node_valid[LEAVES-1] = 1'b1;
      assign node_score[LEAVES-1] = best_score;
      assign node_lag[LEAVES-1]   = best_lag;
    end else if (j <= FAST_LANES) begin : g_fast
      assign node_valid[LEAVES-1+j] = 1'b1;
      assign node_score[LEAVES-1+j] = fast_score[j-1];
      assign node_lag[LEAVES-1+j]   = FAST_FIRST_LAG + 6'(j - 1);
    end else begin : g_pad
      assign node_valid[LEAVES-1+j] = 1'b0;
      assign node_score[LEAVES-1+j] = EMPTY_SCORE;
      assign node_lag[LEAVES-1+j]   = '0;
    end
  end

  // Keep the lower lag unless the higher one scores strictly more
  for (genvar n = 0; n < LEAVES - 1; n++) begin : g_node
    logic take_right;
    assign take_right = node_valid[2*n+2] && (!node_valid[2*n+1] || node_score[2*n+2] > node_score[2*n+1]);
    assign node_valid[n] = node_valid[2*n+1] || node_valid[2*n+2];
    assign node_score[n] = take_right ? node_score[2*n+2] : node_score[2*n+1];
    assign node_lag[n]   = take_right ? node_lag[2*n+2] : node_lag[2*n+1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_merge <= 1'b0;
    end else if (abort) begin
      final_merge <= 1'b0;
    end else begin
      final_merge <= stepping && step == '0 && final_latched;
    end
  end

  always_ff @(posedge clk) begin
    if (stepping && step == '0 && final_latched) begin
      final_lag <= node_lag[0];
    end
  end

  // Set up the interpolation: delta = 128 (Sp - Sm) / (2 S - Sm - Sp)
  logic signed [15:0] final_sp;
  logic signed [17:0] difference;
  logic [15:0]        curvature;

  assign final_sp   = sp_pending ? EMPTY_SCORE : best_sp;
  assign difference = 18'(final_sp) - 18'(best_sm);
  assign curvature  = 16'(18'(best_score) + 18'(best_score) - 18'(best_sm) - 18'(final_sp));

  logic        dividing;
  logic [2:0]  division_step;
  logic        negative;
  logic        flat;
  logic [16:0] remainder;
  logic [15:0] divisor;
  logic [6:0]  quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing      <= 1'b0;
      division_step <= '0;
    end else if (abort) begin
      dividing      <= 1'b0;
      division_step <= '0;
    end else if (final_due) begin
      dividing      <= 1'b1;
      division_step <= '0;
    end else if (dividing) begin
      dividing      <= division_step != 3'd7;
      division_step <= division_step + 1'b1;
    end
  end

  // Divide by restoring subtraction, one quotient bit per cycle
  logic [15:0] trial;
  logic        fits;
  logic [7:0]  quotient_next;

  assign trial         = 16'(remainder - 17'(divisor));
  assign fits          = remainder >= 17'(divisor);
  assign quotient_next = {quotient[6:0], fits};

  always_ff @(posedge clk) begin
    if (final_due) begin
      negative  <= difference < 0;
      flat      <= best_score == EMPTY_SCORE || best_sm == EMPTY_SCORE || final_sp == EMPTY_SCORE;
      remainder <= 17'(difference < 0 ? -difference : difference);
      divisor   <= curvature;
      quotient  <= '0;
    end else if (dividing) begin
      quotient  <= quotient_next[6:0];
      remainder <= {fits ? trial : remainder[15:0], 1'b0};
    end
  end

  // Form d = 256 l + delta, truncated toward zero; the fast pick still holds l
  logic signed [13:0] delta;

  assign delta = flat ? '0 : (negative ? -14'(quotient_next) : 14'(quotient_next));

  always_ff @(posedge clk) begin
    if (dividing && division_step == 3'd7) begin
      result_d <= {final_lag, 8'd0} + delta;
    end
  end

  assign active = stepping || final_merge || final_due || dividing;

  // The fast pick and the lane-by-lane search agree on the lag
  assert property (@(posedge clk) disable iff (abort) final_due |-> best_lag == final_lag);

endmodule
