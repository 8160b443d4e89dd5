// Phase CORDIC

module phase_cordic #(
  parameter int SUM_WIDTH = 38
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        abort,
  input  logic                        start,
  input  logic signed [SUM_WIDTH-1:0] xr,
  input  logic signed [SUM_WIDTH-1:0] xi,
  output logic                        busy,
  output logic [15:0]                 phase
);

  localparam int NORMAL_WIDTH = 18;
  localparam int VECTOR_WIDTH = 21;
  localparam int SHIFT_WIDTH = $clog2(SUM_WIDTH - NORMAL_WIDTH + 1);
  localparam int ITERATIONS = 14;

  typedef enum logic [1:0] {
    IDLE,
    HALF_PLANE,
    ROTATE
  } state_t;

  state_t state;
  logic [3:0] iteration;

  logic [SHIFT_WIDTH-1:0] shift;
  logic signed [VECTOR_WIDTH-1:0] x_normal;
  logic signed [VECTOR_WIDTH-1:0] y_normal;

  logic signed [VECTOR_WIDTH-1:0] x;
  logic signed [VECTOR_WIDTH-1:0] y;
  logic [15:0] z;

  logic toward;
  logic signed [VECTOR_WIDTH-1:0] x_shifted;
  logic signed [VECTOR_WIDTH-1:0] y_shifted;
  logic [15:0] angle;

  // Find the normalizing shift
  // Shift to one past the highest bit above bit 17 at which either part changes
  // sign, which is the smallest shift that leaves both parts in 18 bits.
  always_comb begin
    shift = '0;
    for (int k = NORMAL_WIDTH - 1; k < SUM_WIDTH - 1; k++) begin
      if ((xr[k] ^ xr[k+1]) | (xi[k] ^ xi[k+1])) begin
        shift = SHIFT_WIDTH'(k - NORMAL_WIDTH + 2);
      end
    end
  end

  // Normalize the sum
  assign x_normal = VECTOR_WIDTH'(xr >>> shift);
  assign y_normal = VECTOR_WIDTH'(xi >>> shift);

  // Shift for the rotation step
  assign toward = !y[VECTOR_WIDTH-1];
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Look up the step angle
  always_comb begin
    case (iteration)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      default: angle = 16'd1;
    endcase
  end

  // Step through the half-plane and the rotations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      iteration <= '0;
    end else if (abort) begin
      state <= IDLE;
      iteration <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HALF_PLANE;
          end
        end
        HALF_PLANE: begin
          state <= ROTATE;
          iteration <= '0;
        end
        ROTATE: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'(ITERATIONS - 1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Update the vector and angle
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          x <= x_normal;
          y <= y_normal;
        end
      end
      HALF_PLANE: begin
        if (x < 0) begin
          x <= -x;
          y <= -y;
          z <= 16'h8000;
        end else begin
          z <= 16'h0000;
        end
      end
      ROTATE: begin
        if (toward) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
        end
        z <= z + (angle ^ {16{!toward}}) + 16'(!toward);
      end
      default: begin
      end
    endcase
  end

  assign busy = state != IDLE;
  assign phase = z;

  // Check the start handshake
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

endmodule
