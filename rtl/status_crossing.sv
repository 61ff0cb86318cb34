// Status handshake to the register file

module status_crossing #(
  parameter int WIDTH = 193
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] status,

  input  logic             target_clk,
  input  logic             target_rst_n,
  output logic [WIDTH-1:0] copy,
  output logic             copy_valid,
  output logic             landed
);

  logic             source_ready;
  logic             request;
  logic             acknowledge_sync;
  logic             capture;
  logic [WIDTH-1:0] hold;

  logic             request_sync;
  logic             acknowledge;
  logic             fresh;

  // Repeat the transfer whenever the last one has closed
  assign capture = source_ready && !request && !acknowledge_sync;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_ready <= 1'b0;
      request      <= 1'b0;
    end else begin
      source_ready <= 1'b1;
      if (capture) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // Hold the snapshot without reset so that a reset never changes it under a capture
  always_ff @(posedge source_clk) begin
    if (capture) begin
      hold <= status;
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

  // Copy the snapshot on the request's rising edge. The first request seen after this
  // side's reset may carry a snapshot taken before or during the reset, so acknowledge it
  // without a copy and wait for one that the source captures afterwards.
  assign landed = request_sync && !acknowledge && fresh;

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      acknowledge <= 1'b0;
      copy_valid  <= 1'b0;
      fresh       <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (request_sync && !acknowledge) begin
        fresh <= 1'b1;
      end
      if (landed) begin
        copy_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge target_clk) begin
    if (landed) begin
      copy <= hold;
    end
  end

endmodule
