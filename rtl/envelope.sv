// Coarse stream envelopes

module envelope #(
  parameter int COPIES = 1
) (
  input  logic                    clk,
  input  logic [31:0]             sample_p,
  input  logic [31:0]             sample_t,
  output logic [COPIES-1:0][15:0] env_p,
  output logic [COPIES-1:0][17:0] env_p_triple,
  output logic [15:0]             env_t,
  output logic [15:0]             env_t_lane,
  output logic [15:0]             env_t_square
);

  // Take max(|I|, |Q|) + min(|I|, |Q|) / 4, where -32768 wraps to 16'h8000 and reads as 32768
  function automatic logic [15:0] magnitude(input logic [31:0] sample);
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    logic [15:0]        a;
    logic [15:0]        b;
    in_phase   = sample[15:0];
    quadrature = sample[31:16];
    a = in_phase[15] ? 16'(-in_phase) : in_phase;
    b = quadrature[15] ? 16'(-quadrature) : quadrature;
    return (a > b) ? a + (b >> 2) : b + (a >> 2);
  endfunction

  logic [15:0] next_p;
  logic [17:0] next_p_triple;
  logic [15:0] next_t;

  assign next_p        = magnitude(sample_p);
  assign next_p_triple = 18'(next_p) + {1'b0, next_p, 1'b0};
  assign next_t        = magnitude(sample_t);

  // Register P and three times P for the lanes' radix-4 digits
  // Keep one copy for each lane, placed by its lane: a single register over
  // the whole row of lanes was the latest placed path. The copies are equal
  // and rely on synthesis keeping equal registers apart.
  always_ff @(posedge clk) begin
    env_p        <= {COPIES{next_p}};
    env_p_triple <= {COPIES{next_p_triple}};
  end

  // Register T for the relay, the lane at its head and the squarer
  always_ff @(posedge clk) begin
    env_t        <= next_t;
    env_t_lane   <= next_t;
    env_t_square <= next_t;
  end

endmodule
