// Bad input of the four-state check: an interrupt flop that no reset reaches

module mnav (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        echo_tvalid,
  input  logic [31:0] echo_tdata,
  input  logic [3:0]  echo_tuser,
  input  logic        echo_tlast,
  output logic        echo_tready,
  output logic        result_tvalid,
  output logic [31:0] result_tdata,
  output logic        result_tlast,
  input  logic        result_tready,
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic irq_pending;

  // Set by any bus write and never cleared or reset
  always_ff @(posedge hclk)
    irq_pending <= irq_pending | (ahb_hsel & ahb_hwrite);

  assign irq           = irq_pending;
  assign echo_tready   = rst_n;
  assign result_tvalid = 1'b0;
  assign result_tdata  = '0;
  assign result_tlast  = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;
  assign ahb_hrdata    = '0;
  assign scan_out      = '0;

endmodule
