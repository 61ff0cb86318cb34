// Syndrome array

module syndrome_array #(
  parameter int LANES = 64
) (
  input  logic                  clk,

  input  logic                  load,
  input  logic [1023:0]         load_syndrome,

  input  logic [3:0][3:0]       lookup_row,
  input  logic [3:0][5:0]       read_rotation,
  output logic [3:0][LANES-1:0] unsatisfied,

  input  logic                  update_valid,
  input  logic [3:0][3:0]       update_row,
  input  logic [3:0][5:0]       update_rotation,
  input  logic [LANES-1:0]      change,

  output logic [15:0]           row_nonzero
);

  localparam int BAND_WIDTH = 16;
  localparam int BANDS = 64 / BAND_WIDTH;

  logic [15:0][63:0]          syndrome;
  logic [15:0][63:0]          row_update;
  logic [3:0][63:0]           placed;
  logic [BANDS-1:0][3:0][3:0] band_row;

  function automatic logic [BAND_WIDTH-1:0] band_bits(input logic [63:0] value, input int band);
    return value[BAND_WIDTH*band +: BAND_WIDTH];
  endfunction

  function automatic logic [63:0] rotate_right(input logic [63:0] value, input logic [5:0] amount);
    logic [63:0] result;
    result = value;
    for (int level = 0; level < 6; level++) begin
      if (amount[level]) begin
        result = (result >> (2 ** level)) | (result << (64 - 2 ** level));
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] rotate_left(input logic [63:0] value, input logic [5:0] amount);
    logic [63:0] result;
    result = value;
    for (int level = 0; level < 6; level++) begin
      if (amount[level]) begin
        result = (result << (2 ** level)) | (result >> (64 - 2 ** level));
      end
    end
    return result;
  endfunction

  // Copy the read rows for each band
  // Each band of 16 row bits takes its selects from a copy of its own, placed beside it, since a
  // single set of registers needed six buffer levels to reach the whole array. Synthesis keeps
  // the copies apart (flow/synth_muxes.tcl). The copies run on the array's gated clock, which
  // runs through every slot of a decode, so they match decode_control's read_row in every slot.
  always_ff @(posedge clk) begin
    for (int band = 0; band < BANDS; band++) begin
      band_row[band] <= lookup_row;
    end
  end

  // Select the block row in two four-way levels, then rotate
  for (genvar k = 0; k < 4; k++) begin : g_read_port
    logic [63:0] selected;
    logic [63:0] aligned;

    for (genvar band = 0; band < BANDS; band++) begin : g_band
      logic [3:0][BAND_WIDTH-1:0] group;

      for (genvar g = 0; g < 4; g++) begin : g_group
        assign group[g] = band_bits(syndrome[4*g + band_row[band][k][1:0]], band);
      end

      assign selected[BAND_WIDTH*band +: BAND_WIDTH] = group[band_row[band][k][3:2]];
    end

    assign aligned = rotate_right(selected, read_rotation[k]);

    always_ff @(posedge clk) begin
      unsatisfied[k] <= aligned[LANES-1:0];
    end
  end

  // Place the change vector in each of the four block rows
  for (genvar k = 0; k < 4; k++) begin : g_update_port
    assign placed[k] = rotate_left(64'(change), update_rotation[k]);
  end

  always_comb begin
    row_update = '0;
    for (int row = 0; row < 16; row++) begin
      for (int k = 0; k < 4; k++) begin
        if (update_valid && update_row[k] == 4'(row)) begin
          row_update[row] = row_update[row] | placed[k];
        end
      end
    end
  end

  // Load or update the array
  always_ff @(posedge clk) begin
    if (load) begin
      syndrome <= load_syndrome;
    end else begin
      syndrome <= syndrome ^ row_update;
    end
  end

  // Reduce each block row for zero detection
  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) begin
      row_nonzero[row] <= |syndrome[row];
    end
  end

endmodule
