// Register file

module ahb_registers (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [11:0]  read_address,
  output logic [31:0]  read_data,
  input  logic         write_enable,
  input  logic [11:0]  write_address,
  input  logic [3:0]   write_lanes,
  input  logic [31:0]  write_data,

  input  logic         config_idle,
  input  logic         config_sending,
  input  logic         config_landed,
  output logic         config_send,
  output logic [4:0]   config_data,

  input  logic [192:0] status_copy,
  input  logic         status_valid,
  input  logic         status_landed
);

  localparam logic [31:0] BLOCK_ID = 32'h4C44_5043;

  localparam logic [9:0] ID_INDEX            = 10'h000;
  localparam logic [9:0] CONFIG_INDEX        = 10'h001;
  localparam logic [9:0] STATUS_INDEX        = 10'h002;
  localparam logic [9:0] SECTORS_INDEX       = 10'h004;
  localparam logic [9:0] FAILED_INDEX        = 10'h005;
  localparam logic [9:0] CLEAN_INDEX         = 10'h006;
  localparam logic [9:0] CORRECTED_INDEX     = 10'h007;
  localparam logic [9:0] ITERATIONS_INDEX    = 10'h008;
  localparam logic [9:0] LENGTH_ERRORS_INDEX = 10'h009;

  logic [1:0]  threshold;
  logic [1:0]  floor_value;
  logic        revert;
  logic [1:0]  threshold_next;
  logic [1:0]  floor_next;
  logic        revert_next;
  logic        config_write;

  logic        dirty;
  logic        resend;
  logic [1:0]  landings;
  logic        pending;
  logic [31:0] counter_read;

  // Write the configuration by byte lane
  assign config_write   = write_enable && write_address[11:2] == CONFIG_INDEX;
  assign threshold_next = (config_write && write_lanes[0]) ? write_data[1:0] : threshold;
  assign floor_next     = (config_write && write_lanes[0]) ? write_data[5:4] : floor_value;
  assign revert_next    = (config_write && write_lanes[1]) ? write_data[8]   : revert;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold   <= 2'd3;
      floor_value <= 2'd1;
      revert      <= 1'b0;
    end else begin
      threshold   <= threshold_next;
      floor_value <= floor_next;
      revert      <= revert_next;
    end
  end

  // Send the set after a write, after reset, and after the core has lost its shadow copy
  assign config_send = dirty && config_idle;
  assign config_data = {revert, floor_value, threshold};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b1;
    end else begin
      dirty <= (dirty && !config_send) || config_write || resend;
    end
  end

  // Trust the shadow-loaded bit only from the second status copy after a transfer lands,
  // because the first may have been taken before the core took the set.
  assign resend = landings == 2'd2 && status_valid && !status_copy[192] && !dirty && !config_sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landings <= '0;
    end else if (config_landed) begin
      landings <= '0;
    end else if (status_landed && landings != 2'd2) begin
      landings <= landings + 2'd1;
    end
  end

  assign pending = dirty || config_write || config_sending;

  // Select the read data, showing a write of this cycle at once
  always_comb begin
    case (read_address[11:2])
      SECTORS_INDEX:       counter_read = status_copy[31:0];
      FAILED_INDEX:        counter_read = status_copy[63:32];
      CLEAN_INDEX:         counter_read = status_copy[95:64];
      CORRECTED_INDEX:     counter_read = status_copy[127:96];
      ITERATIONS_INDEX:    counter_read = status_copy[159:128];
      LENGTH_ERRORS_INDEX: counter_read = status_copy[191:160];
      default:             counter_read = '0;
    endcase
  end

  always_comb begin
    case (read_address[11:2])
      ID_INDEX:     read_data = BLOCK_ID;
      CONFIG_INDEX: read_data = {23'd0, revert_next, 2'd0, floor_next, 2'd0, threshold_next};
      STATUS_INDEX: read_data = {31'd0, pending};
      default:      read_data = status_valid ? counter_read : 32'd0;
    endcase
  end

endmodule
