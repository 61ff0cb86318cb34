// Output drain and stream stage

module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        gated_clk,

  input  logic        drain_start,
  input  logic [1:0]  drain_slot,
  input  logic        drain_clean,
  input  logic [4:0]  drain_iterations,
  input  logic        drain_fail,
  output logic        drain_ready,
  output logic        drain_last_read,

  output logic        drain_enable,
  output logic        drain_read,
  output logic [7:0]  drain_column,
  input  logic [63:0] drain_flipped,

  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_fail,
  output logic [4:0]  out_iterations,
  output logic [13:0] out_corrected,
  input  logic        out_ready,

  input  logic        length_error,
  output logic [31:0] sectors,
  output logic [31:0] failed,
  output logic [31:0] clean_sectors,
  output logic [31:0] corrected,
  output logic [31:0] iterations,
  output logic [31:0] length_errors
);

  // Issue to FIFO write is six cycles (address register, macro, capture,
  // return, XOR and count, FIFO write), so eight entries keep full rate.
  localparam int FIFO_DEPTH = 8;

  logic        gate_enable;

  logic        drain_active;
  logic        drain_prepare;
  logic        drain_noisy;
  logic [6:0]  column;
  logic [8:0]  address;
  logic [3:0]  credits;
  logic        issue;
  logic [4:0]  issue_iterations;
  logic        issue_fail;

  logic [4:1]  tag_valid;
  logic [4:1]  tag_clean;
  logic [4:1]  tag_first;
  logic [4:1]  tag_last;

  logic [63:0] flipped;
  logic [6:0]  flipped_count;
  logic        combine_valid;
  logic        combine_first;
  logic        combine_last;
  logic [63:0] combine_data;
  logic [6:0]  combine_count;

  logic [13:0] running_count;
  logic [13:0] entry_count;
  logic [4:0]  write_iterations;
  logic        write_fail;
  logic [4:0]  entry_iterations;
  logic        entry_fail;

  logic [63:0] fifo_data       [FIFO_DEPTH];
  logic        fifo_last       [FIFO_DEPTH];
  logic [13:0] fifo_corrected  [FIFO_DEPTH];
  logic [4:0]  fifo_iterations [FIFO_DEPTH];
  logic        fifo_fail       [FIFO_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        pop;

  logic        event_valid;
  logic        event_fail;
  logic [4:0]  event_iterations;
  logic [13:0] event_corrected;

  // Gate the stage while no sector drains or leaves. The clock also runs in reset,
  // so that the gated counters are cleared even when the reset never toggles.
  assign gate_enable = !rst_n || drain_start || drain_active || |tag_valid || combine_valid
                    || fifo_count != 4'd0 || out_valid || event_valid || length_error;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Issue one read per credit
  assign issue           = drain_active && !drain_prepare && credits != 4'd0;
  assign drain_ready     = !drain_active;
  assign drain_last_read = issue && column == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active  <= 1'b0;
      drain_prepare <= 1'b0;
      drain_noisy   <= 1'b0;
      column        <= '0;
      address       <= '0;
    end else begin
      drain_prepare <= drain_start;
      if (drain_start) begin
        drain_active <= 1'b1;
        drain_noisy  <= !drain_clean;
        column       <= '0;
        address      <= 9'(drain_slot * 144);
      end else if (issue) begin
        drain_active <= column != 7'd127;
        column       <= column + 7'd1;
        address      <= address + 9'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (drain_start) begin
      issue_iterations <= drain_iterations;
      issue_fail       <= drain_fail;
    end
  end

  // Keep the state read path clocked until the last flipped word returns
  assign drain_enable = (drain_active && drain_noisy) || |(tag_valid[3:1] & ~tag_clean[3:1]);
  assign drain_read   = issue && drain_noisy;
  assign drain_column = {1'b0, column};
  assign read_enable  = issue;
  assign read_address = address;

  // Follow each read through the memory latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_clean <= {tag_clean[3:1], !drain_noisy};
    tag_first <= {tag_first[3:1], column == 7'd0};
    tag_last  <= {tag_last[3:1], column == 7'd127};
  end

  // Force the flipped word to zero for a clean sector
  assign flipped = tag_clean[4] ? '0 : drain_flipped;

  // Count the flipped bits with an adder tree
  always_comb begin
    logic [1:0] sum1 [32];
    logic [2:0] sum2 [16];
    logic [3:0] sum3 [8];
    logic [4:0] sum4 [4];
    logic [5:0] sum5 [2];
    for (int i = 0; i < 32; i++) sum1[i] = {1'b0, flipped[2*i]} + {1'b0, flipped[2*i+1]};
    for (int i = 0; i < 16; i++) sum2[i] = {1'b0, sum1[2*i]} + {1'b0, sum1[2*i+1]};
    for (int i = 0; i < 8; i++)  sum3[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    for (int i = 0; i < 4; i++)  sum4[i] = {1'b0, sum3[2*i]} + {1'b0, sum3[2*i+1]};
    for (int i = 0; i < 2; i++)  sum5[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    flipped_count = {1'b0, sum5[0]} + {1'b0, sum5[1]};
  end

  // Combine channel and flipped words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
    end else begin
      combine_valid <= tag_valid[4];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tag_valid[4]) begin
      combine_data  <= read_data ^ flipped;
      combine_count <= flipped_count;
      combine_first <= tag_first[4];
      combine_last  <= tag_last[4];
    end
  end

  // Add up the sector's count and attach its status
  assign entry_count      = (combine_first ? 14'd0 : running_count) + 14'(combine_count);
  assign entry_iterations = combine_first ? issue_iterations : write_iterations;
  assign entry_fail       = combine_first ? issue_fail : write_fail;

  always_ff @(posedge gated_clk) begin
    if (combine_valid) begin
      running_count                  <= entry_count;
      write_iterations               <= entry_iterations;
      write_fail                     <= entry_fail;
      fifo_data[write_pointer]       <= combine_data;
      fifo_last[write_pointer]       <= combine_last;
      fifo_corrected[write_pointer]  <= entry_count;
      fifo_iterations[write_pointer] <= entry_iterations;
      fifo_fail[write_pointer]       <= entry_fail;
    end
  end

  // Move the FIFO head into the output register
  assign pop = fifo_count != 4'd0 && (!out_valid || out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      credits       <= 4'(FIFO_DEPTH);
      out_valid     <= 1'b0;
    end else begin
      if (combine_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(combine_valid) - 4'(pop);
      credits    <= credits + 4'(pop) - 4'(issue);
      out_valid  <= pop || (out_valid && !out_ready);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      out_data      <= fifo_data[read_pointer];
      out_corrected <= fifo_corrected[read_pointer];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last       <= 1'b0;
      out_iterations <= '0;
      out_fail       <= 1'b0;
    end else if (pop) begin
      out_last       <= fifo_last[read_pointer];
      out_iterations <= fifo_iterations[read_pointer];
      out_fail       <= fifo_fail[read_pointer];
    end
  end

  // Record each delivered sector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= out_valid && out_ready && out_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_valid && out_ready && out_last) begin
      event_fail       <= out_fail;
      event_iterations <= out_iterations;
      event_corrected  <= out_corrected;
    end
  end

  // Count sectors, corrections and length errors
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sectors       <= '0;
      failed        <= '0;
      clean_sectors <= '0;
      corrected     <= '0;
      iterations    <= '0;
      length_errors <= '0;
    end else begin
      if (event_valid) begin
        sectors       <= sectors + 32'd1;
        failed        <= failed + 32'(event_fail);
        clean_sectors <= clean_sectors + 32'(event_iterations == 5'd0);
        corrected     <= corrected + 32'(event_corrected);
        iterations    <= iterations + 32'(event_iterations);
      end
      if (length_error) begin
        length_errors <= length_errors + 32'd1;
      end
    end
  end

  // Check the credit scheme
  always @(posedge clk) begin
    if (rst_n) begin
      overflow_check : assert (!(combine_valid && fifo_count == 4'(FIFO_DEPTH) && !pop));
    end
  end

endmodule
