// Decode control

module decode_control
  import ldpc_code_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 load,
  input  logic [1:0]           load_threshold,
  input  logic [1:0]           load_floor,
  input  logic                 load_revert,
  input  logic                 start,

  output logic                 prefetch_valid,
  output logic [7:0]           prefetch_column,
  output logic                 prefetch_half,

  output logic [3:0][3:0]      lookup_row,
  output logic [3:0][5:0]      read_rotation,
  output logic                 read_half,

  output logic                 decide_first,
  output logic [1:0]           threshold,
  output logic                 revert,

  input  logic [LANES-1:0]     lane_change,
  input  logic [LANES-1:0]     lane_oscillation,
  output logic                 update_valid,
  output logic [3:0][3:0]      update_row,
  output logic [3:0][5:0]      update_rotation,
  output logic [7:0]           update_column,
  output logic                 update_half,

  input  logic [15:0]          row_nonzero,

  output logic                 busy,
  output logic                 done,
  output logic [4:0]           result_iterations,
  output logic                 result_fail
);

  localparam int HALVES = 64 / LANES;
  localparam logic LAST_HALF = 1'(HALVES - 1);
  localparam logic [7:0] LAST_COLUMN = 8'(COLUMNS - 1);
  localparam logic [7:0] LAST_SLOT = 8'(COLUMNS + 1);
  localparam logic [4:0] FINAL_ITERATION = 5'(MAX_ITERATIONS);

  logic       decoding;
  logic       decision;
  logic       success;
  logic       failure;

  logic       issue_active;
  logic [7:0] issue_column;
  logic       issue_half;
  logic [4:0] issue_iteration;
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;

  logic       align_valid;
  logic [7:0] align_column;
  logic       align_half;
  logic       align_first;
  logic       align_last;

  logic       lookup_valid;
  logic [7:0] lookup_column;
  logic       lookup_half;
  logic       lookup_first;
  logic       lookup_last;
  logic [39:0] lookup_entry;

  logic       read_valid;
  logic [3:0][3:0] read_row;
  logic [7:0] read_column;
  logic       read_first;
  logic       read_last;

  logic       decide_valid;
  logic [7:0] decide_column;
  logic       decide_half;
  logic       decide_last;
  logic [3:0][3:0] decide_row;
  logic [3:0][5:0] decide_rotation;

  logic       update_last;

  logic       sample_valid;
  logic       sample_last;
  logic       reduce_valid;
  logic       reduce_last;
  logic       check_valid;
  logic       check_last;
  logic       syndrome_nonzero;
  logic [4:0] completed;

  logic [1:0] initial_threshold;
  logic [1:0] threshold_floor;
  logic       change_seen;
  logic       oscillation_seen;
  logic       column_change;
  logic       column_oscillation;

  // Save the working configuration at load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_threshold <= '0;
      threshold_floor   <= '0;
      revert            <= 1'b0;
    end else if (load) begin
      initial_threshold <= load_threshold;
      threshold_floor   <= load_floor;
      revert            <= load_revert;
    end
  end

  // Run from start to the end of decoding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding <= 1'b0;
    end else if (start) begin
      decoding <= 1'b1;
    end else if (decision) begin
      decoding <= 1'b0;
    end
  end

  assign busy = decoding;

  // Issue the 144 columns, by halves at 32 lanes, then two idle slots. The idle slots let a new
  // threshold reach the decision stage before the first column of the next iteration.
  assign issue_valid = issue_active && issue_column < 8'(COLUMNS);
  assign issue_first = issue_iteration == 5'd1;
  assign issue_last  = issue_column == LAST_COLUMN && issue_half == LAST_HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active    <= 1'b0;
      issue_column    <= '0;
      issue_half      <= 1'b0;
      issue_iteration <= '0;
    end else if (start) begin
      issue_active    <= 1'b1;
      issue_column    <= '0;
      issue_half      <= 1'b0;
      issue_iteration <= 5'd1;
    end else if (issue_active) begin
      if (decision || (issue_last && issue_iteration == FINAL_ITERATION)) begin
        issue_active <= 1'b0;
      end
      if (issue_valid && issue_half != LAST_HALF) begin
        issue_half <= 1'b1;
      end else begin
        issue_half <= 1'b0;
        if (issue_column == LAST_SLOT) begin
          issue_column    <= '0;
          issue_iteration <= issue_iteration + 5'd1;
        end else begin
          issue_column <= issue_column + 8'd1;
        end
      end
    end
  end

  // Prefetch the stored state from the second iteration on
  assign prefetch_valid  = issue_valid && !issue_first;
  assign prefetch_column = issue_column;
  assign prefetch_half   = issue_half;

  // Drop every slot that has not been decided when decoding ends, because the next syndrome
  // may be loaded in the done cycle and those slots would read it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid  <= 1'b0;
      lookup_valid <= 1'b0;
      read_valid   <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      align_valid  <= issue_valid && !decision;
      lookup_valid <= align_valid && !decision;
      read_valid   <= lookup_valid && !decision;
      decide_valid <= read_valid && !decision;
    end
  end

  // Align the slot with the state read latency
  always_ff @(posedge clk) begin
    align_column  <= issue_column;
    align_half    <= issue_half;
    align_first   <= issue_first;
    align_last    <= issue_last;
    lookup_column <= align_column;
    lookup_half   <= align_half;
    lookup_first  <= align_first;
    lookup_last   <= align_last;
  end

  // Look up the code table and set the read ports
  assign lookup_entry = code_entry(lookup_column);

  for (genvar k = 0; k < 4; k++) begin : g_lookup_row
    assign lookup_row[k] = lookup_entry[10*k+6 +: 4];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_row[k]      <= lookup_row[k];
      read_rotation[k] <= lookup_entry[10*k +: 6] + (lookup_half ? 6'(LANES) : 6'd0);
    end
    read_column <= lookup_column;
    read_half   <= lookup_half;
    read_first  <= lookup_first;
    read_last   <= lookup_last;
  end

  // Carry the slot through the decision to the update
  always_ff @(posedge clk) begin
    decide_row      <= read_row;
    decide_rotation <= read_rotation;
    decide_column   <= read_column;
    decide_half     <= read_half;
    decide_first    <= read_first;
    decide_last     <= read_last;
    update_row      <= decide_row;
    update_rotation <= decide_rotation;
    update_column   <= decide_column;
    update_half     <= decide_half;
    update_last     <= decide_last;
  end

  // Tag the zero detection with the slot that last updated the array
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      sample_valid <= 1'b0;
      reduce_valid <= 1'b0;
      check_valid  <= 1'b0;
    end else begin
      update_valid <= decide_valid;
      sample_valid <= update_valid;
      reduce_valid <= sample_valid;
      check_valid  <= reduce_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_last      <= update_last;
    reduce_last      <= sample_last;
    check_last       <= reduce_last;
    syndrome_nonzero <= |row_nonzero;
  end

  // Collect changes and oscillations of the iteration
  assign column_change      = update_valid && |lane_change;
  assign column_oscillation = update_valid && |lane_oscillation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_seen      <= 1'b0;
      oscillation_seen <= 1'b0;
    end else if (start || (sample_valid && sample_last)) begin
      change_seen      <= column_change;
      oscillation_seen <= column_oscillation;
    end else begin
      change_seen      <= change_seen || column_change;
      oscillation_seen <= oscillation_seen || column_oscillation;
    end
  end

  // Adjust the threshold after the last column of each iteration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else if (start) begin
      threshold <= initial_threshold;
    end else if (sample_valid && sample_last) begin
      if (oscillation_seen) begin
        if (threshold != 2'd3) begin
          threshold <= threshold + 2'd1;
        end
      end else if (!change_seen && threshold > threshold_floor) begin
        threshold <= threshold - 2'd1;
      end
    end
  end

  // Count iterations whose last column has reached the check stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed <= '0;
    end else if (start) begin
      completed <= '0;
    end else if (check_valid && check_last) begin
      completed <= completed + 5'd1;
    end
  end

  // End on a zero syndrome, from the last column of iteration 1 on, or after the final iteration
  assign success  = decoding && check_valid && !syndrome_nonzero && (completed != 5'd0 || check_last);
  assign failure  = decoding && check_valid && syndrome_nonzero && check_last
                    && completed == FINAL_ITERATION - 5'd1;
  assign decision = success || failure;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done              <= 1'b0;
      result_iterations <= '0;
      result_fail       <= 1'b0;
    end else begin
      done <= decision;
      if (decision) begin
        result_iterations <= completed + 5'd1;
        result_fail       <= failure;
      end
    end
  end

  // Check the handshake with the sector control
  always @(posedge clk) begin
    if (rst_n) begin
      load_idle_check  : assert (!(load && decoding));
      start_idle_check : assert (!(start && decoding));
    end
  end

endmodule
