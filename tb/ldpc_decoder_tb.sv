// Decoder top-level testbench

`timescale 1ns/1ps

module ldpc_decoder_tb;

  import ldpc_tb_pkg::*;

  logic        core_clk;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_last;
  logic        in_ready;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_fail;
  logic [4:0]  out_iterations;
  logic [13:0] out_corrected;
  logic        out_ready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  string   test;
  realtime period_ns;
  realtime hclk_ns;
  realtime hclk_phase_ns;
  realtime core_reset_min;
  realtime hreset_min;
  bit      background_reads;

  // Clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    if (!$value$plusargs("hclk_ns=%f", hclk_ns))
      hclk_ns = 25.0;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase_ns))
      hclk_phase_ns = 7.3;
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #(hclk_ns / 2.0);
      hclk = 1'b0;
      #(hclk_ns / 2.0);
    end
  end

  // Design
  ldpc_decoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_last        (in_last),
    .in_ready       (in_ready),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_fail       (out_fail),
    .out_iterations (out_iterations),
    .out_corrected  (out_corrected),
    .out_ready      (out_ready),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Agents
  stream_source u_source (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_ready   (in_ready)
  );

  stream_sink u_sink (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_fail       (out_fail),
    .out_iterations (out_iterations),
    .out_corrected  (out_corrected),
    .out_ready      (out_ready)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // Watchdog
  initial begin
    realtime limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us))
      limit_us = 6000.0;
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish in its simulated time limit");
    $display("BENCH FAIL: watchdog");
    $finish(0);
  end

  // Waiting
  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic hcycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_tag(int tag, int limit_cycles = 60000);
    int n;
    n = 0;
    while (!tag_finished(tag) && n < limit_cycles) begin
      @(posedge core_clk);
      n++;
    end
    if (!tag_finished(tag))
      fail($sformatf("sector %0d (%s %0d) never left the decoder", tag, set_name[tag_set[tag]], tag_sector[tag]));
  endtask

  task automatic wait_first_in(int tag, int beat_limit = 60000);
    int n;
    n = 0;
    while (!tag_started[tag] && !tag_dropped[tag] && n < beat_limit) begin
      @(posedge core_clk);
      n++;
    end
    if (!tag_started[tag])
      fail($sformatf("sector %0d was never accepted", tag));
  endtask

  task automatic wait_last_in(int tag);
    int n;
    n = 0;
    while (!tag_complete[tag] && !tag_dropped[tag] && n < 60000) begin
      @(posedge core_clk);
      n++;
    end
    if (!tag_complete[tag] && !tag_dropped[tag])
      fail($sformatf("sector %0d never finished arriving", tag));
  endtask

  task automatic wait_first_out(int tag);
    int n;
    n = 0;
    while (!tag_delivered[tag] && !tag_dropped[tag] && tag_first_out[tag] == 0.0 && n < 60000) begin
      @(posedge core_clk);
      n++;
    end
  endtask

  task automatic wait_traffic_idle(int limit_cycles = 200000);
    int n;
    n = 0;
    while (!traffic_idle() && n < limit_cycles) begin
      @(posedge core_clk);
      n++;
    end
    if (!traffic_idle())
      fail($sformatf("traffic did not drain: %0d jobs queued, %0d sectors expected", source_jobs.size(), expect_queue.size()));
    cycles(4);
  endtask

  // Configuration over AHB
  task automatic wait_config_landed(int limit = 400);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 1;
    while (polls < limit) begin
      u_ahb.read(ADDR_STATUS, status);
      polls++;
      if (!status[0] && shadow_now() == (32'd1 << config_code(config_model)))
        break;
    end
    if (status[0])
      fail($sformatf("config_pending still high after %0d polls", polls));
  endtask

  task automatic config_write(logic [31:0] value);
    u_ahb.write(ADDR_CONFIG, value);
    wait_config_landed();
  endtask

  // Resets
  task automatic pulse_core_reset(realtime length);
    note($sformatf("core_rst_n asserted for %0.1f ns", length));
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  // Assert hresetn now and release it just after an hclk edge, once it has
  // spanned the minimum length
  task automatic pulse_hreset(realtime length);
    realtime start;
    note("hresetn asserted");
    start = $realtime;
    hresetn = 1'b0;
    do
      @(posedge hclk);
    while ($realtime - start < length - 0.3);
    #0.25;
    hresetn = 1'b1;
  endtask

  task automatic pulse_both_resets(realtime length);
    fork
      pulse_core_reset(length);
      pulse_hreset(length);
    join
  endtask

  // Background register reads, to check counters while traffic flows
  initial begin
    background_reads = 0;
    forever begin
      @(posedge hclk);
      if (background_reads && hresetn && !finished) begin
        logic [31:0] value;
        logic [11:0] addr;
        case ($urandom_range(7))
          0: addr = ADDR_ID;
          1: addr = ADDR_STATUS;
          2: addr = ADDR_SECTORS;
          3: addr = ADDR_FAILED;
          4: addr = ADDR_CLEAN;
          5: addr = ADDR_CORRECTED;
          6: addr = ADDR_ITERATIONS;
          default: addr = ADDR_LENGTH_ERRORS;
        endcase
        u_ahb.read(addr, value);
        hcycles($urandom_range(40, 5));
      end
    end
  end

  // Read every counter once the last event is 32 hclk cycles old
  task automatic check_counters();
    logic [31:0] value;
    hcycles(40);
    for (int i = 0; i < 6; i++)
      u_ahb.read(ADDR_SECTORS + 12'(4 * i), value);
    note($sformatf("counters: sectors %0d failed %0d clean %0d corrected %0d iterations %0d length errors %0d",
                   counter_current(COUNT_SECTORS), counter_current(COUNT_FAILED), counter_current(COUNT_CLEAN),
                   counter_current(COUNT_CORRECTED), counter_current(COUNT_ITERATIONS),
                   counter_current(COUNT_LENGTH_ERRORS)));
  endtask

  // Send a whole set in order and wait for it
  task automatic send_set(int set, int gap_percent = 0);
    for (int s = 0; s < set_count[set]; s++)
      void'(queue_sector(set, s, SECTOR_BEATS, gap_percent));
    wait_traffic_idle();
  endtask

  function automatic int first_sector_where(int set, int min_iterations, int max_iterations, int skip = 0);
    for (int s = 0; s < set_count[set]; s++) begin
      int it;
      it = status_iterations(status_word(set, 0, s));
      if (it >= min_iterations && it <= max_iterations) begin
        if (skip == 0)
          return s;
        skip--;
      end
    end
    fail($sformatf("bench: set %s has no sector with %0d to %0d iterations", set_name[set], min_iterations, max_iterations));
    return 0;
  endfunction

  // Sustained workload at full input and output rate, with the throughput figures
  task automatic run_workload();
    int set;
    int tags[$];
    int first;
    int last;
    real sector_cycles;
    real iterations;
    set = load_set("workload");
    background_reads = 1;
    note("workload: all sectors back to back, out_ready held high");
    for (int s = 0; s < set_count[set]; s++)
      tags.push_back(queue_sector(set, s));
    wait_traffic_idle();
    background_reads = 0;
    u_ahb.wait_idle();

    first = (tags.size() > 16) ? 8 : 1;
    last = tags.size() - 1;
    sector_cycles = (tag_last_out[tags[last]] - tag_last_out[tags[first-1]]) / period_ns / real'(last - first + 1);
    iterations = 0.0;
    foreach (tags[i])
      iterations += real'(tag_iterations[tags[i]]);
    iterations = iterations / real'(tags.size());
    $display("FIGURE sector_cycles %0.1f", sector_cycles);
    $display("FIGURE mean_iterations %0.3f", iterations);
    $display("FIGURE workload_start_ns %0.0f", tag_last_out[tags[first-1]]);
    $display("FIGURE workload_end_ns %0.0f", tag_last_out[tags[last]]);
    note($sformatf("workload: %0d sectors, steady state over sectors %0d to %0d", tags.size(), first, last));
  endtask

  // Mixed sectors at full rate, then with input gaps, random out_ready and
  // length errors
  task automatic run_mixed();
    int set;
    int n;
    set = load_set("mixed");
    background_reads = 1;
    note("mixed: the set in order at full rate");
    send_set(set);

    note("mixed: random input gaps, random out_ready, short and long sectors");
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    n = set_count[set];
    for (int s = 0; s < n; s++) begin
      if (s == 2)
        void'(queue_sector(set, s, 1, 20));
      if (s == 5)
        void'(queue_sector(set, (s + 3) % n, SECTOR_BEATS - 1, 20));
      if (s == 9)
        void'(queue_sector(set, s, SECTOR_BEATS / 2, 0));
      if (s == 4 || s == 11)
        void'(queue_sector(set, s, SECTOR_BEATS + 1 + 36 * (s / 11), 20));
      else if (s == 7)
        void'(queue_sector(set, s, SECTOR_BEATS + 288 + 5, 10));
      else
        void'(queue_sector(set, s, SECTOR_BEATS, 20));
    end
    wait_traffic_idle();
    sink_mode = SINK_READY;
    background_reads = 0;
    u_ahb.wait_idle();
    check_counters();
  endtask

  // Output stalls at every beat position, long holds, and back-to-back noisy
  // sectors with out_ready low
  task automatic run_stall();
    int set;
    int mixed;
    int accepted;
    int tags[$];
    set = load_set("workload");
    mixed = load_set("mixed");

    note("stall: out_ready low for one to fourteen cycles at every beat");
    sink_mode = SINK_STALL;
    for (int s = 0; s < 3; s++)
      void'(queue_sector(set, s));
    void'(queue_sector(mixed, first_sector_where(mixed, 0, 0)));
    wait_traffic_idle();

    note("stall: out_ready held low while six noisy sectors arrive");
    sink_mode = SINK_READY;
    sink_hold = 1;
    for (int s = 3; s < 9; s++)
      tags.push_back(queue_sector(set, s));
    cycles(6000);
    accepted = 0;
    foreach (tags[i])
      accepted += int'(tag_started[tags[i]]);
    note($sformatf("stall: %0d sectors accepted while out_ready was low", accepted));
    if (accepted > 3)
      fail($sformatf("%0d sectors accepted with out_ready held low, but only three channel slots exist", accepted));
    if (accepted < 2)
      fail($sformatf("only %0d sectors accepted with out_ready held low", accepted));
    sink_hold = 0;
    wait_traffic_idle();

    note("stall: out_ready low for 40 cycles at beats 0, 1, 40, 63, 126 and 127");
    sink_mode = SINK_HOLDS;
    hold_columns = '{0, 1, 40, 63, 126, 127};
    hold_length = 40;
    for (int s = 9; s < 12; s++)
      void'(queue_sector(set, s));
    wait_traffic_idle();

    note("stall: random out_ready with random input gaps");
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 45;
    for (int s = 12; s < 20; s++)
      void'(queue_sector(set, s, SECTOR_BEATS, 30));
    wait_traffic_idle();
    sink_mode = SINK_READY;
    check_counters();
  endtask

  // Both oscillation policies on sectors with oscillating bits
  task automatic run_revert();
    int set;
    logic [31:0] revert_value;
    logic [31:0] freeze_value;
    int freeze;
    set = load_set("revert");
    revert_value = set_config[set][0];
    freeze_value = set_config[set][1];
    background_reads = 1;

    note($sformatf("revert: CONFIG 0x%03h", revert_value));
    config_write(revert_value);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    send_set(set);

    note($sformatf("revert: CONFIG 0x%03h, written as two byte writes", freeze_value));
    u_ahb.write(ADDR_CONFIG + 12'd1, {8'hA5, 8'h5A, freeze_value[15:8], 8'hFF}, SIZE_BYTE);
    u_ahb.write(ADDR_CONFIG, {8'hFF, 8'hFF, 8'hFF, freeze_value[7:0]}, SIZE_BYTE);
    if (config_model != freeze_value)
      fail("bench: byte writes did not build the freeze configuration");
    wait_config_landed();
    send_set(set);

    // Sectors in which every lane freezes a flipped bit, under both policies
    freeze = load_set("freeze");
    for (int which = 0; which < 2; which++) begin
      note($sformatf("revert: freeze set with CONFIG 0x%03h", set_config[freeze][which]));
      config_write(set_config[freeze][which]);
      send_set(freeze);
    end
    sink_mode = SINK_READY;
    background_reads = 0;
    u_ahb.wait_idle();
  endtask

  // Configuration changes, including writes around a decode start
  task automatic run_config();
    int set;
    int tag;
    int positions;
    int lead;
    int old_count;
    int new_count;
    logic [31:0] main_value;
    logic [31:0] alt_value;
    set = load_set("config");
    main_value = set_config[set][0];
    alt_value = set_config[set][1];
    if (!$value$plusargs("positions=%d", positions))
      positions = 28;

    note($sformatf("config: whole set with CONFIG 0x%03h", main_value));
    if (config_model != main_value)
      config_write(main_value);
    send_set(set);

    note($sformatf("config: whole set with CONFIG 0x%03h, written as a halfword", alt_value));
    u_ahb.write(ADDR_CONFIG, {16'hFFFF, alt_value[15:0]}, SIZE_HALF);
    wait_config_landed();
    send_set(set);

    note("config: a second write while the first is crossing");
    begin
      int ids[$];
      ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, main_value));
      ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, alt_value));
      ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_STATUS, 0));
      ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_CONFIG, 0));
      foreach (ids[i])
        u_ahb.wait_id(ids[i]);
      wait_config_landed();
      tag = queue_sector(set, 0);
      wait_tag(tag);
    end

    // Follow a write with another after one to six idle hclk cycles, so that the
    // second arrives before, while and after the core takes the first value
    note("config: a second write after one to six idle hclk cycles, each pair followed by a sector");
    for (int gap = 1; gap <= 6; gap++) begin
      int ids[$];
      logic [31:0] first_value;
      logic [31:0] second_value;
      second_value = config_model;
      first_value = (second_value == main_value) ? alt_value : main_value;
      ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, first_value));
      for (int i = 0; i < gap; i++)
        ids.push_back(u_ahb.queue(1, TRANS_IDLE, 0, SIZE_WORD, ADDR_CONFIG, 0));
      ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, second_value));
      foreach (ids[i])
        u_ahb.wait_id(ids[i]);
      wait_config_landed();
      tag = queue_sector(set, gap % set_count[set]);
      wait_tag(tag);
    end

    // Sweep the write over the cycles around the sector's load in steps of one
    // core cycle, so odd positions start the sector one core cycle later
    note($sformatf("config: CONFIG write swept over %0d positions around a decode start", positions));
    lead = 6;
    old_count = 0;
    new_count = 0;
    for (int k = 0; k < positions; k++) begin
      logic [31:0] new_value;
      realtime start;
      realtime target;
      realtime written;
      bit used_new;
      wait_traffic_idle();
      new_value = (config_model == main_value) ? alt_value : main_value;
      @(posedge hclk);
      #(0.3 * hclk_ns);
      if (k % 2 == 1)
        #(period_ns);
      start = $realtime;
      tag = queue_sector(set, k % set_count[set], SECTOR_BEATS, 0);
      target = start + real'(SECTOR_BEATS) * period_ns + real'(k / 2 - lead) * hclk_ns;
      wait_until(target - 2.0 * hclk_ns);
      u_ahb.write(ADDR_CONFIG, new_value);
      written = $realtime;
      wait_config_landed();
      wait_tag(tag);
      used_new = (tag_mask[tag] == ((new_value == main_value) ? 1 : 2));
      if (used_new)
        new_count++;
      else
        old_count++;
      note($sformatf("config: write done %0.1f core cycles from the last beat, sector used the %s value",
                     (written - tag_last_in[tag]) / period_ns, used_new ? "new" : "old"));
    end
    note($sformatf("config: %0d sectors used the new value and %0d the old one", new_count, old_count));
    if (positions >= 20 && (new_count == 0 || old_count == 0))
      fail("config: the sweep did not reach both sides of the load");
  endtask

  // Every kind of register bus transfer, then counters under traffic
  task automatic run_ahb();
    int set;
    int ids[$];
    logic [31:0] value;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    set = load_set("mixed");

    note("ahb: reads of every register and of unmapped addresses");
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h044, 12'h084, 12'h104, 12'h204,
                 12'h404, 12'h804, 12'hFFC, 12'h800, 12'h400, 12'h810, 12'h204, 12'h0FC, 12'h3F8};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SECTORS, ADDR_FAILED, ADDR_CLEAN, ADDR_CORRECTED,
                  ADDR_ITERATIONS, ADDR_LENGTH_ERRORS};
    for (int a = 0; a <= 12'h024; a += 4)
      u_ahb.read(12'(a), value);
    foreach (unmapped[i])
      u_ahb.read(unmapped[i], value);
    for (int b = 0; b < 4; b++)
      u_ahb.read(ADDR_ID + 12'(b), value, SIZE_BYTE);
    u_ahb.read(ADDR_ID + 12'd2, value, SIZE_HALF);
    u_ahb.read(ADDR_CONFIG + 12'd1, value, SIZE_BYTE);

    note("ahb: writes to read-only and unmapped addresses");
    foreach (read_only[i])
      u_ahb.write(read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      u_ahb.write(unmapped[i], 32'hFFFF_FFFF);
    u_ahb.read(ADDR_CONFIG, value);
    u_ahb.read(ADDR_ID, value);
    u_ahb.read(ADDR_STATUS, value);

    note("ahb: byte, halfword and wide writes to CONFIG");
    u_ahb.write(ADDR_CONFIG, 32'hFFFF_FF21, SIZE_BYTE);
    u_ahb.read(ADDR_STATUS, value);
    u_ahb.read(ADDR_CONFIG, value);
    u_ahb.write(ADDR_CONFIG + 12'd1, 32'hFFFF_01FF, SIZE_BYTE);
    u_ahb.read(ADDR_CONFIG, value);
    u_ahb.write(ADDR_CONFIG + 12'd2, 32'hFFFF_FFFF, SIZE_BYTE);
    u_ahb.write(ADDR_CONFIG + 12'd3, 32'hFFFF_FFFF, SIZE_BYTE);
    u_ahb.read(ADDR_CONFIG, value);
    u_ahb.write(ADDR_CONFIG + 12'd1, 32'hFFFF_00FF, SIZE_BYTE);
    u_ahb.write(ADDR_CONFIG, 32'hFFFF_0032, SIZE_HALF);
    u_ahb.read(ADDR_CONFIG, value);
    u_ahb.write(ADDR_CONFIG + 12'd2, 32'hFFFF_FFFF, SIZE_HALF);
    u_ahb.read(ADDR_CONFIG, value, SIZE_HALF);
    u_ahb.write(ADDR_CONFIG, 32'hFFFF_FEFD, 3'd3);
    u_ahb.read(ADDR_CONFIG, value);
    u_ahb.write(ADDR_CONFIG, 32'h0000_0113, 3'd7);
    u_ahb.read(ADDR_CONFIG, value);
    wait_config_landed();

    note("ahb: IDLE and BUSY transfers, and a write with hsel low");
    ids.delete();
    ids.push_back(u_ahb.queue(1, TRANS_IDLE, 1, SIZE_WORD, ADDR_CONFIG, 32'h0000_0000));
    ids.push_back(u_ahb.queue(1, TRANS_BUSY, 1, SIZE_WORD, ADDR_CONFIG, 32'h0000_0000));
    ids.push_back(u_ahb.queue(0, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, 32'h0000_0000, 3));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_CONFIG, 0));
    ids.push_back(u_ahb.queue(1, TRANS_IDLE, 0, SIZE_WORD, ADDR_CONFIG, 0));
    ids.push_back(u_ahb.queue(0, TRANS_SEQ, 1, SIZE_WORD, ADDR_CONFIG, 32'h0000_0000, 0));
    ids.push_back(u_ahb.queue(1, TRANS_SEQ, 0, SIZE_WORD, ADDR_CONFIG, 0));
    foreach (ids[i])
      u_ahb.wait_id(ids[i]);

    note("ahb: back-to-back transfers");
    ids.delete();
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, 32'h0000_0002));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_CONFIG, 0));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_STATUS, 0));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, 32'h0000_0120));
    ids.push_back(u_ahb.queue(1, TRANS_SEQ, 1, SIZE_WORD, ADDR_CONFIG, 32'h0000_0031));
    ids.push_back(u_ahb.queue(1, TRANS_SEQ, 0, SIZE_WORD, ADDR_CONFIG, 0));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_ID, 0));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_BYTE, ADDR_CONFIG + 12'd1, 32'h0000_0100));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_BYTE, ADDR_CONFIG + 12'd1, 0));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_CONFIG, 0));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_STATUS, 32'hFFFF_FFFF));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_STATUS, 0));
    foreach (ids[i])
      u_ahb.wait_id(ids[i]);
    wait_config_landed();

    note("ahb: wait states from another slave ahead of this slave's transfers");
    ids.delete();
    ids.push_back(u_ahb.queue(0, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_CONFIG, 0, 5));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, 32'h0000_0003));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_CONFIG, 0));
    ids.push_back(u_ahb.queue(0, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, 32'hFFFF_FFFF, 3));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_ID, 0));
    ids.push_back(u_ahb.queue(0, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, 32'hFFFF_FFFF, 1));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_HALF, ADDR_CONFIG, 32'hFFFF_0110));
    ids.push_back(u_ahb.queue(0, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_STATUS, 0, 7));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_CONFIG, 0));
    ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_STATUS, 0));
    foreach (ids[i])
      u_ahb.wait_id(ids[i]);
    wait_config_landed();

    note("ahb: 400 random transfers");
    ids.delete();
    for (int i = 0; i < 400; i++) begin
      logic [11:0] addr;
      logic [2:0] size;
      logic [1:0] trans;
      case ($urandom_range(5))
        0: addr = ADDR_CONFIG;
        1: addr = ADDR_STATUS;
        2: addr = 12'(4 * $urandom_range(10));
        3: addr = unmapped[$urandom_range(unmapped.size() - 1)];
        4: addr = ADDR_CONFIG + 12'($urandom_range(3));
        default: addr = 12'($urandom);
      endcase
      size = ($urandom_range(3) == 0) ? 3'($urandom) : SIZE_WORD;
      if (size == SIZE_HALF)
        addr[0] = 1'b0;
      else if (size >= SIZE_WORD)
        addr[1:0] = 2'b00;
      trans = ($urandom_range(5) == 0) ? 2'($urandom) : TRANS_NONSEQ;
      ids.push_back(u_ahb.queue($urandom_range(4) != 0, trans, $urandom_range(1), size, addr, $urandom,
                                $urandom_range(3)));
      if ($urandom_range(7) == 0)
        hcycles($urandom_range(3));
    end
    foreach (ids[i])
      u_ahb.wait_id(ids[i]);
    config_write(CONFIG_RESET);

    note("ahb: counters while the mixed set flows, with back-to-back reads");
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 75;
    for (int s = 0; s < set_count[set]; s++)
      void'(queue_sector(set, s, SECTOR_BEATS, 10));
    while (!traffic_idle()) begin
      ids.delete();
      for (int i = 0; i < 6; i++)
        ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_SECTORS + 12'(4 * i), 0));
      ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_STATUS, 0));
      foreach (ids[i])
        u_ahb.wait_id(ids[i]);
      hcycles($urandom_range(60, 10));
    end
    sink_mode = SINK_READY;
  endtask

  // Core reset alone at each stage of a sector, with the configuration re-sent
  task automatic run_core_reset();
    int set;
    int tag;
    int after;
    logic [31:0] value;
    logic [31:0] alt_value;
    set = load_set("config");
    alt_value = set_config[set][1];
    background_reads = 0;

    note($sformatf("core_reset: CONFIG 0x%03h before any reset", alt_value));
    config_write(alt_value);
    tag = queue_sector(set, 0);
    wait_tag(tag);

    for (int stage = 0; stage < 7; stage++) begin
      int first;
      int second;
      realtime length;
      string what;
      length = core_reset_min;
      case (stage)
        0: begin
          what = "during arrival";
          first = queue_sector(set, 1);
          wait_first_in(first);
          cycles(100);
        end
        1: begin
          what = "during decoding";
          first = queue_sector(set, 2);
          wait_last_in(first);
          cycles(150);
        end
        2: begin
          what = "during the drain";
          first = queue_sector(set, 3);
          wait_first_out(first);
          cycles(40);
        end
        3: begin
          what = "while a syndrome waits";
          first = queue_sector(set, 4);
          second = queue_sector(set, 5);
          wait_last_in(second);
          cycles(3);
        end
        4: begin
          what = "while out_ready holds a beat";
          sink_hold = 1;
          first = queue_sector(set, 6 % set_count[set]);
          wait_last_in(first);
          cycles(1500);
        end
        5: begin
          what = "at the last beat of an arrival";
          first = queue_sector(set, 7 % set_count[set]);
          wait_first_in(first);
          cycles(SECTOR_BEATS - 2);
        end
        default: begin
          what = "while idle, five times the minimum length";
          length = 5.0 * core_reset_min;
        end
      endcase
      note($sformatf("core_reset: reset %s", what));
      #(0.3 * period_ns);
      fork
        pulse_core_reset(length);
        begin
          #(drive_delay / 2.0);
          after = queue_sector(set, (stage + 1) % set_count[set]);
        end
      join
      sink_hold = 0;
      hcycles(10);
      wait_config_landed();
      u_ahb.read(ADDR_CONFIG, value);
      wait_tag(after);
      tag = queue_sector(set, (stage + 2) % set_count[set]);
      wait_tag(tag);
      check_counters();
    end
  endtask

  // Register reset alone, in mid-traffic and during a configuration crossing,
  // with a transfer in the first cycle after it ends
  task automatic run_ahb_reset();
    int set;
    int tags[$];
    int tag;
    int id;
    logic [31:0] value;
    logic [31:0] main_value;
    logic [31:0] alt_value;
    set = load_set("config");
    main_value = set_config[set][0];
    alt_value = set_config[set][1];

    note($sformatf("ahb_reset: hresetn while sectors decode, CONFIG 0x%03h written in the first cycle after", alt_value));
    config_write(alt_value);
    for (int s = 0; s < 4; s++)
      tags.push_back(queue_sector(set, s % set_count[set]));
    wait_last_in(tags[1]);
    cycles(20);
    fork
      pulse_hreset(hreset_min);
      begin
        #(drive_delay / 2.0);
        id = u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, alt_value);
      end
    join
    u_ahb.wait_id(id);
    u_ahb.read(ADDR_CONFIG, value);
    if (value != alt_value)
      fail("CONFIG written in the first cycle after hresetn did not take effect");
    wait_config_landed();
    tag = queue_sector(set, 4 % set_count[set]);
    wait_tag(tag);
    check_counters();

    // Reset at each hclk cycle after a CONFIG write, with a different first transfer each time
    for (int j = 0; j < 8; j++) begin
      logic [31:0] new_value;
      new_value = (config_model == main_value) ? alt_value : main_value;
      tags.delete();
      tags.push_back(queue_sector(set, (j + 1) % set_count[set]));
      wait_first_in(tags[0]);
      u_ahb.write(ADDR_CONFIG, new_value);
      hcycles(j);
      #(0.25);
      note($sformatf("ahb_reset: hresetn %0d hclk cycles after a CONFIG write", j));
      fork
        pulse_hreset(hreset_min);
        begin
          #(drive_delay / 2.0);
          case (j % 6)
            0: id = u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_STATUS, 0);
            1: id = u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_CONFIG, 0);
            2: id = u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_HALF, ADDR_CONFIG, {16'hFFFF, new_value[15:0]});
            3: id = u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_ID, 0);
            4: id = u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, new_value);
            default: begin
              void'(u_ahb.queue(0, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_CONFIG, 0, 3));
              id = u_ahb.queue(1, TRANS_NONSEQ, 1, SIZE_WORD, ADDR_CONFIG, new_value);
            end
          endcase
        end
      join
      u_ahb.wait_id(id);
      u_ahb.read(ADDR_CONFIG, value);
      wait_config_landed();
      tags.push_back(queue_sector(set, (j + 2) % set_count[set]));
      wait_tag(tags[1]);
      u_ahb.read(ADDR_SECTORS, value);
    end
    check_counters();

    // Keep hresetn asserted across a core reset, so that no copy can follow the
    // core reset and the sector must decode with the shadow's reset value
    note($sformatf("ahb_reset: CONFIG 0x%03h, then core_rst_n pulsed inside a long hresetn while a sector decodes",
                   alt_value));
    config_write(alt_value);
    note("hresetn asserted");
    hresetn = 1'b0;
    hcycles(3);
    pulse_core_reset(core_reset_min);
    tag = queue_sector(set, 5 % set_count[set]);
    wait_tag(tag);
    @(posedge hclk);
    #0.25;
    hresetn = 1'b1;
    hcycles(10);
    wait_config_landed();
    tag = queue_sector(set, 6 % set_count[set]);
    wait_tag(tag);

    hreset_hold();
  endtask

  // Register reset held for hundreds of hclk cycles while sectors leave, then
  // every counter read back to back from the first cycle after it ends
  task automatic hreset_hold();
    int set;
    int clean;
    int tag;
    int ids[$];
    int first_copy;
    realtime start;
    logic [31:0] value;
    set = load_set("mixed");
    clean = first_sector_where(set, 0, 0);
    background_reads = 0;

    note("ahb_reset: one clean sector, then hresetn held while two more leave");
    tag = queue_sector(set, clean);
    wait_tag(tag);
    hcycles(40);
    u_ahb.read(ADDR_SECTORS, value);

    // Deliver two more while hresetn is low, so that any copy taken before it is stale
    note("hresetn asserted");
    start = $realtime;
    hresetn = 1'b0;
    hcycles(20);
    for (int i = 0; i < 2; i++) begin
      tag = queue_sector(set, clean);
      wait_tag(tag);
    end
    do
      @(posedge hclk);
    while ($realtime - start < 470.0 * hclk_ns - 0.3);
    note($sformatf("ahb_reset: hresetn released after %0.0f hclk cycles", ($realtime - start) / hclk_ns));

    // Read every counter back to back from the first cycle after the release
    fork
      begin
        #0.25;
        hresetn = 1'b1;
      end
      begin
        #(0.25 + drive_delay / 2.0);
        for (int i = 0; i < 120; i++)
          ids.push_back(u_ahb.queue(1, TRANS_NONSEQ, 0, SIZE_WORD, ADDR_SECTORS + 12'(4 * (i % 6)), 0));
      end
    join
    u_ahb.wait_id(ids[ids.size() - 1]);

    // SECTORS reads 0 until the first copy, and never again after it
    first_copy = -1;
    for (int i = 0; i < ids.size(); i += 6) begin
      value = u_ahb.result[ids[i]];
      if (value != 0 && first_copy < 0)
        first_copy = i;
      else if (value == 0 && first_copy >= 0)
        fail($sformatf("SECTORS read %0d returns 0 after the first copy at read %0d", i, first_copy));
    end
    if (first_copy < 0)
      fail("SECTORS never left 0 after hresetn");
    else
      note($sformatf("ahb_reset: first copy seen at read %0d after the release", first_copy));
  endtask

  // Minimum-length resets, alone and together, swept over a configuration handshake
  task automatic run_reset_sweep();
    int set;
    int positions;
    int kinds;
    logic [31:0] main_value;
    logic [31:0] alt_value;
    logic [31:0] value;
    set = load_set("config");
    main_value = set_config[set][0];
    alt_value = set_config[set][1];
    if (!$value$plusargs("positions=%d", positions))
      positions = 24;
    if (!$value$plusargs("kinds=%d", kinds))
      kinds = 3;

    for (int kind = 0; kind < kinds; kind++) begin
      note($sformatf("reset_sweep: %s at minimum length, %0d positions after a CONFIG write",
                     kind == 0 ? "core_rst_n" : kind == 1 ? "hresetn" : "both resets", positions));
      for (int pos = 0; pos < positions; pos++) begin
        logic [31:0] new_value;
        realtime written;
        int busy;
        int tag;
        new_value = (config_model == main_value) ? alt_value : main_value;

        // Leave a sector arriving, so the reset meets a random state
        busy = -1;
        if (pos % 2 == 0) begin
          busy = queue_sector(set, pos % set_count[set]);
          wait_first_in(busy);
          cycles($urandom_range(200, 20));
        end

        u_ahb.write(ADDR_CONFIG, new_value);
        written = $realtime - drive_delay;
        case (kind)
          0: begin
            wait_until(written + real'(pos) * period_ns + 0.3 * period_ns);
            pulse_core_reset(core_reset_min);
          end
          1: begin
            wait_until(written + real'(pos / 2) * hclk_ns + 0.25);
            pulse_hreset(hreset_min);
          end
          default: begin
            wait_until(written + real'(pos) * period_ns + 0.3 * period_ns);
            pulse_both_resets(core_reset_min);
          end
        endcase
        hcycles(10);
        wait_config_landed();
        u_ahb.read(ADDR_CONFIG, value);
        if (busy >= 0)
          wait_tag(busy);
        tag = queue_sector(set, (pos + 1) % set_count[set]);
        wait_tag(tag);
        u_ahb.read(ADDR_SECTORS, value);
      end
    end
    check_counters();
  endtask

  // A noisy arrival whose last beat lands at each point of the previous drain
  task automatic run_drain();
    int set;
    int a_sector;
    int b_sector;
    int c_sector;
    int a;
    int b;
    int c;
    int hits;
    real drain_delay;
    int offsets[$];
    set = load_set("workload");
    a_sector = first_sector_where(set, 5, 23);
    b_sector = first_sector_where(set, 2, 23, 1);
    c_sector = first_sector_where(set, 2, 23, 2);

    note("drain: three noisy sectors back to back");
    a = queue_sector(set, a_sector);
    b = queue_sector(set, b_sector);
    c = queue_sector(set, c_sector);
    wait_traffic_idle();

    a = queue_sector(set, a_sector);
    wait_tag(a);
    drain_delay = (tag_first_out[a] - tag_last_in[a]) / period_ns;
    note($sformatf("drain: sector %0d leaves %0.0f cycles after its last beat", a_sector, drain_delay));

    offsets = '{-40, -10, -3, 0, 3, 10, 32, 64, 96, 120, 127, 133, 150};
    hits = 0;
    foreach (offsets[i]) begin
      realtime land;
      wait_traffic_idle();
      a = queue_sector(set, a_sector);
      wait_last_in(a);
      land = tag_last_in[a] + (drain_delay + real'(offsets[i]) - real'(SECTOR_BEATS - 1)) * period_ns - drive_delay;
      b = queue_sector(set, b_sector, SECTOR_BEATS, 0, land);
      c = queue_sector(set, c_sector);
      wait_traffic_idle();
      note($sformatf("drain: last beat of the second sector %0.0f cycles after the first sector's first output beat",
                     (tag_last_in[b] - tag_first_out[a]) / period_ns));
      if (tag_last_in[b] > tag_first_out[a] && tag_last_in[b] < tag_last_out[a])
        hits++;
    end
    if (hits < 4)
      fail($sformatf("bench: only %0d arrivals ended during a drain", hits));

    // Decoding ends at the column update that leaves a zero syndrome, so a sector
    // decoded alone leaves a fixed number of cycles after its last decoder slot
    note("drain: sectors decoded alone, first output beat against the slot that ends decoding");
    begin
      int mixed;
      int pick_sets[$];
      int pick_sectors[$];
      real lowest;
      real highest;
      mixed = load_set("mixed");
      for (int s = 0; s < 12; s++) begin
        pick_sets.push_back(set);
        pick_sectors.push_back(s);
      end
      pick_sets.push_back(mixed);
      pick_sectors.push_back(first_sector_where(mixed, 2, 2));
      pick_sets.push_back(mixed);
      pick_sectors.push_back(first_sector_where(mixed, 24, 24));
      lowest = 1.0e9;
      highest = -1.0e9;
      foreach (pick_sets[i]) begin
        int tag;
        int slot;
        real lag;
        wait_traffic_idle();
        tag = queue_sector(pick_sets[i], pick_sectors[i]);
        wait_tag(tag);
        slot = end_slot(pick_sets[i], 0, pick_sectors[i]);
        lag = (tag_first_out[tag] - tag_last_in[tag]) / period_ns - real'(slot);
        note($sformatf("drain: %s sector %0d ends in decoder slot %0d, first beat %0.0f cycles after its last beat",
                       set_name[pick_sets[i]], pick_sectors[i], slot, lag + real'(slot)));
        if (lag < lowest)
          lowest = lag;
        if (lag > highest)
          highest = lag;
      end

      // Allow a spread of two cycles, because the end of decoding may take a cycle
      // more or less to reach the drain for a failed sector than for a converged one
      if (highest - lowest > 2.0)
        fail($sformatf("first output beat lags the slot that ends decoding by %0.0f to %0.0f cycles, not by a fixed pipeline delay",
                       lowest, highest));
    end
  endtask

  // Random mix of sets, lengths, gaps, output stalls, configuration changes and resets
  task automatic run_random();
    int workload;
    int mixed;
    int config_set;
    int revert;
    int episodes;
    int seed;
    workload = load_set("workload");
    mixed = load_set("mixed");
    config_set = load_set("config");
    revert = load_set("revert");
    if (!$value$plusargs("episodes=%d", episodes))
      episodes = 30;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    background_reads = 1;

    for (int e = 0; e < episodes; e++) begin
      int family;
      int count;
      int event_kind;
      logic [31:0] base;
      logic [31:0] other;
      string mode;

      // Choose a configuration that every sector of the episode has results for
      family = $urandom_range(2);
      case (family)
        0: begin
          base = CONFIG_RESET;
          other = CONFIG_RESET;
        end
        1: begin
          base = set_config[config_set][$urandom_range(1)];
          other = (base == set_config[config_set][0]) ? set_config[config_set][1] : set_config[config_set][0];
        end
        default: begin
          base = set_config[revert][0];
          other = set_config[revert][1];
        end
      endcase
      if (config_model != base)
        config_write(base);

      // Choose how out_ready behaves
      case ($urandom_range(5))
        0: begin
          sink_mode = SINK_READY;
          mode = "ready";
        end
        1: begin
          sink_mode = SINK_RANDOM;
          sink_ready_percent = $urandom_range(95, 20);
          mode = $sformatf("random %0d%%", sink_ready_percent);
        end
        2: begin
          sink_mode = SINK_STALL;
          mode = "stalled at every beat";
        end
        3: begin
          sink_mode = SINK_HOLDS;
          hold_columns = '{$urandom_range(127), $urandom_range(127), 127};
          hold_length = $urandom_range(60, 2);
          mode = $sformatf("held %0d cycles at three beats", hold_length);
        end
        default: begin
          sink_mode = SINK_TOGGLE;
          mode = "toggling";
        end
      endcase

      // Queue the sectors
      count = $urandom_range(6, 2);
      note($sformatf("random: episode %0d, %0d sectors, CONFIG 0x%03h, out_ready %s", e, count, base, mode));
      for (int n = 0; n < count; n++) begin
        int set;
        int beats;
        int gap;
        case (family)
          0: begin
            case ($urandom_range(9))
              0, 1, 2: set = workload;
              3, 4, 5: set = mixed;
              6, 7: set = config_set;
              default: set = revert;
            endcase
          end
          1: set = config_set;
          default: set = revert;
        endcase
        case ($urandom_range(15))
          0: beats = $urandom_range(SECTOR_BEATS - 1, 1);
          1: beats = SECTOR_BEATS + $urandom_range(320, 1);
          default: beats = SECTOR_BEATS;
        endcase
        case ($urandom_range(5))
          0: gap = 5;
          1: gap = 30;
          2: gap = 70;
          default: gap = 0;
        endcase
        void'(queue_sector(set, $urandom_range(set_count[set] - 1), beats, gap));
      end

      // Change the configuration or reset in the middle of some episodes
      event_kind = $urandom_range(11);
      if (event_kind <= 4) begin
        cycles($urandom_range(2000, 10));
        case (event_kind)
          0, 1: begin
            if (other != base) begin
              note($sformatf("random: CONFIG 0x%03h while sectors flow", other));
              u_ahb.write(ADDR_CONFIG, other);
            end
          end
          2: pulse_core_reset(core_reset_min * real'($urandom_range(3, 1)));
          3: pulse_hreset(hreset_min);
          default: pulse_both_resets(core_reset_min);
        endcase
        hcycles(10);
        wait_config_landed();
      end
      wait_traffic_idle();
      if ($urandom_range(3) == 0)
        check_counters();
    end
    sink_mode = SINK_READY;
    background_reads = 0;
    u_ahb.wait_idle();
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    if (!$value$plusargs("hclk_ns=%f", hclk_ns))
      hclk_ns = 25.0;
    $timeformat(-9, 1, " ns", 12);
    init(period_ns, hclk_ns);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    core_reset_min = (8.0 * period_ns > 4.0 * hclk_ns) ? 8.0 * period_ns : 4.0 * hclk_ns;
    hreset_min = core_reset_min;
    note($sformatf("test %s: core_clk %0.2f ns, hclk %0.2f ns", test, period_ns, hclk_ns));

    // Start both resets high and then assert them, because a reset that is low from
    // time zero has no falling edge and leaves a random start state in every
    // asynchronously reset flip-flop until the first clock edge
    #0.2;
    core_rst_n = 1'b0;
    hresetn = 1'b0;

    // Hold both resets for their minimum length from the random start state
    fork
      begin
        #(core_reset_min);
        core_rst_n = 1'b1;
      end
      begin
        do
          @(posedge hclk);
        while ($realtime < 0.2 + hreset_min - 0.3);
        #0.25;
        hresetn = 1'b1;
      end
    join
    hcycles(2);

    case (test)
      "workload":    run_workload();
      "mixed":       run_mixed();
      "stall":       run_stall();
      "revert":      run_revert();
      "config":      run_config();
      "ahb":         run_ahb();
      "core_reset":  run_core_reset();
      "ahb_reset":   run_ahb_reset();
      "reset_sweep": run_reset_sweep();
      "drain":       run_drain();
      "random":      run_random();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    // Close the run
    wait_traffic_idle();
    u_ahb.wait_idle();
    check_counters();
    finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish(0);
  end

endmodule
