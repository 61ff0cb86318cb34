// Output stream sink and checker

`timescale 1ns/1ps

module stream_sink (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] out_data,
  input  logic        out_valid,
  input  logic        out_last,
  input  logic        out_fail,
  input  logic [4:0]  out_iterations,
  input  logic [13:0] out_corrected,
  output logic        out_ready
);

  import ldpc_tb_pkg::*;

  typedef struct packed {
    logic [63:0] data;
    logic        valid;
    logic        last;
    logic        fail;
    logic [4:0]  iterations;
    logic [13:0] corrected;
  } beat_t;

  int    reset_count;
  beat_t sample;
  beat_t previous;
  bit    previous_valid;
  int    sample_resets;
  bit    sampled_reset;
  bit    transfer;
  int    edges_since_release;
  int    column;
  int    candidates;
  int    running[2];
  int    stall_cycles;
  int    stall_index;
  int    mismatch_reports;

  // Handle a core reset: every sector in flight is dropped
  initial reset_count = 0;
  always @(negedge core_rst_n) begin
    reset_count++;
    core_in_reset = 1;
    foreach (expect_queue[i])
      tag_dropped[expect_queue[i]] = 1;
    expect_queue.delete();
    column = 0;
    counter_clear($realtime);
    shadow_set($realtime, (32'd1 << config_code(CONFIG_RESET)) | (32'd1 << config_code(config_model)));
  end

  always @(posedge core_rst_n) begin
    core_in_reset = 0;
    core_release_time = $realtime;
  end

  // Compare one beat with every result still possible for its sector
  task automatic check_beat(beat_t b);
    int tag;
    int set;
    int sector;
    int still;
    string detail;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected output beat: out_last=%0b out_data=%016h", b.last, b.data));
      return;
    end
    tag = expect_queue[0];
    set = tag_set[tag];
    sector = tag_sector[tag];
    if (column == 0) begin
      tag_first_out[tag] = $realtime;
      candidates = allowed_results(tag, tag_last_in[tag], $realtime);
      tag_mask[tag] = candidates;
      running[0] = 0;
      running[1] = 0;
      if (candidates == 0)
        fail($sformatf("bench: no expected result for sector %0d (%s %0d)", tag, set_name[set], sector));
    end
    still = 0;
    detail = "";
    for (int which = 0; which < 2; which++) begin
      logic [63:0] expected;
      logic [31:0] status;
      bit ok;
      if (!candidates[which])
        continue;
      expected = out_word(set, which, sector, column);
      status = status_word(set, which, sector);
      running[which] += popcount64(expected ^ channel_word(set, sector, column));
      ok = 1;
      if (b.data !== expected) begin
        ok = 0;
        detail = {detail, $sformatf(" [%s: out_data %016h expected %016h]", which ? "alt" : "main", b.data, expected)};
      end
      if (b.last !== (column == SECTOR_WORDS - 1)) begin
        ok = 0;
        detail = {detail, $sformatf(" [out_last %0b]", b.last)};
      end
      if (b.fail !== status_fail(status) || int'(b.iterations) != status_iterations(status)) begin
        ok = 0;
        detail = {detail, $sformatf(" [%s: out_fail %0b out_iterations %0d expected %0b %0d]", which ? "alt" : "main",
                                    b.fail, b.iterations, status_fail(status), status_iterations(status))};
      end
      if (int'(b.corrected) != running[which] ||
          (column == SECTOR_WORDS - 1 && int'(b.corrected) != status_corrected(status))) begin
        ok = 0;
        detail = {detail, $sformatf(" [%s: out_corrected %0d expected %0d, sector total %0d]", which ? "alt" : "main",
                                    b.corrected, running[which], status_corrected(status))};
      end
      if (ok)
        still |= 1 << which;
    end
    if (still == 0 && candidates != 0) begin
      mismatch_reports++;
      if (mismatch_reports <= 6)
        fail($sformatf("sector %0d (%s sector %0d) beat %0d differs from every allowed result:%s",
                       tag, set_name[set], sector, column, detail));
      else
        fail($sformatf("sector %0d (%s sector %0d) beat %0d differs", tag, set_name[set], sector, column));
    end
    candidates = still;
    column++;
    if (column == SECTOR_WORDS || b.last) begin
      void'(expect_queue.pop_front());
      tag_delivered[tag] = 1;
      tag_last_out[tag] = $realtime;
      tag_iterations[tag] = int'(b.iterations);
      tag_fail[tag] = b.fail;
      tag_corrected[tag] = int'(b.corrected);
      if (still != 0)
        tag_mask[tag] = still;
      delivered_tags.push_back(tag);
      counter_add($realtime, COUNT_SECTORS, 1, 1);
      counter_add($realtime, COUNT_FAILED, int'(b.fail), int'(b.fail));
      counter_add($realtime, COUNT_CLEAN, int'(b.iterations == 0), int'(b.iterations == 0));
      counter_add($realtime, COUNT_CORRECTED, int'(b.corrected), int'(b.corrected));
      counter_add($realtime, COUNT_ITERATIONS, int'(b.iterations), int'(b.iterations));
      column = 0;
    end
  endtask

  // Choose out_ready for the next edge
  function automatic bit next_ready();
    int length;
    if (sink_hold)
      return 0;
    case (sink_mode)
      SINK_RANDOM:
        return $urandom_range(99) < sink_ready_percent;
      SINK_STALL: begin
        length = 1 + (stall_index % 5);
        if (stall_index % 23 == 22)
          length = 14;
        return stall_cycles >= length;
      end
      SINK_TOGGLE:
        return !out_ready;
      SINK_HOLDS: begin
        foreach (hold_columns[i])
          if (hold_columns[i] == column && stall_cycles < hold_length)
            return 0;
        return 1;
      end
      default:
        return 1;
    endcase
  endfunction

  initial begin
    out_ready = 1'b0;
    previous_valid = 0;
    column = 0;
    candidates = 0;
    running[0] = 0;
    running[1] = 0;
    stall_cycles = 0;
    stall_index = 0;
    mismatch_reports = 0;
    edges_since_release = 0;
    forever begin
      // Sample the outputs half a cycle before the edge
      @(negedge core_clk);
      sample.data = out_data;
      sample.valid = out_valid;
      sample.last = out_last;
      sample.fail = out_fail;
      sample.iterations = out_iterations;
      sample.corrected = out_corrected;
      sampled_reset = !core_rst_n;
      sample_resets = reset_count;
      if ($realtime > 0.5) begin
        if (sampled_reset && sample.valid)
          fail("out_valid high while core_rst_n is asserted");
        else if (!sampled_reset && edges_since_release < 2 && sample.valid)
          fail("out_valid high before the core left reset");
        else if (previous_valid && !sampled_reset) begin
          if (!sample.valid)
            fail("out_valid fell without a transfer");
          else if (sample != previous)
            fail($sformatf("output beat changed while stalled: out_data %016h -> %016h, last %0b -> %0b, fail %0b -> %0b, iterations %0d -> %0d, corrected %0d -> %0d",
                           previous.data, sample.data, previous.last, sample.last, previous.fail, sample.fail,
                           previous.iterations, sample.iterations, previous.corrected, sample.corrected));
        end
      end

      @(posedge core_clk);
      if (!core_rst_n || reset_count != sample_resets) begin
        edges_since_release = 0;
        previous_valid = 0;
        transfer = 0;
        column = 0;
      end else begin
        if (edges_since_release < 1000)
          edges_since_release++;
        transfer = sample.valid && out_ready;
        if (transfer)
          check_beat(sample);
        previous = sample;
        previous_valid = sample.valid && !transfer;
      end

      // Count stall cycles of the beat on offer
      if (transfer) begin
        stall_cycles = 0;
        stall_index++;
      end else if (sample.valid) begin
        stall_cycles++;
      end

      #(drive_delay);
      out_ready = next_ready();
    end
  end

endmodule
