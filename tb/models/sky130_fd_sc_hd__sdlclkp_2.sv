// Clock gate cell model

module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  logic enable;

  // Hold the enable through the high phase
  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
