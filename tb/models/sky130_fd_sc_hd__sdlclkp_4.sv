// Model of the sky130_fd_sc_hd__sdlclkp_4 clock gate's behaviour

module sky130_fd_sc_hd__sdlclkp_4 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable;

  // Latch the enable while the clock is low
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
