// Result stream

module result_stream (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pkt_post_valid,
  input  logic [3:0][31:0] pkt_post_words,
  output logic             pkt_ready,
  output logic             result_tvalid,
  output logic [31:0]      result_tdata,
  output logic             result_tlast,
  input  logic             result_tready
);

  logic result_clk;
  logic take;
  logic [1:0] word_index;
  logic [2:0][31:0] later_words;

  // Gate the result clock
  // Run the clock in reset too, so that the registers behind the gate take
  // their reset on a clock edge. A two-state simulator starts the reset
  // synchronizer at 0 and sees no falling edge of the reset.
  mnav_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | pkt_post_valid | result_tvalid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  assign take = result_tvalid & result_tready;
  assign pkt_ready = !result_tvalid;

  // Track the word handshake
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_tvalid <= 1'b0;
      result_tlast <= 1'b0;
      word_index <= '0;
    end else if (pkt_post_valid) begin
      result_tvalid <= 1'b1;
      result_tlast <= 1'b0;
      word_index <= '0;
    end else if (take) begin
      word_index <= word_index + 2'd1;
      result_tlast <= word_index == 2'd2;
      if (result_tlast) begin
        result_tvalid <= 1'b0;
      end
    end
  end

  // Load and shift the packet words
  always_ff @(posedge result_clk) begin
    if (pkt_post_valid) begin
      result_tdata <= pkt_post_words[0];
      later_words <= pkt_post_words[3:1];
    end else if (take) begin
      result_tdata <= later_words[0];
      later_words[1:0] <= later_words[2:1];
    end
  end

  // Check the load handshake
  load_when_empty: assert property (@(posedge clk) disable iff (!rst_n) pkt_post_valid |-> pkt_ready);

endmodule
