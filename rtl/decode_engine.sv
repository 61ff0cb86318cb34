// Decode engine

module decode_engine #(
  parameter int LANES = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          load,
  input  logic [1023:0] load_syndrome,
  input  logic [1:0]    load_threshold,
  input  logic [1:0]    load_floor,
  input  logic          load_revert,

  input  logic          start,
  output logic          busy,
  output logic          done,
  output logic [4:0]    result_iterations,
  output logic          result_fail,
  output logic          writes_pending,

  input  logic          drain_enable,
  input  logic          drain_read,
  input  logic [7:0]    drain_column,
  output logic [63:0]   drain_flipped
);

  logic                  decode_clk;
  logic                  memory_clk;
  logic                  read_clk;
  logic                  decode_enable;
  logic                  memory_enable;
  logic                  read_enable;
  logic                  writes_in_flight;

  logic                  prefetch_valid;
  logic [7:0]            prefetch_column;
  logic                  prefetch_half;
  logic [3:0][3:0]       lookup_row;
  logic [3:0][5:0]       read_rotation;
  logic                  read_half;
  logic [3:0][LANES-1:0] unsatisfied;

  logic                  decide_first;
  logic [1:0]            threshold;
  logic                  revert;
  logic [LANES-1:0]      stored_flipped;
  logic [LANES-1:0]      stored_last_flip;
  logic [LANES-1:0]      stored_frozen;

  logic [LANES-1:0]      new_flipped;
  logic [LANES-1:0]      new_last_flip;
  logic [LANES-1:0]      new_frozen;
  logic [LANES-1:0]      lane_change;
  logic [LANES-1:0]      lane_oscillation;
  logic                  update_valid;
  logic [3:0][3:0]       update_row;
  logic [3:0][5:0]       update_rotation;
  logic [7:0]            update_column;
  logic                  update_half;
  logic [15:0]           row_nonzero;

  // Gate the array and flip units outside loads and decoding. A slot still in flight after the
  // end changes no bit, so its array update may be dropped.
  assign decode_enable = load || busy;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  // Gate the state macros on their own branch along the state row
  assign memory_enable = busy || writes_in_flight;

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // Keep the flipped read path running for the drain after decoding ends
  assign read_enable = busy || drain_enable;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  decode_control #(
    .LANES (LANES)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (load),
    .load_threshold    (load_threshold),
    .load_floor        (load_floor),
    .load_revert       (load_revert),
    .start             (start),
    .prefetch_valid    (prefetch_valid),
    .prefetch_column   (prefetch_column),
    .prefetch_half     (prefetch_half),
    .lookup_row        (lookup_row),
    .read_rotation     (read_rotation),
    .read_half         (read_half),
    .decide_first      (decide_first),
    .threshold         (threshold),
    .revert            (revert),
    .lane_change       (lane_change),
    .lane_oscillation  (lane_oscillation),
    .update_valid      (update_valid),
    .update_row        (update_row),
    .update_rotation   (update_rotation),
    .update_column     (update_column),
    .update_half       (update_half),
    .row_nonzero       (row_nonzero),
    .busy              (busy),
    .done              (done),
    .result_iterations (result_iterations),
    .result_fail       (result_fail)
  );

  syndrome_array #(
    .LANES (LANES)
  ) u_array (
    .clk             (decode_clk),
    .load            (load),
    .load_syndrome   (load_syndrome),
    .lookup_row      (lookup_row),
    .read_rotation   (read_rotation),
    .unsatisfied     (unsatisfied),
    .update_valid    (update_valid),
    .update_row      (update_row),
    .update_rotation (update_rotation),
    .change          (lane_change),
    .row_nonzero     (row_nonzero)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    flip_unit u_flip (
      .clk              (decode_clk),
      .unsatisfied      ({unsatisfied[3][lane], unsatisfied[2][lane], unsatisfied[1][lane], unsatisfied[0][lane]}),
      .stored_flipped   (stored_flipped[lane]),
      .stored_last_flip (stored_last_flip[lane]),
      .stored_frozen    (stored_frozen[lane]),
      .first_iteration  (decide_first),
      .threshold        (threshold),
      .revert           (revert),
      .flipped          (new_flipped[lane]),
      .last_flip        (new_last_flip[lane]),
      .frozen           (new_frozen[lane]),
      .change           (lane_change[lane]),
      .oscillation      (lane_oscillation[lane])
    );
  end

  state_pipeline #(
    .LANES (LANES)
  ) u_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .decode_clk       (decode_clk),
    .memory_clk       (memory_clk),
    .read_clk         (read_clk),
    .prefetch_valid   (prefetch_valid),
    .prefetch_column  (prefetch_column),
    .prefetch_half    (prefetch_half),
    .read_half        (read_half),
    .stored_flipped   (stored_flipped),
    .stored_last_flip (stored_last_flip),
    .stored_frozen    (stored_frozen),
    .write_valid      (update_valid),
    .write_column     (update_column),
    .write_half       (update_half),
    .new_flipped      (new_flipped),
    .new_last_flip    (new_last_flip),
    .new_frozen       (new_frozen),
    .drain_read       (drain_read),
    .drain_column     (drain_column),
    .drain_flipped    (drain_flipped),
    .writes_in_flight (writes_in_flight)
  );

  assign writes_pending = writes_in_flight;

  // Check the handshake with the sector control
  always @(posedge clk) begin
    if (rst_n) begin
      start_written_check : assert (!(start && writes_pending));
      drain_idle_check    : assert (!(drain_read && (busy || writes_pending || !drain_enable)));
    end
  end

endmodule
