// Configuration handshake to the core

module config_crossing #(
  parameter int               WIDTH = 5,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             idle,
  output logic             sending,
  output logic             landed,

  input  logic             target_clk,
  input  logic             target_rst_n,
  output logic [WIDTH-1:0] shadow,
  output logic             shadow_loaded
);

  logic             source_ready;
  logic             request;
  logic             acknowledge_sync;
  logic             capture;
  logic [WIDTH-1:0] hold;

  logic             request_sync;
  logic             acknowledge;

  // Start a transfer only once the source has left reset and the last one has closed
  assign idle    = source_ready && !request && !acknowledge_sync;
  assign capture = idle && send;
  assign landed  = request && acknowledge_sync;
  assign sending = request;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_ready <= 1'b0;
      request      <= 1'b0;
    end else begin
      source_ready <= 1'b1;
      if (capture) begin
        request <= 1'b1;
      end else if (landed) begin
        request <= 1'b0;
      end
    end
  end

  // Hold the set without reset so that a reset never changes it under a capture
  always_ff @(posedge source_clk) begin
    if (capture) begin
      hold <= send_data;
    end
  end

  synchronizer u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  synchronizer u_request_sync (
    .clk      (target_clk),
    .rst_n    (target_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Take the set into the shadow copy on the request's rising edge
  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      acknowledge   <= 1'b0;
      shadow        <= RESET_VALUE;
      shadow_loaded <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (request_sync && !acknowledge) begin
        shadow        <= hold;
        shadow_loaded <= 1'b1;
      end
    end
  end

endmodule
