// Model of the sky130_sram_2kbyte_1rw1r_32x512_8 macro's behaviour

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

  logic [31:0] memory [0:511];
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;

  // Register the inputs on the rising edge
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
  end

  // Write and read on the falling edge; the output is unknown after a cycle without a read, as in the kit model
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg)
      for (int i = 0; i < 4; i++)
        if (wmask0_reg[i])
          memory[addr0_reg][8*i +: 8] <= din0_reg[8*i +: 8];
    dout0 <= (!csb0_reg && web0_reg) ? memory[addr0_reg] : 'x;
  end

  always @(negedge clk1)
    dout1 <= !csb1_reg ? memory[addr1_reg] : 'x;

endmodule
