// LDPC decoder top

module ldpc_decoder #(
  parameter int LANES = 64
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_fail,
  output logic [4:0]  out_iterations,
  output logic [13:0] out_corrected,
  input  logic        out_ready,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam logic [4:0] CONFIG_RESET = 5'b0_01_11;

  logic          core_reset_n;
  logic          bus_reset_n;

  logic          slot_free;
  logic [1:0]    arrive_slot;
  logic          sector_begin;
  logic          sector_drop;
  logic          length_error;
  logic          syndrome_clear;
  logic          column_valid;
  logic          column_last;
  logic [7:0]    column_index;
  logic [63:0]   column_data;
  logic          write_enable;
  logic [8:0]    write_address;

  logic [1023:0] syndrome;
  logic          syndrome_busy;
  logic          syndrome_full;
  logic          test_done;
  logic          test_zero;

  logic          load;
  logic          start;
  logic          busy;
  logic          done;
  logic [4:0]    result_iterations;
  logic          result_fail;
  logic          writes_pending;

  logic          drain_start;
  logic [1:0]    drain_slot;
  logic          drain_clean;
  logic [4:0]    drain_iterations;
  logic          drain_fail;
  logic          drain_ready;
  logic          drain_last_read;
  logic          drain_enable;
  logic          drain_read;
  logic [7:0]    drain_column;
  logic [63:0]   drain_flipped;

  logic          output_clk;
  logic          read_enable;
  logic [8:0]    read_address;
  logic [63:0]   read_data;

  logic [31:0]   sectors;
  logic [31:0]   failed;
  logic [31:0]   clean_sectors;
  logic [31:0]   corrected;
  logic [31:0]   iterations;
  logic [31:0]   length_errors;

  logic [4:0]    shadow;
  logic          shadow_loaded;

  logic [11:0]   register_read_address;
  logic [31:0]   register_read_data;
  logic          register_write;
  logic [11:0]   register_write_address;
  logic [3:0]    register_write_lanes;
  logic [31:0]   register_write_data;
  logic          config_idle;
  logic          config_sending;
  logic          config_landed;
  logic          config_send;
  logic [4:0]    config_data;
  logic [192:0]  status_copy;
  logic          status_valid;
  logic          status_landed;

  // Synchronize reset release per domain
  reset_synchronizer u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_reset_n)
  );

  reset_synchronizer u_bus_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (bus_reset_n)
  );

  // Input stream and syndrome
  input_stage u_input (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_last        (in_last),
    .in_ready       (in_ready),
    .slot_free      (slot_free),
    .slot           (arrive_slot),
    .syndrome_busy  (syndrome_busy),
    .syndrome_full  (syndrome_full),
    .sector_begin   (sector_begin),
    .sector_drop    (sector_drop),
    .length_error   (length_error),
    .syndrome_clear (syndrome_clear),
    .column_valid   (column_valid),
    .column_last    (column_last),
    .column_index   (column_index),
    .column_data    (column_data),
    .write_enable   (write_enable),
    .write_address  (write_address)
  );

  input_syndrome u_syndrome (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .clear        (syndrome_clear),
    .column_valid (column_valid),
    .column_last  (column_last),
    .column_index (column_index),
    .column_data  (column_data),
    .taken        (load),
    .syndrome     (syndrome),
    .busy         (syndrome_busy),
    .full         (syndrome_full),
    .test_done    (test_done),
    .test_zero    (test_zero)
  );

  // Channel memory, column bits 31:0 in C0 and 63:32 in C1
  channel_memory u_c0 (
    .write_clk     (core_clk),
    .read_clk      (output_clk),
    .rst_n         (core_reset_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (column_data[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[31:0])
  );

  channel_memory u_c1 (
    .write_clk     (core_clk),
    .read_clk      (output_clk),
    .rst_n         (core_reset_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (column_data[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:32])
  );

  // Slots, decoding and drain order
  sector_control u_sectors (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .sector_begin      (sector_begin),
    .sector_drop       (sector_drop),
    .test_done         (test_done),
    .test_zero         (test_zero),
    .syndrome_full     (syndrome_full),
    .slot_free         (slot_free),
    .arrive_slot       (arrive_slot),
    .load              (load),
    .start             (start),
    .busy              (busy),
    .done              (done),
    .result_iterations (result_iterations),
    .result_fail       (result_fail),
    .writes_pending    (writes_pending),
    .drain_ready       (drain_ready),
    .drain_last_read   (drain_last_read),
    .drain_start       (drain_start),
    .drain_slot        (drain_slot),
    .drain_clean       (drain_clean),
    .drain_iterations  (drain_iterations),
    .drain_fail        (drain_fail)
  );

  decode_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .load              (load),
    .load_syndrome     (syndrome),
    .load_threshold    (shadow[1:0]),
    .load_floor        (shadow[3:2]),
    .load_revert       (shadow[4]),
    .start             (start),
    .busy              (busy),
    .done              (done),
    .result_iterations (result_iterations),
    .result_fail       (result_fail),
    .writes_pending    (writes_pending),
    .drain_enable      (drain_enable),
    .drain_read        (drain_read),
    .drain_column      (drain_column),
    .drain_flipped     (drain_flipped)
  );

  // Output drain and stream
  output_stage u_output (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .gated_clk        (output_clk),
    .drain_start      (drain_start),
    .drain_slot       (drain_slot),
    .drain_clean      (drain_clean),
    .drain_iterations (drain_iterations),
    .drain_fail       (drain_fail),
    .drain_ready      (drain_ready),
    .drain_last_read  (drain_last_read),
    .drain_enable     (drain_enable),
    .drain_read       (drain_read),
    .drain_column     (drain_column),
    .drain_flipped    (drain_flipped),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_fail         (out_fail),
    .out_iterations   (out_iterations),
    .out_corrected    (out_corrected),
    .out_ready        (out_ready),
    .length_error     (length_error),
    .sectors          (sectors),
    .failed           (failed),
    .clean_sectors    (clean_sectors),
    .corrected        (corrected),
    .iterations       (iterations),
    .length_errors    (length_errors)
  );

  // Register bus
  ahb_front_end u_front_end (
    .hclk           (hclk),
    .hresetn        (hresetn),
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
    .register_ready (bus_reset_n),
    .read_address   (register_read_address),
    .read_data      (register_read_data),
    .write_enable   (register_write),
    .write_address  (register_write_address),
    .write_lanes    (register_write_lanes),
    .write_data     (register_write_data)
  );

  ahb_registers u_registers (
    .clk            (hclk),
    .rst_n          (bus_reset_n),
    .read_address   (register_read_address),
    .read_data      (register_read_data),
    .write_enable   (register_write),
    .write_address  (register_write_address),
    .write_lanes    (register_write_lanes),
    .write_data     (register_write_data),
    .config_idle    (config_idle),
    .config_sending (config_sending),
    .config_landed  (config_landed),
    .config_send    (config_send),
    .config_data    (config_data),
    .status_copy    (status_copy),
    .status_valid   (status_valid),
    .status_landed  (status_landed)
  );

  // Clock-domain crossings
  config_crossing #(
    .WIDTH       (5),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config (
    .source_clk    (hclk),
    .source_rst_n  (bus_reset_n),
    .send          (config_send),
    .send_data     (config_data),
    .idle          (config_idle),
    .sending       (config_sending),
    .landed        (config_landed),
    .target_clk    (core_clk),
    .target_rst_n  (core_reset_n),
    .shadow        (shadow),
    .shadow_loaded (shadow_loaded)
  );

  status_crossing #(
    .WIDTH (193)
  ) u_status (
    .source_clk   (core_clk),
    .source_rst_n (core_reset_n),
    .status       ({shadow_loaded, length_errors, iterations, corrected, clean_sectors, failed, sectors}),
    .target_clk   (hclk),
    .target_rst_n (bus_reset_n),
    .copy         (status_copy),
    .copy_valid   (status_valid),
    .landed       (status_landed)
  );

  // Leave the chains to scan insertion
  assign scan_out = '0;

endmodule
