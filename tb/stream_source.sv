// Input stream source

`timescale 1ns/1ps

module stream_source (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] in_data,
  output logic        in_valid,
  output logic        in_last,
  input  logic        in_ready
);

  import ldpc_tb_pkg::*;

  int                       reset_count;
  ldpc_tb_pkg::source_job_t job;
  bit                       active;
  int                       beat;
  bit                       in_sector;
  bit                       sampled_ready;
  bit                       sampled_reset;
  int                       sample_resets;
  int                       edges_since_release;
  bit                       accepted;
  int                       previous_tags[$];
  int                       in_flight[$];
  int                       last_end_tag;
  realtime                  last_delivery;
  int                       offer_samples;

  // Count reset assertions
  initial reset_count = 0;
  always @(negedge core_rst_n)
    reset_count++;

  // Offer a beat of the current job, or an idle cycle with random contents
  task automatic drive_cycle();
    bit offer;
    offer = 0;
    if (!active && source_jobs.size() != 0 && $realtime >= source_jobs[0].not_before) begin
      job = source_jobs.pop_front();
      active = 1;
      beat = 0;
      source_busy = 1;
    end
    if (active) begin
      if (in_valid && !accepted)
        offer = 1;
      else if (job.gap_percent == 0 || $urandom_range(99) >= job.gap_percent)
        offer = 1;
    end
    if (offer) begin
      in_valid = 1'b1;
      if (beat < SECTOR_BEATS)
        in_data = in_beat(job.set, job.sector, beat);
      else
        in_data = $urandom;
      in_last = (beat == job.beats - 1);
    end else begin
      in_valid = 1'b0;
      in_data = $urandom;
      in_last = $urandom_range(1);
    end
  endtask

  // Check the rule that blocks a third arrival while a syndrome waits
  task automatic check_waiting_syndrome(int tag);
    int a;
    int b;
    logic [31:0] possible;
    bit a_fails;
    bit b_noisy;
    realtime earliest;
    if (previous_tags.size() < 2)
      return;
    a = previous_tags[previous_tags.size()-2];
    b = previous_tags[previous_tags.size()-1];
    if (tag_dropped[a] || tag_dropped[b] || !tag_complete[a] || !tag_complete[b])
      return;
    possible = shadow_between(tag_last_in[a], $realtime);
    a_fails = 1;
    b_noisy = 1;
    for (int which = 0; which < 2; which++) begin
      int code;
      if (which == 1 && !set_has_alt[tag_set[a]])
        break;
      code = config_code(set_config[tag_set[a]][which]);
      if (possible[code] && status_iterations(status_word(tag_set[a], which, tag_sector[a])) != MAX_ITERATIONS)
        a_fails = 0;
    end
    for (int which = 0; which < 2; which++) begin
      if (which == 1 && !set_has_alt[tag_set[b]])
        break;
      if (status_iterations(status_word(tag_set[b], which, tag_sector[b])) == 0)
        b_noisy = 0;
    end
    earliest = tag_last_in[a] + (real'(MAX_ITERATIONS * COLUMNS * 64 / lanes) - 8.0) * core_period;
    if (!a_fails || !b_noisy || tag_last_in[b] >= earliest)
      return;
    if ($realtime < earliest)
      fail($sformatf("in_ready: first beat of sector %0d accepted %0.1f cycles after a 24-iteration sector ended arriving, while the next sector's syndrome must still wait",
                     tag, ($realtime - tag_last_in[a]) / core_period));
    else
      note($sformatf("sector %0d was held until the waiting syndrome was taken (%0.0f cycles after the 24-iteration sector)",
                     tag, ($realtime - tag_last_in[a]) / core_period));
  endtask

  // Time after which in_ready must be high for a first beat, or zero when a
  // slot or the accumulator may still be taken
  function automatic realtime ready_due();
    realtime due;
    int noisy_last;
    due = core_release_time + 16.0 * core_period;
    while (in_flight.size() != 0 && (tag_delivered[in_flight[0]] || tag_dropped[in_flight[0]])) begin
      if (tag_delivered[in_flight[0]] && tag_last_out[in_flight[0]] > last_delivery)
        last_delivery = tag_last_out[in_flight[0]];
      void'(in_flight.pop_front());
    end
    foreach (in_flight[i])
      if (tag_delivered[in_flight[i]] && tag_last_out[in_flight[i]] > last_delivery)
        last_delivery = tag_last_out[in_flight[i]];
    if (in_flight.size() - count_delivered() > 2)
      return 0.0;
    if (last_delivery + 6.0 * core_period > due)
      due = last_delivery + 6.0 * core_period;
    if (last_end_tag >= 0) begin
      if (tag_end_in[last_end_tag] + 12.0 * core_period > due)
        due = tag_end_in[last_end_tag] + 12.0 * core_period;
      noisy_last = tag_beats[last_end_tag] >= SECTOR_BEATS &&
                   status_iterations(status_word(tag_set[last_end_tag], 0, tag_sector[last_end_tag])) != 0;
      if (noisy_last)
        foreach (in_flight[i]) begin
          int m;
          m = in_flight[i];
          if (m == last_end_tag || tag_delivered[m] || tag_dropped[m])
            continue;
          if (status_iterations(status_word(tag_set[m], 0, tag_sector[m])) == 0)
            continue;
          if (tag_first_out[m] == 0.0)
            return 0.0;
          if (tag_first_out[m] + 6.0 * core_period > due)
            due = tag_first_out[m] + 6.0 * core_period;
        end
    end
    return due;
  endfunction

  // Fewest iterations a sector can report under any configuration it may use
  function automatic int fewest_iterations(int tag);
    int n;
    n = status_iterations(status_word(tag_set[tag], 0, tag_sector[tag]));
    if (set_has_alt[tag_set[tag]] && status_iterations(status_word(tag_set[tag], 1, tag_sector[tag])) < n)
      n = status_iterations(status_word(tag_set[tag], 1, tag_sector[tag]));
    return n;
  endfunction

  // Reason why no first beat may be accepted now, or an empty string
  function automatic string must_block();
    int waiting;
    int last;
    last = -1;
    waiting = 0;
    foreach (in_flight[i]) begin
      int m;
      m = in_flight[i];
      if (!tag_delivered[m] && !tag_dropped[m] && tag_first_out[m] == 0.0)
        waiting++;
    end
    if (last_end_tag < 0 || $realtime < tag_end_in[last_end_tag] + 2.5 * core_period)
      return "";
    if (waiting >= 3)
      return "three channel slots hold sectors that have not started to drain";
    if (tag_beats[last_end_tag] < SECTOR_BEATS || tag_dropped[last_end_tag] ||
        status_iterations(status_word(tag_set[last_end_tag], 0, tag_sector[last_end_tag])) == 0)
      return "";
    foreach (in_flight[i]) begin
      int m;
      m = in_flight[i];
      if (m == last_end_tag || tag_delivered[m] || tag_dropped[m] || tag_first_out[m] != 0.0 || fewest_iterations(m) == 0)
        continue;
      if ($realtime < tag_last_in[m] + (real'((fewest_iterations(m) - 1) * COLUMNS * 64 / lanes) - 4.0) * core_period)
        return $sformatf("the syndrome of sector %0d waits while sector %0d cannot have finished decoding", last_end_tag, m);
    end
    return "";
  endfunction

  function automatic int count_delivered();
    int n;
    n = 0;
    foreach (in_flight[i])
      n += int'(tag_delivered[in_flight[i]] || tag_dropped[in_flight[i]]);
    return n;
  endfunction

  // Book an accepted beat
  task automatic accept_beat();
    int tag;
    tag = job.tag;
    beat++;
    if (beat == 1) begin
      tag_first_in[tag] = $realtime;
      tag_started[tag] = 1;
      check_waiting_syndrome(tag);
    end
    in_sector = 1;
    if (job.beats < SECTOR_BEATS && beat == job.beats) begin
      tag_complete[tag] = 1;
      tag_end_in[tag] = $realtime;
      counter_add($realtime, COUNT_LENGTH_ERRORS, 1, 1);
    end else if (beat == SECTOR_BEATS) begin
      tag_complete[tag] = 1;
      tag_last_in[tag] = $realtime;
      expect_queue.push_back(tag);
      previous_tags.push_back(tag);
      in_flight.push_back(tag);
      if (job.beats > SECTOR_BEATS)
        counter_add($realtime, COUNT_LENGTH_ERRORS, 0, 1);
      else
        tag_end_in[tag] = $realtime;
    end else if (job.beats > SECTOR_BEATS && beat == job.beats) begin
      tag_end_in[tag] = $realtime;
      counter_add($realtime, COUNT_LENGTH_ERRORS, 1, 0);
    end
    if (beat == job.beats || (job.beats > SECTOR_BEATS && beat == SECTOR_BEATS))
      in_sector = 0;
    if (beat == job.beats) begin
      last_end_tag = tag;
      active = 0;
      source_busy = source_jobs.size() != 0;
    end
  endtask

  // Drop the current job at a core reset; a job with no accepted beat stays offered
  task automatic abandon_job();
    if (active && beat > 0) begin
      if (!tag_complete[job.tag] || job.beats >= SECTOR_BEATS)
        tag_dropped[job.tag] = 1;
      active = 0;
    end
    in_sector = 0;
    previous_tags.delete();
    in_flight.delete();
    last_end_tag = -1;
  endtask

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    active = 0;
    beat = 0;
    in_sector = 0;
    accepted = 0;
    edges_since_release = 0;
    previous_tags.delete();
    in_flight.delete();
    last_end_tag = -1;
    last_delivery = 0.0;
    offer_samples = 0;
    forever begin
      // Sample the ready output half a cycle before the edge
      @(negedge core_clk);
      sampled_ready = in_ready;
      sampled_reset = !core_rst_n;
      sample_resets = reset_count;
      if ($realtime > 0.5) begin
        if (sampled_reset && sampled_ready)
          fail("in_ready high while core_rst_n is asserted");
        else if (!sampled_reset && edges_since_release < 2 && sampled_ready)
          fail($sformatf("in_ready high %0d core_clk edges after core_rst_n was released, before its synchronizer can release the core",
                         edges_since_release));
        else if (!sampled_reset && in_sector && !sampled_ready)
          fail($sformatf("in_ready low in the middle of a sector (after beat %0d of sector %0d)", beat, job.tag));
      end

      // Check that no first beat can be taken while a slot set or the accumulator is full
      if (!sampled_reset && sampled_ready && !in_sector && !(active && beat >= SECTOR_BEATS)) begin
        string reason;
        reason = must_block();
        if (reason != "")
          fail($sformatf("in_ready high between sectors although %s", reason));
      end

      // Check that a first beat is not held back without a reason
      if (!sampled_reset && active && beat == 0 && in_valid)
        offer_samples++;
      else
        offer_samples = 0;
      if (offer_samples >= 2 && !sampled_ready) begin
        realtime due;
        due = ready_due();
        if (due > 0.0 && $realtime > due)
          fail($sformatf("in_ready low at the first beat of sector %0d although a slot is free and the accumulator is empty (%0.0f cycles)",
                         job.tag, ($realtime - due) / core_period));
      end

      @(posedge core_clk);
      if (!core_rst_n || reset_count != sample_resets) begin
        edges_since_release = 0;
        accepted = 0;
        abandon_job();
      end else begin
        if (edges_since_release < 1000)
          edges_since_release++;
        accepted = in_valid && sampled_ready;
        if (accepted)
          accept_beat();
      end

      #(drive_delay);
      if (!active)
        source_busy = source_jobs.size() != 0;
      drive_cycle();
    end
  end

endmodule
