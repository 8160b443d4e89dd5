// Coherence weight

module coherence_weight #(
  parameter int SUM_WIDTH = 38,
  parameter int ENERGY_WIDTH = 37
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        abort,
  input  logic                        start,
  input  logic signed [SUM_WIDTH-1:0] xr,
  input  logic signed [SUM_WIDTH-1:0] xi,
  input  logic [ENERGY_WIDTH-1:0]     ep,
  input  logic [ENERGY_WIDTH-1:0]     et,
  input  logic [31:0]                 cfg_floor,
  output logic                        busy,
  output logic [15:0]                 weight
);

  localparam int HIGH_WIDTH = SUM_WIDTH + 2;
  localparam int SQUARE_WIDTH = HIGH_WIDTH + SUM_WIDTH;
  localparam int PRODUCT_WIDTH = 2 * ENERGY_WIDTH;
  localparam int REMAINDER_WIDTH = PRODUCT_WIDTH + 2;
  localparam int QUOTIENT_BITS = 16;

  typedef enum logic [1:0] {
    IDLE,
    SQUARE,
    ENERGY,
    DIVIDE
  } state_t;

  state_t state;
  logic [5:0] step;

  logic signed [SUM_WIDTH-1:0] real_part;
  logic signed [SUM_WIDTH-1:0] imag_part;
  logic [ENERGY_WIDTH-1:0] energy_p;
  logic [ENERGY_WIDTH-1:0] energy_t;
  logic signed [HIGH_WIDTH-1:0] square_high;
  logic [SUM_WIDTH-1:0] square_low;
  logic first_step;

  logic last_bit;
  logic real_bit;
  logic imag_bit;
  logic real_invert;
  logic imag_invert;
  logic [HIGH_WIDTH-1:0] real_term;
  logic [HIGH_WIDTH-1:0] imag_term;
  logic [HIGH_WIDTH-1:0] square_sum;

  logic [HIGH_WIDTH-1:0] square_start;
  logic [ENERGY_WIDTH-1:0] energy_start;
  logic [ENERGY_WIDTH:0] energy_sum;
  logic [PRODUCT_WIDTH-1:0] energy;
  logic quiet;

  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [REMAINDER_WIDTH:0] difference;
  logic fits;
  logic [REMAINDER_WIDTH-1:0] remainder_next;

  // Add one bit of each square
  // Bit 37 of a two's complement multiplier weighs -2^37, so the last step
  // subtracts its multiplicand. The first step of each product reads its high
  // half as zero, so the registers need no clearing.
  assign first_step = step == '0;
  assign last_bit = step == 6'(SUM_WIDTH - 1);
  assign real_bit = 1'(real_part >> step);
  assign imag_bit = 1'(imag_part >> step);
  assign real_invert = real_bit & last_bit;
  assign imag_invert = imag_bit & last_bit;
  assign real_term = (HIGH_WIDTH'(real_part) & {HIGH_WIDTH{real_bit}}) ^ {HIGH_WIDTH{real_invert}};
  assign imag_term = (HIGH_WIDTH'(imag_part) & {HIGH_WIDTH{imag_bit}}) ^ {HIGH_WIDTH{imag_invert}};
  assign square_start = first_step ? '0 : square_high;
  assign square_sum = square_start + real_term + imag_term + HIGH_WIDTH'(real_invert) + HIGH_WIDTH'(imag_invert);

  // Add one bit of the energy product
  // The high half of EP * ET builds up in the low bits of real_part, which the
  // squares no longer need.
  assign energy_start = first_step ? '0 : real_part[ENERGY_WIDTH-1:0];
  assign energy_sum = {1'b0, energy_start} + ({1'b0, energy_p} & {(ENERGY_WIDTH + 1){energy_t[0]}});
  assign energy = {real_part[ENERGY_WIDTH-1:0], energy_t};

  // Apply the floor before dividing
  assign quiet = (energy == '0) || (energy[PRODUCT_WIDTH-1:32] < (PRODUCT_WIDTH - 32)'(cfg_floor));

  // Divide one quotient bit
  // Compare the sum of squares itself with EP * ET first, and saturate the
  // weight when it fits. The next 16 steps shift out the quotient bits.
  assign remainder = {square_high[REMAINDER_WIDTH-SUM_WIDTH-1:0], square_low};
  assign difference = {1'b0, remainder} - (REMAINDER_WIDTH + 1)'(energy);
  assign fits = !difference[REMAINDER_WIDTH];
  assign remainder_next = (fits ? difference[REMAINDER_WIDTH-1:0] : remainder) << 1;

  // Step through squares, energy and quotient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else if (abort) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SQUARE;
            step <= '0;
          end
        end
        SQUARE: begin
          step <= step + 6'd1;
          if (last_bit) begin
            state <= ENERGY;
            step <= '0;
          end
        end
        ENERGY: begin
          step <= step + 6'd1;
          if (step == 6'(ENERGY_WIDTH - 1)) begin
            state <= DIVIDE;
            step <= '0;
          end
        end
        DIVIDE: begin
          step <= step + 6'd1;
          if (first_step && (quiet || fits)) begin
            state <= IDLE;
          end
          if (step == 6'(QUOTIENT_BITS)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Update operands, products and quotient
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          real_part <= xr;
          imag_part <= xi;
          energy_p <= ep;
          energy_t <= et;
        end
      end
      SQUARE: begin
        square_high <= {square_sum[HIGH_WIDTH-1], square_sum[HIGH_WIDTH-1:1]};
        square_low <= {square_sum[0], square_low[SUM_WIDTH-1:1]};
      end
      ENERGY: begin
        real_part <= SUM_WIDTH'(energy_sum[ENERGY_WIDTH:1]);
        energy_t <= {energy_sum[0], energy_t[ENERGY_WIDTH-1:1]};
      end
      DIVIDE: begin
        {square_high, square_low} <= SQUARE_WIDTH'(remainder_next);
        if (first_step) begin
          weight <= {QUOTIENT_BITS{!quiet && fits}};
        end else begin
          weight <= {weight[QUOTIENT_BITS-2:0], fits};
        end
      end
      default: begin
      end
    endcase
  end

  assign busy = state != IDLE;

  // Check the start handshake
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

endmodule
