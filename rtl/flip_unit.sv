// Bit-flip unit

module flip_unit (
  input  logic       clk,

  input  logic [3:0] unsatisfied,
  input  logic       stored_flipped,
  input  logic       stored_last_flip,
  input  logic       stored_frozen,
  input  logic       first_iteration,
  input  logic [1:0] threshold,
  input  logic       revert,

  output logic       flipped,
  output logic       last_flip,
  output logic       frozen,
  output logic       change,
  output logic       oscillation
);

  logic       old_flipped;
  logic       old_last_flip;
  logic       old_frozen;
  logic [2:0] count;
  logic       above;
  logic       new_flipped;
  logic       new_last_flip;
  logic       new_frozen;
  logic       new_oscillation;

  // Start the sector from a clear state
  assign old_flipped   = stored_flipped && !first_iteration;
  assign old_last_flip = stored_last_flip && !first_iteration;
  assign old_frozen    = stored_frozen && !first_iteration;

  // Compare the unsatisfied count with the threshold, held as T - 1
  assign count = 3'(unsatisfied[0]) + 3'(unsatisfied[1]) + 3'(unsatisfied[2]) + 3'(unsatisfied[3]);
  assign above = count > {1'b0, threshold};

  // Toggle, freeze or keep
  always_comb begin
    new_flipped     = old_flipped;
    new_last_flip   = 1'b0;
    new_frozen      = old_frozen;
    new_oscillation = 1'b0;
    if (above && !old_frozen) begin
      if (!old_last_flip) begin
        new_flipped   = !old_flipped;
        new_last_flip = 1'b1;
      end else begin
        new_frozen      = 1'b1;
        new_oscillation = 1'b1;
        if (revert) begin
          new_flipped = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    flipped     <= new_flipped;
    last_flip   <= new_last_flip;
    frozen      <= new_frozen;
    change      <= new_flipped ^ old_flipped;
    oscillation <= new_oscillation;
  end

endmodule
