// State read and write-back pipeline

module state_pipeline #(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             decode_clk,
  input  logic             memory_clk,
  input  logic             read_clk,

  input  logic             prefetch_valid,
  input  logic [7:0]       prefetch_column,
  input  logic             prefetch_half,
  input  logic             read_half,
  output logic [LANES-1:0] stored_flipped,
  output logic [LANES-1:0] stored_last_flip,
  output logic [LANES-1:0] stored_frozen,

  input  logic             write_valid,
  input  logic [7:0]       write_column,
  input  logic             write_half,
  input  logic [LANES-1:0] new_flipped,
  input  logic [LANES-1:0] new_last_flip,
  input  logic [LANES-1:0] new_frozen,

  input  logic             drain_read,
  input  logic [7:0]       drain_column,
  output logic [63:0]      drain_flipped,

  output logic             writes_in_flight
);

  localparam int HALVES = 64 / LANES;

  logic [5:0][31:0]      read_word;
  logic [2:0][LANES-1:0] new_field;
  logic [2:0][LANES-1:0] read_field;
  logic [2:0][LANES-1:0] stored_field;
  logic                  write_pin;

  assign new_field[0] = new_flipped;
  assign new_field[1] = new_last_flip;
  assign new_field[2] = new_frozen;

  // Place flipped, last_flip and frozen of lanes 0 to 31 in S0 to S2, of lanes 32 to 63 in S3 to S5
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic prefetch_here;
    logic write_here;

    assign prefetch_here = prefetch_valid && (HALVES == 1 || prefetch_half == 1'(half));
    assign write_here    = write_valid && (HALVES == 1 || write_half == 1'(half));

    for (genvar field = 0; field < 3; field++) begin : g_field
      logic [31:0] write_word;

      if (HALVES == 1) begin : g_split
        assign write_word = new_field[field][32*half +: 32];
      end else begin : g_shared
        assign write_word = new_field[field][31:0];
      end

      // Share the flipped macros' read port with the drain
      if (field == 0) begin : g_flipped
        state_memory u_memory (
          .write_clk     (memory_clk),
          .read_clk      (read_clk),
          .rst_n         (rst_n),
          .write_enable  (write_here),
          .write_address (write_column),
          .write_data    (write_word),
          .read_enable   (prefetch_here || drain_read),
          .read_address  (prefetch_valid ? prefetch_column : drain_column),
          .read_data     (read_word[3*half + field])
        );
      end else begin : g_history
        state_memory u_memory (
          .write_clk     (memory_clk),
          .read_clk      (memory_clk),
          .rst_n         (rst_n),
          .write_enable  (write_here),
          .write_address (write_column),
          .write_data    (write_word),
          .read_enable   (prefetch_here),
          .read_address  (prefetch_column),
          .read_data     (read_word[3*half + field])
        );
      end
    end
  end

  // Bring the captured words to the flip units
  for (genvar field = 0; field < 3; field++) begin : g_stored
    if (HALVES == 1) begin : g_whole
      assign read_field[field] = {read_word[3 + field], read_word[field]};
    end else begin : g_by_half
      assign read_field[field] = read_half ? read_word[3 + field] : read_word[field];
    end
  end

  always_ff @(posedge decode_clk) begin
    stored_field <= read_field;
  end

  assign stored_flipped   = stored_field[0];
  assign stored_last_flip = stored_field[1];
  assign stored_frozen    = stored_field[2];

  // Return the drain's flipped bits
  always_ff @(posedge read_clk) begin
    drain_flipped <= {read_word[3], read_word[0]};
  end

  // Track writes until the macros have taken them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pin <= 1'b0;
    end else begin
      write_pin <= write_valid;
    end
  end

  assign writes_in_flight = write_valid || write_pin;

endmodule
