// Stream and bus protocol checks

module mnav_tb_protocol (
  input logic        enable,

  input logic        clk,
  input logic        rst_n,
  input logic        echo_tvalid,
  input logic [31:0] echo_tdata,
  input logic [3:0]  echo_tuser,
  input logic        echo_tlast,
  input logic        echo_tready,
  input logic        result_tvalid,
  input logic [31:0] result_tdata,
  input logic        result_tlast,
  input logic        result_tready,

  input logic        hclk,
  input logic        ahb_hresetn,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [31:0] ahb_hrdata,
  input logic        irq
);

  timeunit 1ns;
  timeprecision 1ps;

  logic data_phase = 1'b0;
  logic data_phase_read = 1'b0;

  // Track the transfer in its data phase
  always @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      data_phase      <= 1'b0;
      data_phase_read <= 1'b0;
    end else if (ahb_hready) begin
      data_phase      <= ahb_hsel && ahb_htrans[1];
      data_phase_read <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  // Echo stream, driven by the bench
  echo_beat_held: assert property (
    @(posedge clk) disable iff (!enable || !rst_n)
    echo_tvalid && !echo_tready |=> echo_tvalid && $stable({echo_tdata, echo_tuser, echo_tlast}))
    else $error("echo stream: beat withdrawn or changed before it was taken");

  echo_ready_known: assert property (
    @(posedge clk) disable iff (!enable || !rst_n)
    !$isunknown(echo_tready))
    else $error("echo stream: echo_tready is unknown");

  // Result stream, driven by the design
  result_word_held: assert property (
    @(posedge clk) disable iff (!enable || !rst_n)
    result_tvalid && !result_tready |=> result_tvalid && $stable({result_tdata, result_tlast}))
    else $error("result stream: word withdrawn or changed before it was taken");

  result_valid_known: assert property (
    @(posedge clk) disable iff (!enable || !rst_n)
    !$isunknown(result_tvalid))
    else $error("result stream: result_tvalid is unknown");

  result_word_known: assert property (
    @(posedge clk) disable iff (!enable || !rst_n)
    result_tvalid |-> !$isunknown({result_tdata, result_tlast}))
    else $error("result stream: unknown bits in a valid word");

  // Both streams rest while the core is in reset
  streams_quiet_in_reset: assert property (
    @(posedge clk) disable iff (!enable)
    !rst_n |-> echo_tready === 1'b0 && result_tvalid === 1'b0)
    else $error("echo_tready or result_tvalid high while rst_n is asserted");

  // AHB-Lite responses
  response_known: assert property (
    @(posedge hclk) disable iff (!enable || !ahb_hresetn)
    !$isunknown({ahb_hreadyout, ahb_hresp, irq}))
    else $error("AHB: hreadyout, hresp or irq is unknown");

  wait_only_for_error: assert property (
    @(posedge hclk) disable iff (!enable || !ahb_hresetn)
    !ahb_hreadyout |-> ahb_hresp)
    else $error("AHB: wait state without an ERROR response");

  error_second_cycle: assert property (
    @(posedge hclk) disable iff (!enable || !ahb_hresetn)
    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else $error("AHB: ERROR response not completed in its second cycle");

  error_first_cycle: assert property (
    @(posedge hclk) disable iff (!enable || !ahb_hresetn)
    ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else $error("AHB: ERROR response without its first, wait cycle");

  response_in_data_phase: assert property (
    @(posedge hclk) disable iff (!enable || !ahb_hresetn)
    ahb_hresp || !ahb_hreadyout |-> data_phase)
    else $error("AHB: ERROR or wait state outside a data phase");

  read_data_known: assert property (
    @(posedge hclk) disable iff (!enable || !ahb_hresetn)
    data_phase_read && ahb_hreadyout && !ahb_hresp |-> !$isunknown(ahb_hrdata))
    else $error("AHB: unknown read data in an OKAY response");

endmodule
