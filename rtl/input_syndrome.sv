// Input syndrome accumulator

module input_syndrome
  import ldpc_code_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           clear,
  input  logic           column_valid,
  input  logic           column_last,
  input  logic [7:0]     column_index,
  input  logic [63:0]    column_data,

  input  logic           taken,

  output logic [1023:0]  syndrome,
  output logic           busy,
  output logic           full,
  output logic           test_done,
  output logic           test_zero
);

  logic          gated_clk;
  logic          gate_enable;

  logic          entry_valid;
  logic          entry_last;
  logic [63:0]   entry_column;
  logic [39:0]   entry_code;

  logic          rotate_valid;
  logic          rotate_last;
  logic [63:0]   rotate_word [4];
  logic [15:0]   row_hit;
  logic [1:0]    row_entry [16];

  logic          test_pending;

  // Gate the accumulator between sectors
  assign gate_enable = clear || column_valid || entry_valid || rotate_valid || test_pending;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Track the column pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= 1'b0;
      entry_last   <= 1'b0;
      rotate_valid <= 1'b0;
      rotate_last  <= 1'b0;
      test_pending <= 1'b0;
    end else begin
      entry_valid  <= column_valid;
      entry_last   <= column_valid && column_last;
      rotate_valid <= entry_valid;
      rotate_last  <= entry_valid && entry_last;
      test_pending <= rotate_valid && rotate_last;
    end
  end

  // Look up the column's circulants
  always_ff @(posedge gated_clk) begin
    if (column_valid) begin
      entry_column <= column_data;
      entry_code   <= code_entry(column_index);
    end
  end

  // Rotate the column and note which entry feeds each block row
  always_ff @(posedge gated_clk) begin
    if (entry_valid) begin
      for (int k = 0; k < 4; k++) begin
        rotate_word[k] <= 64'(({entry_column, entry_column} << entry_code[10*k +: 6]) >> 64);
      end
      for (int r = 0; r < 16; r++) begin
        row_hit[r]   <= 1'b0;
        row_entry[r] <= 2'd0;
        for (int k = 0; k < 4; k++) begin
          if (entry_code[10*k+6 +: 4] == 4'(r)) begin
            row_hit[r]   <= 1'b1;
            row_entry[r] <= 2'(k);
          end
        end
      end
    end
  end

  // Accumulate, clearing at the first beat of a sector
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 16; r++) begin
      if (clear) begin
        syndrome[64*r +: 64] <= '0;
      end else if (rotate_valid && row_hit[r]) begin
        syndrome[64*r +: 64] <= syndrome[64*r +: 64] ^ rotate_word[row_entry[r]];
      end
    end
  end

  // Test the finished syndrome for zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_done <= 1'b0;
      test_zero <= 1'b0;
      full      <= 1'b0;
    end else begin
      test_done <= test_pending;
      if (test_pending) begin
        test_zero <= ~|syndrome;
      end
      if (test_pending && |syndrome) begin
        full <= 1'b1;
      end else if (taken) begin
        full <= 1'b0;
      end
    end
  end

  assign busy = entry_valid || rotate_valid || test_pending || test_done;

endmodule
