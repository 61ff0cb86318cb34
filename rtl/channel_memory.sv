// Channel memory macro

module channel_memory (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_select_n;
  logic [8:0]  write_address_pin;
  logic [31:0] write_data_pin;
  logic        read_select_n;
  logic [8:0]  read_address_pin;
  logic [31:0] read_capture;
  logic [31:0] macro_read_data;
  logic [31:0] macro_write_readback;

  // Register the write port at the macro pins
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n <= 1'b1;
    end else begin
      write_select_n <= !write_enable;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      write_address_pin <= write_address;
      write_data_pin    <= write_data;
    end
  end

  // Register the read port at the macro pins
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_n <= 1'b1;
    end else begin
      read_select_n <= !read_enable;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_address_pin <= read_address;
    end
  end

  // Port 0 writes, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address_pin),
    .din0   (write_data_pin),
    .dout0  (macro_write_readback),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_address_pin),
    .dout1  (macro_read_data)
  );

  // Capture at the macro, then return towards the output stage
  always_ff @(posedge read_clk) begin
    read_capture <= macro_read_data;
    read_data    <= read_capture;
  end

endmodule
