// Four-state reset harness

`timescale 1ns/1ps

module four_state_reset_tb;

  localparam real CLK_PERIOD  = 11.764;
  localparam real HCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int  RESET_HCLK  = 8;
  localparam int  BURST_BEATS = 12;
  localparam int  WAIT_LIMIT  = 2000;
  localparam int  SHOWN_LIMIT = 10;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [1:0]  TRANS_IDLE     = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ   = 2'b10;
  localparam logic [2:0]  SIZE_BYTE      = 3'd0;
  localparam logic [2:0]  SIZE_WORD      = 3'd2;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  // Design inputs, all known from the start
  logic        rst_n         = 1'b1;
  logic        ahb_hresetn   = 1'b1;
  logic        echo_tvalid   = 1'b0;
  logic [31:0] echo_tdata    = '0;
  logic [3:0]  echo_tuser    = '0;
  logic        echo_tlast    = 1'b0;
  logic        result_tready = 1'b1;
  logic        ahb_hsel      = 1'b0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = TRANS_IDLE;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = SIZE_WORD;
  logic [31:0] ahb_hwdata    = '0;
  logic        data_phase    = 1'b0;
  logic        ahb_hready;

  // Design outputs
  wire        echo_tready;
  wire        result_tvalid;
  wire [31:0] result_tdata;
  wire        result_tlast;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        irq;
  wire [7:0]  scan_out;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  mnav dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .echo_tvalid   (echo_tvalid),
    .echo_tdata    (echo_tdata),
    .echo_tuser    (echo_tuser),
    .echo_tlast    (echo_tlast),
    .echo_tready   (echo_tready),
    .result_tvalid (result_tvalid),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .result_tready (result_tready),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks, hclk off the clk edges
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Control outputs, checked in the middle of every cycle of each clock
  bit checking = 1'b0;
  int clk_cycles = 0;
  int hclk_cycles = 0;
  int unknowns = 0;

  function automatic void check_output(string name, logic [7:0] value, int width, string clock);
    string bits;
    if ($isunknown(value)) begin
      unknowns++;
      bits = $sformatf("%b", value);
      if (unknowns <= SHOWN_LIMIT)
        $display("four-state: %t: %s is %s in %s cycle %0d", $realtime, name, bits.substr(8 - width, 7), clock,
                 clock == "clk" ? clk_cycles : hclk_cycles);
    end
  endfunction

  function automatic void check_outputs(string clock);
    check_output("echo_tready", {7'd0, echo_tready}, 1, clock);
    check_output("result_tvalid", {7'd0, result_tvalid}, 1, clock);
    check_output("result_tlast", {7'd0, result_tlast}, 1, clock);
    check_output("ahb_hreadyout", {7'd0, ahb_hreadyout}, 1, clock);
    check_output("ahb_hresp", {7'd0, ahb_hresp}, 1, clock);
    check_output("irq", {7'd0, irq}, 1, clock);
    check_output("scan_out", scan_out, 8, clock);
  endfunction

  always @(negedge clk)
    if (checking) begin
      clk_cycles++;
      check_outputs("clk");
    end

  always @(negedge hclk)
    if (checking) begin
      hclk_cycles++;
      check_outputs("hclk");
    end

  function automatic void note(string message);
    $display("four-state: %t: %s", $realtime, message);
  endfunction

  // Run one AHB-Lite transfer and return its response
  task automatic transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] rdata, output logic error);
    logic ready;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = data;
    data_phase = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 4; wait_cycle++) begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
      if (ready === 1'b1)
        break;
    end
    #(DRIVE_DELAY);
    data_phase = 1'b0;
  endtask

  // Send a short ping, shorter than a full one
  task automatic echo_burst();
    int taken = 0;
    int waited = 0;
    @(posedge clk);
    #(DRIVE_DELAY);
    while (taken < BURST_BEATS && waited < WAIT_LIMIT) begin
      echo_tvalid = 1'b1;
      echo_tdata  = {16'(taken * 7), 16'(taken * 3)};
      echo_tuser  = 4'(taken % 12);
      echo_tlast  = taken == BURST_BEATS - 1;
      @(negedge clk);
      if (echo_tready === 1'b1)
        taken++;
      else
        waited++;
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    echo_tvalid = 1'b0;
    echo_tlast  = 1'b0;
    note($sformatf("echo burst: %0d of %0d beats taken", taken, BURST_BEATS));
  endtask

  task automatic wait_packet();
    int words = 0;
    for (int cycle = 0; cycle < WAIT_LIMIT && words < 4; cycle++) begin
      @(negedge clk);
      if (result_tvalid === 1'b1) begin
        if (words == 0)
          note($sformatf("packet header 0x%08h", result_tdata));
        words++;
        if (result_tlast === 1'b1)
          break;
      end
    end
    note($sformatf("result stream: %0d words", words));
  endtask

  task automatic wait_irq();
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      @(negedge hclk);
      if (irq === 1'b1) begin
        note("irq high");
        return;
      end
    end
    note("irq stayed low");
  endtask

  // Watchdog
  initial begin
    #(2_000_000.0);
    $fatal(1, "four-state: the run took too long");
  end

  initial begin : main
    logic [31:0] rdata;
    logic        error;

    $timeformat(-9, 1, " ns", 10);

    // Apply both resets, release the core first
    #1.0;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    note("both resets applied");
    repeat (RESET_HCLK) @(posedge hclk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
    checking = 1'b1;
    note("both resets released, checking from here");

    // Idle bus, then a few transfers
    repeat (100) @(posedge hclk);
    transfer(REG_ID, 1'b0, '0, SIZE_WORD, rdata, error);
    note($sformatf("ID reads 0x%08h, error %b", rdata, error));
    transfer(REG_STATUS, 1'b0, '0, SIZE_WORD, rdata, error);
    note($sformatf("STATUS reads 0x%08h, error %b", rdata, error));
    transfer(REG_ID, 1'b0, '0, SIZE_BYTE, rdata, error);
    note($sformatf("byte read of ID answered with error %b", error));
    transfer(REG_CTRL, 1'b1, 32'h3, SIZE_WORD, rdata, error);
    note($sformatf("CTRL written with ENABLE and IRQ_EN, error %b", error));
    repeat (20) @(posedge hclk);

    // Short echo burst, its packet and interrupt
    echo_burst();
    wait_packet();
    wait_irq();
    transfer(REG_IRQ_STATUS, 1'b0, '0, SIZE_WORD, rdata, error);
    note($sformatf("IRQ_STATUS reads 0x%08h", rdata));
    transfer(REG_IRQ_STATUS, 1'b1, rdata, SIZE_WORD, rdata, error);
    repeat (100) @(posedge hclk);
    note($sformatf("irq after the clear: %b", irq));

    checking = 1'b0;
    $display("four-state: %0d clk and %0d hclk cycles checked, %0d unknown outputs", clk_cycles, hclk_cycles,
             unknowns);
    if (unknowns > 0)
      $error("four-state: %0d unknown control outputs after the resets", unknowns);
    $finish;
  end

endmodule
