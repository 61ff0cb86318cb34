// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Instantiate the kit's latch-based gate so that simulation and layout share one cell
  sky130_fd_sc_hd__sdlclkp_4 gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
