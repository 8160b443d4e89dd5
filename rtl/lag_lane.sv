// Lag lane

module lag_lane #(
  parameter int SUM_WIDTH = 36
) (
  input  logic                 clk,
  input  logic [15:0]          env_p,
  input  logic [17:0]          env_p_triple,
  input  logic [15:0]          env_t,
  input  logic [31:0]          square_t,
  input  logic                 accumulate,
  input  logic                 restart_c,
  input  logic                 restart_v,
  input  logic                 shift,
  input  logic [SUM_WIDTH-1:0] next_c,
  input  logic [SUM_WIDTH-1:0] next_v,
  output logic [SUM_WIDTH-1:0] sum_c,
  output logic [SUM_WIDTH-1:0] sum_v
);

  localparam int LOWER_WIDTH = SUM_WIDTH / 2;
  localparam int UPPER_WIDTH = SUM_WIDTH - LOWER_WIDTH;

  logic [23:0]            partial_low;
  logic [23:0]            partial_high;
  logic [SUM_WIDTH-1:0]   base_c;
  logic [LOWER_WIDTH:0]   lower_v;
  logic [UPPER_WIDTH-1:0] upper_v;
  logic [UPPER_WIDTH-1:0] upper_v_carried;
  logic [SUM_WIDTH-1:0]   added_v;

  // Pick 0, 1, 2 or 3 times P for one radix-4 digit of T
  function automatic logic [17:0] multiple(input logic [1:0] digit);
    case (digit)
      2'd0:    return '0;
      2'd1:    return 18'(env_p);
      2'd2:    return {1'b0, env_p, 1'b0};
      default: return env_p_triple;
    endcase
  endfunction

  // Multiply by one byte of T
  function automatic logic [23:0] byte_product(input logic [7:0] digits);
    return 24'(multiple(digits[1:0]))
         + 24'({multiple(digits[3:2]), 2'd0})
         + 24'({multiple(digits[5:4]), 4'd0})
         + {multiple(digits[7:6]), 6'd0};
  endfunction

  // Multiply by the byte halves of T
  always_ff @(posedge clk) begin
    partial_low  <= byte_product(env_t[7:0]);
    partial_high <= byte_product(env_t[15:8]);
  end

  // Start from zero at the first sample of a pass
  assign base_c = restart_c ? '0 : sum_c;

  // Accumulate and join the halves, or pass the sum down toward the head lane
  always_ff @(posedge clk) begin
    if (shift) begin
      sum_c <= next_c;
    end else if (accumulate) begin
      sum_c <= base_c + SUM_WIDTH'(partial_low) + SUM_WIDTH'({partial_high, 8'd0});
    end
  end

  // Add a square in two halves, the upper one both ways
  // Pick the upper half by the carry of the lower one: the adder of the
  // whole sum was built as one carry chain, which missed the clock once placed.
  assign lower_v         = {1'b0, sum_v[LOWER_WIDTH-1:0]} + {1'b0, square_t[LOWER_WIDTH-1:0]};
  assign upper_v         = sum_v[SUM_WIDTH-1:LOWER_WIDTH] + UPPER_WIDTH'(square_t[31:LOWER_WIDTH]);
  assign upper_v_carried = sum_v[SUM_WIDTH-1:LOWER_WIDTH] + UPPER_WIDTH'(square_t[31:LOWER_WIDTH]) + 1'b1;
  assign added_v         = {lower_v[LOWER_WIDTH] ? upper_v_carried : upper_v, lower_v[LOWER_WIDTH-1:0]};

  // Accumulate the squares from the first of a pass, or pass the sum down
  always_ff @(posedge clk) begin
    if (shift) begin
      sum_v <= next_v;
    end else if (restart_v) begin
      sum_v <= SUM_WIDTH'(square_t);
    end else if (accumulate) begin
      sum_v <= added_v;
    end
  end

endmodule
