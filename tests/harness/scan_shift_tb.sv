// Scan shift harness

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD      = 40.0;
  localparam int  MAX_CYCLES  = 16384;
  localparam int  REPORT_STEP = 500;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_path;
  string      out_path;
  int         cycles;
  int         out;

  mnav dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .echo_tvalid   (1'b0),
    .echo_tdata    (32'd0),
    .echo_tuser    (4'd0),
    .echo_tlast    (1'b0),
    .echo_tready   (),
    .result_tvalid (),
    .result_tdata  (),
    .result_tlast  (),
    .result_tready (1'b1),
    .hclk          (hclk),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 25 MHz, in phase
  always begin
    #(PERIOD / 2.0);
    clk = 1'b1;
    hclk = 1'b1;
    #(PERIOD / 2.0);
    clk = 1'b0;
    hclk = 1'b0;
  end

  initial begin : main
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("out=%s", out_path)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan-shift: give +pattern=FILE +out=FILE +cycles=N");
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "scan-shift: %0d cycles, the harness holds 1 to %0d", cycles, MAX_CYCLES);
    $readmemb(pattern_path, pattern, 0, cycles - 1);
    out = $fopen(out_path, "w");
    if (out == 0)
      $fatal(1, "scan-shift: cannot write %s", out_path);

    // Record the outputs and drive the next bits between the rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(out, "%b", scan_out);
      scan_in = pattern[cycle];
      @(negedge clk);
      if (cycle % REPORT_STEP == 0)
        $display("scan-shift: cycle %0d of %0d", cycle, cycles);
    end
    $fclose(out);
    $display("scan-shift: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
