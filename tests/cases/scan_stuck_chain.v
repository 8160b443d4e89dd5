// Bad input of the scan shift check: chain 3 has its middle flop's scan enable tied low

module mnav (clk, rst_n, echo_tvalid, echo_tdata, echo_tuser, echo_tlast, echo_tready, result_tvalid,
    result_tdata, result_tlast, result_tready, hclk, ahb_hresetn, ahb_hsel, ahb_haddr, ahb_htrans,
    ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, irq,
    test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input echo_tvalid;
 input [31:0] echo_tdata;
 input [3:0] echo_tuser;
 input echo_tlast;
 output echo_tready;
 output result_tvalid;
 output [31:0] result_tdata;
 output result_tlast;
 input result_tready;
 input hclk;
 input ahb_hresetn;
 input ahb_hsel;
 input [11:0] ahb_haddr;
 input [1:0] ahb_htrans;
 input ahb_hwrite;
 input [2:0] ahb_hsize;
 input [31:0] ahb_hwdata;
 input ahb_hready;
 output ahb_hreadyout;
 output ahb_hresp;
 output [31:0] ahb_hrdata;
 output irq;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire tie_low;
 wire tie_high;
 wire gated_hclk;
 wire in0;
 wire chain0_q0;
 wire chain0_q1;
 wire in1;
 wire chain1_q0;
 wire chain1_q1;
 wire in2;
 wire chain2_q0;
 wire chain2_q1;
 wire in3;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire in4;
 wire chain4_q0;
 wire chain4_q1;
 wire in5;
 wire chain5_q0;
 wire chain5_q1;
 wire in6;
 wire chain6_q0;
 wire chain6_q1;
 wire in7;
 wire chain7_q0;
 wire chain7_q1;

 sky130_fd_sc_hd__conb_1 tie (.HI(tie_high),
    .LO(tie_low));
 sky130_fd_sc_hd__sdlclkp_2 gate (.CLK(hclk),
    .GATE(tie_low),
    .SCE(scan_en),
    .GCLK(gated_hclk));
 sky130_fd_sc_hd__buf_1 input0 (.A(scan_in[0]),
    .X(in0));
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop0 (.CLK(clk),
    .D(tie_low),
    .SCD(in0),
    .SCE(scan_en),
    .Q(chain0_q0));
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop1 (.CLK(clk),
    .D(tie_low),
    .SCD(chain0_q0),
    .SCE(scan_en),
    .Q(chain0_q1));
 sky130_fd_sc_hd__buf_1 output0 (.A(chain0_q1),
    .X(scan_out[0]));
 sky130_fd_sc_hd__buf_1 input1 (.A(scan_in[1]),
    .X(in1));
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop0 (.CLK(clk),
    .D(tie_low),
    .SCD(in1),
    .SCE(scan_en),
    .Q(chain1_q0));
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop1 (.CLK(clk),
    .D(tie_low),
    .SCD(chain1_q0),
    .SCE(scan_en),
    .Q(chain1_q1));
 sky130_fd_sc_hd__buf_1 output1 (.A(chain1_q1),
    .X(scan_out[1]));
 sky130_fd_sc_hd__buf_1 input2 (.A(scan_in[2]),
    .X(in2));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop0 (.CLK(clk),
    .D(tie_low),
    .SCD(in2),
    .SCE(scan_en),
    .Q(chain2_q0));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop1 (.CLK(clk),
    .D(tie_low),
    .SCD(chain2_q0),
    .SCE(scan_en),
    .Q(chain2_q1));
 sky130_fd_sc_hd__buf_1 output2 (.A(chain2_q1),
    .X(scan_out[2]));
 sky130_fd_sc_hd__buf_1 input3 (.A(scan_in[3]),
    .X(in3));
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop0 (.CLK(clk),
    .D(tie_low),
    .SCD(in3),
    .SCE(scan_en),
    .Q(chain3_q0));
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop1 (.CLK(clk),
    .D(tie_low),
    .SCD(chain3_q0),
    .SCE(tie_low),
    .Q(chain3_q1));
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop2 (.CLK(clk),
    .D(tie_low),
    .SCD(chain3_q1),
    .SCE(scan_en),
    .Q(chain3_q2));
 sky130_fd_sc_hd__buf_1 output3 (.A(chain3_q2),
    .X(scan_out[3]));
 sky130_fd_sc_hd__buf_1 input4 (.A(scan_in[4]),
    .X(in4));
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop0 (.CLK(clk),
    .D(tie_low),
    .SCD(in4),
    .SCE(scan_en),
    .Q(chain4_q0));
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop1 (.CLK(clk),
    .D(tie_low),
    .SCD(chain4_q0),
    .SCE(scan_en),
    .Q(chain4_q1));
 sky130_fd_sc_hd__buf_1 output4 (.A(chain4_q1),
    .X(scan_out[4]));
 sky130_fd_sc_hd__buf_1 input5 (.A(scan_in[5]),
    .X(in5));
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop0 (.CLK(gated_hclk),
    .D(tie_low),
    .SCD(in5),
    .SCE(scan_en),
    .Q(chain5_q0));
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop1 (.CLK(gated_hclk),
    .D(tie_low),
    .SCD(chain5_q0),
    .SCE(scan_en),
    .Q(chain5_q1));
 sky130_fd_sc_hd__buf_1 output5 (.A(chain5_q1),
    .X(scan_out[5]));
 sky130_fd_sc_hd__buf_1 input6 (.A(scan_in[6]),
    .X(in6));
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop0 (.CLK(hclk),
    .D(tie_low),
    .SCD(in6),
    .SCE(scan_en),
    .Q(chain6_q0));
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop1 (.CLK(hclk),
    .D(tie_low),
    .SCD(chain6_q0),
    .SCE(scan_en),
    .Q(chain6_q1));
 sky130_fd_sc_hd__buf_1 output6 (.A(chain6_q1),
    .X(scan_out[6]));
 sky130_fd_sc_hd__buf_1 input7 (.A(scan_in[7]),
    .X(in7));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop0 (.CLK(hclk),
    .D(tie_low),
    .SCD(in7),
    .SCE(scan_en),
    .Q(chain7_q0));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop1 (.CLK(hclk),
    .D(tie_low),
    .SCD(chain7_q0),
    .SCE(scan_en),
    .Q(chain7_q1));
 sky130_fd_sc_hd__buf_1 output7 (.A(chain7_q1),
    .X(scan_out[7]));
endmodule
