// Complex correlator

module complex_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               abort,

  // Fine streams
  input  logic [31:0]        fine_a,
  input  logic [31:0]        fine_b,
  input  logic               fine_sample_valid,

  // Pass control
  input  logic               fine_start,
  input  logic [5:0]         fine_block,
  input  logic signed [13:0] result_d,
  output logic               fine_ready,

  // Block record
  output logic               blk_valid,
  input  logic               blk_ready,
  output logic [5:0]         blk_index,
  output logic signed [37:0] blk_xr,
  output logic signed [37:0] blk_xi,
  output logic [36:0]        blk_ep,
  output logic [36:0]        blk_et,
  output logic signed [13:0] blk_d
);

  logic fine_clk;
  logic busy;

  // Sample tags per stage
  logic valid_product;
  logic valid_term;
  logic valid_sum;

  // Gate the tags and the handshake between passes
  logic tag_clk;

  mnav_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (!rst_n || abort || fine_sample_valid || fine_start || valid_product || valid_term || valid_sum ||
                  busy || blk_valid),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      valid_term    <= 1'b0;
      valid_sum     <= 1'b0;
    end else if (abort) begin
      valid_product <= 1'b0;
      valid_term    <= 1'b0;
      valid_sum     <= 1'b0;
    end else begin
      valid_product <= fine_sample_valid;
      valid_term    <= valid_product;
      valid_sum     <= valid_term;
    end
  end

  mnav_clock_gate u_gate (
    .clk         (clk),
    .enable      (fine_sample_valid || valid_product || valid_term),
    .test_enable (scan_en),
    .gclk        (fine_clk)
  );

  // Split the samples
  logic signed [15:0] p_i;
  logic signed [15:0] p_q;
  logic signed [15:0] t_i;
  logic signed [15:0] t_q;

  assign p_i = fine_a[15:0];
  assign p_q = fine_a[31:16];
  assign t_i = fine_b[15:0];
  assign t_q = fine_b[31:16];

  // Split each product by the byte halves of one operand
  typedef struct packed {
    logic signed [23:0] high;
    logic signed [23:0] low;
  } partial_t;

  function automatic partial_t split_product(input logic signed [15:0] a, input logic signed [15:0] b);
    partial_t result;
    result.high = a * $signed(b[15:8]);
    result.low  = a * $signed({1'b0, b[7:0]});
    return result;
  endfunction

  function automatic logic signed [31:0] join_product(input partial_t partial);
    return {partial.high, 8'd0} + 32'(partial.low);
  endfunction

  // Squares from the byte halves: x^2 = 65536 h^2 + 512 h l + l^2
  typedef struct packed {
    logic [15:0]        high;
    logic signed [16:0] middle;
    logic [15:0]        low;
  } square_parts_t;

  function automatic square_parts_t split_square(input logic signed [15:0] x);
    square_parts_t result;
    result.high  = 16'($signed(x[15:8]) * $signed(x[15:8]));
    result.middle = $signed(x[15:8]) * $signed({1'b0, x[7:0]});
    result.low   = x[7:0] * x[7:0];
    return result;
  endfunction

  function automatic logic [31:0] join_square(input square_parts_t part);
    return {part.high, part.low} + 32'($signed({part.middle, 9'd0}));
  endfunction

  partial_t pi_ti;
  partial_t pq_tq;
  partial_t pq_ti;
  partial_t pi_tq;
  square_parts_t  pi_pi;
  square_parts_t  pq_pq;
  square_parts_t  ti_ti;
  square_parts_t  tq_tq;

  always_ff @(posedge fine_clk) begin
    pi_ti <= split_product(p_i, t_i);
    pq_tq <= split_product(p_q, t_q);
    pq_ti <= split_product(p_q, t_i);
    pi_tq <= split_product(p_i, t_q);
    pi_pi <= split_square(p_i);
    pq_pq <= split_square(p_q);
    ti_ti <= split_square(t_i);
    tq_tq <= split_square(t_q);
  end

  // Join and pair the products
  logic signed [32:0] term_xr;
  logic signed [32:0] term_xi;
  logic [31:0]        term_ep;
  logic [31:0]        term_et;

  always_ff @(posedge fine_clk) begin
    term_xr <= 33'(join_product(pi_ti)) + 33'(join_product(pq_tq));
    term_xi <= 33'(join_product(pq_ti)) - 33'(join_product(pi_tq));
    term_ep <= join_square(pi_pi) + join_square(pq_pq);
    term_et <= join_square(ti_ti) + join_square(tq_tq);
  end

  // Accumulate over the block; the sums stay as the record until taken
  logic restart;
  logic finish;

  assign restart = valid_term && !valid_sum;
  assign finish  = valid_term && !valid_product;

  always_ff @(posedge fine_clk) begin
    if (valid_term) begin
      blk_xr <= (restart ? '0 : blk_xr) + 38'(term_xr);
      blk_xi <= (restart ? '0 : blk_xi) + 38'(term_xi);
      blk_ep <= (restart ? '0 : blk_ep) + 37'(term_ep);
      blk_et <= (restart ? '0 : blk_et) + 37'(term_et);
    end
    if (finish) begin
      blk_index <= fine_block;
      blk_d     <= result_d;
    end
  end

  // Hold the correlator from the pass start until motion_fit takes the record
  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      blk_valid <= 1'b0;
    end else if (abort) begin
      busy      <= 1'b0;
      blk_valid <= 1'b0;
    end else begin
      if (fine_start) begin
        busy <= 1'b1;
      end else if (blk_valid && blk_ready) begin
        busy <= 1'b0;
      end
      if (finish) begin
        blk_valid <= 1'b1;
      end else if (blk_ready) begin
        blk_valid <= 1'b0;
      end
    end
  end

  assign fine_ready = !busy;

endmodule
