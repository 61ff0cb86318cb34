// Input stream stage

module input_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,

  input  logic        slot_free,
  input  logic [1:0]  slot,
  input  logic        syndrome_busy,
  input  logic        syndrome_full,

  output logic        sector_begin,
  output logic        sector_drop,
  output logic        length_error,

  output logic        syndrome_clear,
  output logic        column_valid,
  output logic        column_last,
  output logic [7:0]  column_index,
  output logic [63:0] column_data,

  output logic        write_enable,
  output logic [8:0]  write_address
);

  localparam int SECTOR_BEATS = 288;

  logic        accept;
  logic        mid_sector;
  logic        mid_sector_next;
  logic        idle_ready;

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic [8:0]  beat_count;
  logic [8:0]  beat_number;
  logic        discard;
  logic [31:0] low_half;
  logic [8:0]  address;

  logic        first_beat;
  logic        closing_beat;
  logic        short_beat;

  // Accept beats and decide the next ready
  assign accept          = in_valid && in_ready;
  assign mid_sector_next = accept ? !in_last : mid_sector;
  assign idle_ready      = slot_free && !syndrome_full && !syndrome_busy && !beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      mid_sector <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      in_ready   <= mid_sector_next || (!accept && idle_ready);
      mid_sector <= mid_sector_next;
      beat_valid <= accept;
    end
  end

  // Register the accepted beat
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= in_data;
      beat_last <= in_last;
    end
  end

  // Classify the beat by its position in the sector
  assign beat_number  = beat_count + 9'd1;
  assign first_beat   = beat_valid && !discard && beat_count == 9'd0;
  assign closing_beat = beat_valid && !discard && beat_number == 9'(SECTOR_BEATS);
  assign short_beat   = beat_valid && !discard && beat_last && !closing_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count   <= '0;
      discard      <= 1'b0;
      length_error <= 1'b0;
    end else begin
      length_error <= short_beat || (closing_beat && !beat_last);
      if (beat_valid) begin
        if (discard) begin
          discard <= !beat_last;
        end else if (closing_beat) begin
          beat_count <= '0;
          discard    <= !beat_last;
        end else if (beat_last) begin
          beat_count <= '0;
        end else begin
          beat_count <= beat_number;
        end
      end
    end
  end

  // Pack two beats into a column
  always_ff @(posedge clk) begin
    if (beat_valid && !discard && !beat_count[0]) begin
      low_half <= beat_data;
    end
  end

  assign column_valid  = beat_valid && !discard && beat_count[0];
  assign column_last   = closing_beat;
  assign column_index  = beat_count[8:1];
  assign column_data   = {beat_data, low_half};

  // Step the slot address once per column
  always_ff @(posedge clk) begin
    if (first_beat) begin
      address <= 9'(slot * 144);
    end else if (column_valid) begin
      address <= address + 9'd1;
    end
  end

  assign write_enable  = column_valid;
  assign write_address = address;

  assign sector_begin   = first_beat;
  assign sector_drop    = short_beat;
  assign syndrome_clear = first_beat;

endmodule
