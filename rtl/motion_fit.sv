// Motion fit

module motion_fit #(
  parameter int SUM_WIDTH = 38,
  parameter int ENERGY_WIDTH = 37
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        abort,

  input  logic                        ping_start,
  input  logic [1:0]                  ping_start_status,
  input  logic [2:0]                  ping_start_errors,
  output logic                        ping_done,

  input  logic                        blk_valid,
  output logic                        blk_ready,
  input  logic [5:0]                  blk_index,
  input  logic signed [SUM_WIDTH-1:0] blk_xr,
  input  logic signed [SUM_WIDTH-1:0] blk_xi,
  input  logic [ENERGY_WIDTH-1:0]     blk_ep,
  input  logic [ENERGY_WIDTH-1:0]     blk_et,
  input  logic signed [13:0]          blk_d,

  input  logic [15:0]                 cfg_carrier,
  input  logic [15:0]                 cfg_scale,
  input  logic [31:0]                 cfg_floor,
  input  logic [5:0]                  cfg_min_blocks,
  output logic [5:0]                  coef_index,
  input  logic [31:0]                 coef_word,

  output logic                        blk_post_valid,
  output logic [5:0]                  blk_post_index,
  output logic [15:0]                 blk_post_tau,
  output logic [15:0]                 blk_post_w,

  input  logic                        pkt_ready,
  output logic                        pkt_post_valid,
  output logic [3:0][31:0]            pkt_post_words,
  output logic [2:0]                  pkt_post_errors,
  output logic                        pkt_post_incomplete
);

  localparam int LAST_BLOCK = 47;
  localparam int OPERAND_WIDTH = 17;
  localparam int HIGH_WIDTH = SUM_WIDTH + 2;
  localparam int PRODUCT_WIDTH = HIGH_WIDTH + SUM_WIDTH;
  localparam int DETERMINANT_WIDTH = 72;
  localparam int QUOTIENT_WIDTH = 32;
  localparam int SOLVER_WIDTH = DETERMINANT_WIDTH + QUOTIENT_WIDTH;
  localparam int PRODUCT_LSB = 16;
  localparam int PRODUCT_MSB = PRODUCT_LSB + PRODUCT_WIDTH - 1;
  localparam int HIGH_LSB = PRODUCT_LSB + SUM_WIDTH;
  localparam int WEIGHT_SUM_WIDTH = 22;

  localparam logic [2:0] STATUS_VALID = 3'd0;
  localparam logic [2:0] STATUS_INCOMPLETE = 3'd2;
  localparam logic [2:0] STATUS_ZERO_WEIGHT = 3'd3;
  localparam logic [2:0] STATUS_SINGULAR = 3'd4;
  localparam logic [2:0] STATUS_OVERFLOW = 3'd5;
  localparam logic [2:0] STATUS_FEW_BLOCKS = 3'd6;

  localparam int A11 = 0;
  localparam int A12 = 1;
  localparam int A22 = 2;
  localparam int B1 = 3;
  localparam int B2 = 4;

  typedef enum logic [3:0] {
    IDLE,
    BLOCK_WAIT,
    BLOCK_UNITS,
    BLOCK_FIT,
    SOLVE,
    PASS_LOAD,
    PASS_STEP,
    PASS_CHECK,
    DIVIDE_STEP,
    DIVIDE_STORE,
    PACKET
  } state_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_CARRIER,
    OP_DELAY,
    OP_SWAY_PROJECTION,
    OP_YAW_PROJECTION,
    OP_ACCUMULATE
  } operation_t;

  typedef enum logic [1:0] {
    PASS_DETERMINANT,
    PASS_SWAY,
    PASS_YAW
  } pass_t;

  logic fit_clk;
  logic fit_enable;

  state_t state;
  logic [5:0] step;
  pass_t pass;
  logic negate;
  logic [2:0] status;
  logic [2:0] errors;
  logic [15:0] sequence_number;
  logic handover;

  logic accept;
  logic phase_busy;
  logic weight_busy;
  logic [15:0] phase;
  logic [15:0] weight;

  logic [5:0] index;
  logic signed [13:0] delay;
  logic [31:0] coefficient;
  logic signed [15:0] gain_sway;
  logic signed [15:0] gain_yaw;
  logic [15:0] carrier_phase;
  logic signed [15:0] residual;
  logic signed [15:0] tau;
  logic signed [15:0] projection_sway;
  logic signed [15:0] projection_yaw;

  logic [4:0][SUM_WIDTH-1:0] sums;
  logic [WEIGHT_SUM_WIDTH-1:0] weight_sum;
  logic [5:0] weighted_blocks;

  operation_t issue_operation;
  logic signed [OPERAND_WIDTH-1:0] issue_a;
  logic signed [OPERAND_WIDTH-1:0] issue_b;
  operation_t operand_operation;
  logic signed [OPERAND_WIDTH-1:0] operand_a;
  logic signed [OPERAND_WIDTH-1:0] operand_b;
  operation_t product_operation;
  logic signed [OPERAND_WIDTH+9:0] low_product;
  logic signed [OPERAND_WIDTH+7:0] high_product;
  logic signed [SUM_WIDTH-1:0] addend;
  logic signed [SUM_WIDTH-1:0] product_sum;

  logic signed [SUM_WIDTH-1:0] multiplicand_first;
  logic signed [SUM_WIDTH-1:0] multiplicand_second;
  logic [4:0] sum_bits;
  logic multiplier_first;
  logic multiplier_second;
  logic sign_step;
  logic signed [HIGH_WIDTH-1:0] multiplicand_difference;
  logic signed [HIGH_WIDTH-1:0] pass_operand;
  logic pass_subtract;
  logic signed [HIGH_WIDTH-1:0] adder_left;
  logic signed [HIGH_WIDTH-1:0] adder_right;
  logic adder_subtract;
  logic signed [HIGH_WIDTH-1:0] adder_sum;

  logic [SOLVER_WIDTH-1:0] solver;
  logic signed [PRODUCT_WIDTH-1:0] pass_product;
  logic [DETERMINANT_WIDTH:0] trial;
  logic [DETERMINANT_WIDTH+1:0] trial_difference;
  logic fits;
  logic [DETERMINANT_WIDTH-1:0] determinant;
  logic [QUOTIENT_WIDTH-1:0] quotient;
  logic [QUOTIENT_WIDTH-1:0] sway;
  logic [QUOTIENT_WIDTH-1:0] yaw;
  logic too_few_blocks;
  logic [2:0] packet_status;
  logic fit_valid;

  // Gate the fit clock
  // Run the clock in idle too while abort clears a nonzero sequence number,
  // because the counter sits behind the gate.
  // Run it in reset too, so that the registers behind the gate take their
  // reset on a clock edge. A two-state simulator starts the reset
  // synchronizer at 0 and sees no falling edge of the reset.
  assign fit_enable = !rst_n || (state != IDLE) || ping_start || (abort && sequence_number != '0);

  mnav_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fit_enable),
    .test_enable (scan_en),
    .gclk        (fit_clk)
  );

  // Start the phase and weight units
  assign accept = blk_valid && blk_ready;

  phase_cordic #(
    .SUM_WIDTH (SUM_WIDTH)
  ) u_phase_cordic (
    .clk   (fit_clk),
    .rst_n (rst_n),
    .abort (abort),
    .start (accept),
    .xr    (blk_xr),
    .xi    (blk_xi),
    .busy  (phase_busy),
    .phase (phase)
  );

  coherence_weight #(
    .SUM_WIDTH    (SUM_WIDTH),
    .ENERGY_WIDTH (ENERGY_WIDTH)
  ) u_coherence_weight (
    .clk       (fit_clk),
    .rst_n     (rst_n),
    .abort     (abort),
    .start     (accept),
    .xr        (blk_xr),
    .xi        (blk_xi),
    .ep        (blk_ep),
    .et        (blk_et),
    .cfg_floor (cfg_floor),
    .busy      (weight_busy),
    .weight    (weight)
  );

  // Select the block coefficients
  assign coef_index = index;
  assign coefficient = coef_word;
  assign gain_sway = coefficient[15:0];
  assign gain_yaw = coefficient[31:16];

  // Wrap the phase residual
  assign residual = phase - carrier_phase;

  // Issue products
  // Each product lands three cycles after its issue, so the sums take ps from
  // step 4 and py from step 6, and tau is posted in step 3.
  always_comb begin
    issue_operation = OP_NONE;
    issue_a = OPERAND_WIDTH'(signed'({1'b0, cfg_carrier}));
    issue_b = OPERAND_WIDTH'(blk_d);
    if (state == BLOCK_WAIT && accept) begin
      issue_operation = OP_CARRIER;
    end
    if (state == BLOCK_FIT) begin
      case (step)
        6'd0: begin
          issue_operation = OP_DELAY;
          issue_a = OPERAND_WIDTH'(residual);
          issue_b = OPERAND_WIDTH'(signed'({1'b0, cfg_scale}));
        end
        6'd1: begin
          issue_operation = OP_SWAY_PROJECTION;
          issue_a = OPERAND_WIDTH'(signed'({1'b0, weight}));
          issue_b = OPERAND_WIDTH'(gain_sway);
        end
        6'd2: begin
          issue_operation = OP_YAW_PROJECTION;
          issue_a = OPERAND_WIDTH'(signed'({1'b0, weight}));
          issue_b = OPERAND_WIDTH'(gain_yaw);
        end
        6'd4: begin
          issue_operation = OP_ACCUMULATE;
          issue_a = OPERAND_WIDTH'(projection_sway);
          issue_b = OPERAND_WIDTH'(gain_sway);
        end
        6'd5: begin
          issue_operation = OP_ACCUMULATE;
          issue_a = OPERAND_WIDTH'(projection_sway);
          issue_b = OPERAND_WIDTH'(gain_yaw);
        end
        6'd6: begin
          issue_operation = OP_ACCUMULATE;
          issue_a = OPERAND_WIDTH'(projection_yaw);
          issue_b = OPERAND_WIDTH'(gain_yaw);
        end
        6'd7: begin
          issue_operation = OP_ACCUMULATE;
          issue_a = OPERAND_WIDTH'(projection_sway);
          issue_b = OPERAND_WIDTH'(tau);
        end
        6'd8: begin
          issue_operation = OP_ACCUMULATE;
          issue_a = OPERAND_WIDTH'(projection_yaw);
          issue_b = OPERAND_WIDTH'(tau);
        end
        default: begin
        end
      endcase
    end
  end

  // Multiply in two stages
  // Split b into its low nine and high eight bits, so that each half product
  // fits the first stage and the second stage is a single three-row sum.
  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_operation <= OP_NONE;
      product_operation <= OP_NONE;
    end else if (abort) begin
      operand_operation <= OP_NONE;
      product_operation <= OP_NONE;
    end else begin
      operand_operation <= issue_operation;
      product_operation <= operand_operation;
    end
  end

  always_ff @(posedge fit_clk) begin
    if (issue_operation != OP_NONE) begin
      operand_a <= issue_a;
      operand_b <= issue_b;
    end
    if (operand_operation != OP_NONE) begin
      low_product <= operand_a * signed'({1'b0, operand_b[8:0]});
      high_product <= operand_a * signed'(operand_b[16:9]);
    end
  end

  // Add the product to its addend
  // Place d at bit 20 for the delay product, so that one shift gives tau.
  always_comb begin
    case (product_operation)
      OP_ACCUMULATE: addend = signed'(sums[A11]);
      OP_DELAY: addend = SUM_WIDTH'(delay) <<< 20;
      default: addend = '0;
    endcase
  end

  assign product_sum = addend + SUM_WIDTH'(low_product) + (SUM_WIDTH'(high_product) <<< 9);

  // Store block results and sums
  // Rotate the five sums through sums[A11] as they are updated, in the order of
  // issue, to avoid a write select. They are back in place after every block.
  always_ff @(posedge fit_clk) begin
    if (state == IDLE && ping_start) begin
      sums <= '0;
      weight_sum <= '0;
      weighted_blocks <= '0;
    end
    if (accept) begin
      index <= blk_index;
      delay <= blk_d;
    end
    if (state == BLOCK_FIT && step == 6'd0) begin
      weight_sum <= weight_sum + WEIGHT_SUM_WIDTH'(weight);
      weighted_blocks <= weighted_blocks + 6'(weight != '0);
    end
    case (product_operation)
      OP_CARRIER: carrier_phase <= product_sum[19:4];
      OP_DELAY: tau <= product_sum[35:20];
      OP_SWAY_PROJECTION: projection_sway <= product_sum[31:16];
      OP_YAW_PROJECTION: projection_yaw <= product_sum[31:16];
      OP_ACCUMULATE: sums <= {product_sum, sums[B2:A12]};
      default: begin
      end
    endcase
  end

  // Select the pass operands
  always_comb begin
    for (int n = 0; n < 5; n++) begin
      sum_bits[n] = 1'(sums[n] >> step);
    end
    multiplicand_first = (pass == PASS_SWAY) ? sums[A22] : sums[A11];
    multiplicand_second = sums[A12];
    case (pass)
      PASS_SWAY: begin
        multiplier_first = sum_bits[B1];
        multiplier_second = sum_bits[B2];
      end
      PASS_YAW: begin
        multiplier_first = sum_bits[B2];
        multiplier_second = sum_bits[B1];
      end
      default: begin
        multiplier_first = sum_bits[A22];
        multiplier_second = sum_bits[A12];
      end
    endcase
  end

  // Add one bit of both products
  // Each step adds first * bit - second * bit, with multiplicand_difference = first - second
  // for both bits set. The sign bit step and a negated pass flip the sense.
  assign sign_step = step == 6'(SUM_WIDTH - 1);
  assign pass_subtract = (multiplier_second && !multiplier_first) ^ sign_step ^ negate;

  always_comb begin
    case ({multiplier_first, multiplier_second})
      2'b10: pass_operand = HIGH_WIDTH'(multiplicand_first);
      2'b01: pass_operand = HIGH_WIDTH'(multiplicand_second);
      2'b11: pass_operand = multiplicand_difference;
      default: pass_operand = '0;
    endcase
    adder_left = solver[PRODUCT_MSB:HIGH_LSB];
    adder_right = pass_operand;
    adder_subtract = pass_subtract;
    if (state == PASS_LOAD) begin
      adder_left = HIGH_WIDTH'(multiplicand_first);
      adder_right = HIGH_WIDTH'(multiplicand_second);
      adder_subtract = 1'b1;
    end
  end

  assign adder_sum = adder_left + (adder_right ^ {HIGH_WIDTH{adder_subtract}}) + HIGH_WIDTH'(adder_subtract);
  assign pass_product = solver[PRODUCT_MSB:PRODUCT_LSB];

  // Divide one quotient bit
  assign trial = solver[SOLVER_WIDTH-1:QUOTIENT_WIDTH-1];
  assign trial_difference = {1'b0, trial} - (DETERMINANT_WIDTH + 2)'(determinant);
  assign fits = !trial_difference[DETERMINANT_WIDTH+1];
  assign quotient = negate ? -solver[QUOTIENT_WIDTH-1:0] : solver[QUOTIENT_WIDTH-1:0];

  // Run passes and divisions
  always_ff @(posedge fit_clk) begin
    case (state)
      PASS_LOAD: begin
        multiplicand_difference <= adder_sum;
        solver <= '0;
      end
      PASS_STEP: begin
        solver[PRODUCT_MSB:HIGH_LSB] <= {adder_sum[HIGH_WIDTH-1], adder_sum[HIGH_WIDTH-1:1]};
        solver[HIGH_LSB-1:PRODUCT_LSB] <= {adder_sum[0], solver[HIGH_LSB-1:PRODUCT_LSB+1]};
      end
      PASS_CHECK: begin
        if (pass == PASS_DETERMINANT) begin
          determinant <= pass_product[DETERMINANT_WIDTH-1:0];
        end
      end
      DIVIDE_STEP: begin
        solver <= {fits ? trial_difference[DETERMINANT_WIDTH-1:0] : trial[DETERMINANT_WIDTH-1:0],
                    solver[QUOTIENT_WIDTH-2:0],
                    fits};
      end
      DIVIDE_STORE: begin
        if (pass == PASS_SWAY) begin
          sway <= quotient;
        end else begin
          yaw <= quotient;
        end
      end
      default: begin
      end
    endcase
  end

  // Step the sequence
  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      pass <= PASS_DETERMINANT;
      negate <= 1'b0;
      status <= '0;
      errors <= '0;
      sequence_number <= '0;
      blk_post_valid <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      step <= '0;
      pass <= PASS_DETERMINANT;
      negate <= 1'b0;
      sequence_number <= '0;
      blk_post_valid <= 1'b0;
    end else begin
      blk_post_valid <= state == BLOCK_FIT && step == 6'd2;
      case (state)
        IDLE: begin
          if (ping_start) begin
            status <= {1'b0, ping_start_status};
            errors <= ping_start_errors;
            state <= (ping_start_status == 2'd0) ? BLOCK_WAIT : PACKET;
          end
        end
        BLOCK_WAIT: begin
          if (accept) begin
            state <= BLOCK_UNITS;
          end
        end
        BLOCK_UNITS: begin
          if (!phase_busy && !weight_busy) begin
            state <= BLOCK_FIT;
            step <= '0;
          end
        end
        BLOCK_FIT: begin
          step <= step + 6'd1;
          if (step == 6'd10) begin
            state <= (index == 6'(LAST_BLOCK)) ? SOLVE : BLOCK_WAIT;
          end
        end
        SOLVE: begin
          if (weight_sum == '0) begin
            status <= STATUS_ZERO_WEIGHT;
            state <= PACKET;
          end else begin
            pass <= PASS_DETERMINANT;
            negate <= 1'b0;
            state <= PASS_LOAD;
          end
        end
        PASS_LOAD: begin
          step <= '0;
          state <= PASS_STEP;
        end
        PASS_STEP: begin
          step <= step + 6'd1;
          if (sign_step) begin
            state <= PASS_CHECK;
          end
        end
        PASS_CHECK: begin
          step <= '0;
          if (pass == PASS_DETERMINANT) begin
            if (pass_product[PRODUCT_WIDTH-1] || pass_product == '0) begin
              status <= STATUS_SINGULAR;
              state <= PACKET;
            end else begin
              pass <= PASS_SWAY;
              state <= PASS_LOAD;
            end
          end else if (pass_product[PRODUCT_WIDTH-1]) begin
            // Rerun the pass negated, so that the divider sees a magnitude
            negate <= 1'b1;
            state <= PASS_LOAD;
          end else begin
            state <= DIVIDE_STEP;
          end
        end
        DIVIDE_STEP: begin
          step <= step + 6'd1;
          // Stop on the first quotient bit, which is set exactly on overflow
          if (step == '0 && fits) begin
            status <= STATUS_OVERFLOW;
            state <= PACKET;
          end else if (step == 6'(QUOTIENT_WIDTH - 1)) begin
            state <= DIVIDE_STORE;
          end
        end
        DIVIDE_STORE: begin
          negate <= 1'b0;
          if (pass == PASS_SWAY) begin
            pass <= PASS_YAW;
            state <= PASS_LOAD;
          end else begin
            state <= PACKET;
          end
        end
        PACKET: begin
          if (handover) begin
            sequence_number <= sequence_number + 16'd1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign blk_ready = state == BLOCK_WAIT;

  // Post the block result
  assign blk_post_index = index;
  assign blk_post_tau = tau;
  assign blk_post_w = weight;

  // Judge the block count
  // The count is compared at the packet, not in SOLVE, so the sequence and the
  // status register stay as they were and a ping that fails the count still
  // runs its whole fit. The compare is taken in each block's fit step 1, when
  // that block's count has just been added, so the last one is block 47's.
  // No configuration or coefficient is read after block 47's fit step 6, six
  // cycles or more before the packet is handed over. A fabric reset clears
  // the configuration and ENABLE together, and the cleared ENABLE stops the
  // core within three cycles, so a value that the reset cleared never
  // reaches a packet.
  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      too_few_blocks <= 1'b0;
    end else if (state == BLOCK_FIT && step == 6'd1) begin
      too_few_blocks <= weighted_blocks < cfg_min_blocks;
    end
  end

  always_comb begin
    packet_status = status;
    if (too_few_blocks && (status == STATUS_VALID || status == STATUS_SINGULAR || status == STATUS_OVERFLOW)) begin
      packet_status = STATUS_FEW_BLOCKS;
    end
  end

  // Hand the packet over
  assign handover = state == PACKET && pkt_ready && !abort;
  assign fit_valid = packet_status == STATUS_VALID;

  assign pkt_post_valid = handover;
  assign ping_done = handover;
  assign pkt_post_errors = errors;
  assign pkt_post_incomplete = packet_status == STATUS_INCOMPLETE;
  assign pkt_post_words[0] = {2'b0, weighted_blocks, 5'b0, packet_status, sequence_number};
  assign pkt_post_words[1] = fit_valid ? sway : '0;
  assign pkt_post_words[2] = fit_valid ? yaw : '0;
  assign pkt_post_words[3] = QUOTIENT_WIDTH'(weight_sum);

  // Check the ping and block handshakes
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) ping_start |-> state == IDLE);
  block_index_in_range: assert property (@(posedge clk) disable iff (!rst_n) accept |-> blk_index <= 6'(LAST_BLOCK));

  // Check that the status register never holds a packet-only code
  status_below_few_blocks: assert property (@(posedge clk) disable iff (!rst_n) status < STATUS_FEW_BLOCKS);

endmodule
