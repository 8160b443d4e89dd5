// SRAM macro model, 512 x 32, one read-write and one read port

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  // Read data settles this many nanoseconds after the falling edge
  localparam int READ_DELAY = 1;

  logic [31:0] memory [0:511];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  address1;

  // Register port 0 inputs
  always @(posedge clk0) begin
    select0  <= !csb0;
    write0   <= !web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  // Write or read port 0
  always @(negedge clk0) begin
    if (select0 === 1'b1 && write0 === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask0[lane])
          memory[address0][8 * lane +: 8] <= data0[8 * lane +: 8];
      end
    end
    if (select0 === 1'b1 && write0 === 1'b0)
      dout0 <= #(READ_DELAY) memory[address0];
  end

  // Register port 1 inputs
  always @(posedge clk1) begin
    select1  <= !csb1;
    address1 <= addr1;
  end

  // Read port 1
  always @(negedge clk1) begin
    if (select1 === 1'b1)
      dout1 <= #(READ_DELAY) memory[address1];
  end

endmodule
