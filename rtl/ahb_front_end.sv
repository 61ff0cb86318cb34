// AHB-Lite slave front end

module ahb_front_end (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        register_ready,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [11:0] write_address,
  output logic [3:0]  write_lanes,
  output logic [31:0] write_data
);

  logic        address_phase;
  logic        phase_valid;
  logic        phase_write;
  logic [11:0] phase_address;
  logic [2:0]  phase_size;
  logic        read_now;

  assign address_phase = hready && hsel && htrans[1];

  // Capture the address phase straight out of hresetn, which AMBA releases synchronously
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
    end else if (hready) begin
      phase_valid <= hsel && htrans[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_write   <= hwrite;
      phase_address <= haddr;
      phase_size    <= hsize;
    end
  end

  // Stretch the data phase while the register file is still in reset
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
    end else if (address_phase && !register_ready) begin
      hreadyout <= 1'b0;
    end else if (!hreadyout && register_ready) begin
      hreadyout <= 1'b1;
    end
  end

  // Register read data at the end of the address phase, or when a stalled read is released
  assign read_now     = (address_phase && !hwrite && register_ready)
                     || (!hreadyout && register_ready && phase_valid && !phase_write);
  assign read_address = hreadyout ? haddr : phase_address;

  always_ff @(posedge hclk) begin
    if (read_now) begin
      hrdata <= read_data;
    end
  end

  // Write in the last cycle of the data phase
  assign write_enable  = phase_valid && phase_write && hreadyout;
  assign write_address = phase_address;
  assign write_data    = hwdata;

  always_comb begin
    case (phase_size)
      3'd0:    write_lanes = 4'b0001 << phase_address[1:0];
      3'd1:    write_lanes = phase_address[1] ? 4'b1100 : 4'b0011;
      default: write_lanes = 4'b1111;
    endcase
  end

  assign hresp = 1'b0;

endmodule
