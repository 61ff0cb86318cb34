// Decoder testbench at 32 lanes

`timescale 1ns/1ps

module lanes32_tb;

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
  logic [7:0]  scan_out;

  realtime period_ns;
  realtime reset_length;

  // Clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #7.3;
    forever #12.5 hclk = ~hclk;
  end

  // Design at 32 lanes
  ldpc_decoder #(.LANES(32)) dut (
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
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
    #2000000.0;
    fail("watchdog: the run did not finish in its simulated time limit");
    $display("BENCH FAIL: watchdog");
    $finish(0);
  end

  initial begin
    int set;
    int tags[$];
    int n;
    logic [31:0] status;
    logic [31:0] value;
    $timeformat(-9, 1, " ns", 12);
    init(period_ns, 25.0);
    lanes = 32;
    note("lanes32: LANES = 32");

    // Start both resets high so that they have a falling edge
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #0.2;
    core_rst_n = 1'b0;
    hresetn = 1'b0;

    // Release both resets after their minimum length
    reset_length = (8.0 * period_ns > 100.0) ? 8.0 * period_ns : 100.0;
    #(reset_length);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #0.25;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    set = load_set("lanes");
    if (set_config[set][0] != CONFIG_RESET) begin
      u_ahb.write(ADDR_CONFIG, set_config[set][0]);
      status = 1;
      n = 0;
      while ((status[0] || shadow_now() != (32'd1 << config_code(config_model))) && n < 400) begin
        u_ahb.read(ADDR_STATUS, status);
        n++;
      end
    end

    // Send the set back to back, then with random out_ready
    for (int s = 0; s < set_count[set]; s++)
      tags.push_back(queue_sector(set, s));
    n = 0;
    while (!traffic_idle() && n < 100000) begin
      @(posedge core_clk);
      n++;
    end
    if (tags.size() > 1)
      note($sformatf("lanes32: %0.0f cycles per sector over the back-to-back sectors",
                     (tag_last_out[tags[tags.size()-1]] - tag_last_out[tags[0]]) / period_ns / real'(tags.size() - 1)));
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 60;
    for (int s = 0; s < set_count[set]; s++)
      void'(queue_sector(set, s, SECTOR_BEATS, 20));
    n = 0;
    while (!traffic_idle() && n < 100000) begin
      @(posedge core_clk);
      n++;
    end
    if (!traffic_idle())
      fail("lanes32: traffic did not drain");

    // Read the counters
    repeat (40) @(posedge hclk);
    for (int i = 0; i < 6; i++)
      u_ahb.read(ADDR_SECTORS + 12'(4 * i), value);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish(0);
  end

endmodule
