// Channel slot control

module sector_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       sector_begin,
  input  logic       sector_drop,
  input  logic       test_done,
  input  logic       test_zero,
  input  logic       syndrome_full,
  output logic       slot_free,
  output logic [1:0] arrive_slot,

  output logic       load,
  output logic       start,
  input  logic       busy,
  input  logic       done,
  input  logic [4:0] result_iterations,
  input  logic       result_fail,
  input  logic       writes_pending,

  input  logic       drain_ready,
  input  logic       drain_last_read,
  output logic       drain_start,
  output logic [1:0] drain_slot,
  output logic       drain_clean,
  output logic [4:0] drain_iterations,
  output logic       drain_fail
);

  typedef enum logic [2:0] {
    FREE,
    ARRIVING,
    WAITING,
    LOADED,
    DECODING,
    DECODED,
    DRAINING
  } slot_state_t;

  slot_state_t state [3];
  logic        clean [3];
  logic [4:0]  iterations [3];
  logic        fail [3];

  logic [1:0]  arrive_pointer;
  logic [1:0]  drain_pointer;
  logic [1:0]  syndrome_slot;
  logic [1:0]  decode_slot;
  logic        array_loaded;
  logic        engine_active;

  logic        noisy_drain_open;
  logic        load_now;
  logic        start_now;
  logic        drain_now;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Look for a decoded sector that has not finished its drain reads
  always_comb begin
    noisy_drain_open = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (state[s] == DECODED || (state[s] == DRAINING && !clean[s])) begin
        noisy_drain_open = 1'b1;
      end
    end
  end

  // Decide load, start and drain one cycle ahead of their pulses
  assign load_now  = syndrome_full && !test_done && !load && !array_loaded && !engine_active && !busy;
  assign start_now = array_loaded && !engine_active && !busy && !noisy_drain_open;
  assign drain_now = drain_ready && !drain_start
                  && ((state[drain_pointer] == WAITING && clean[drain_pointer])
                   || (state[drain_pointer] == DECODED && !busy && !writes_pending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load        <= 1'b0;
      start       <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      load        <= load_now;
      start       <= start_now;
      drain_start <= drain_now;
    end
  end

  // Track the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_loaded  <= 1'b0;
      engine_active <= 1'b0;
      syndrome_slot <= '0;
      decode_slot   <= '0;
    end else begin
      if (test_done && !test_zero) begin
        syndrome_slot <= arrive_pointer;
      end
      if (load_now) begin
        array_loaded <= 1'b1;
        decode_slot  <= syndrome_slot;
      end else if (start_now) begin
        array_loaded <= 1'b0;
      end
      if (start_now) begin
        engine_active <= 1'b1;
      end else if (done) begin
        engine_active <= 1'b0;
      end
    end
  end

  // Step the arrival and drain pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_pointer <= '0;
      drain_pointer  <= '0;
    end else begin
      if (test_done) begin
        arrive_pointer <= next_slot(arrive_pointer);
      end
      if (drain_last_read) begin
        drain_pointer <= next_slot(drain_pointer);
      end
    end
  end

  // Move each slot through its states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        state[s] <= FREE;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (arrive_pointer == 2'(s) && sector_drop) begin
          state[s] <= FREE;
        end else if (arrive_pointer == 2'(s) && sector_begin) begin
          state[s] <= ARRIVING;
        end else if (arrive_pointer == 2'(s) && test_done) begin
          state[s] <= WAITING;
        end else if (syndrome_slot == 2'(s) && load_now) begin
          state[s] <= LOADED;
        end else if (decode_slot == 2'(s) && start_now) begin
          state[s] <= DECODING;
        end else if (decode_slot == 2'(s) && done && state[s] == DECODING) begin
          state[s] <= DECODED;
        end else if (drain_pointer == 2'(s) && drain_now) begin
          state[s] <= DRAINING;
        end else if (drain_pointer == 2'(s) && drain_last_read) begin
          state[s] <= FREE;
        end
      end
    end
  end

  // Keep each slot's status
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (arrive_pointer == 2'(s) && test_done) begin
        clean[s]      <= test_zero;
        iterations[s] <= '0;
        fail[s]       <= 1'b0;
      end else if (decode_slot == 2'(s) && done && state[s] == DECODING) begin
        iterations[s] <= result_iterations;
        fail[s]       <= result_fail;
      end
    end
  end

  // Hand the oldest sector to the drain
  always_ff @(posedge clk) begin
    if (drain_now) begin
      drain_slot       <= drain_pointer;
      drain_clean      <= clean[drain_pointer];
      drain_iterations <= iterations[drain_pointer];
      drain_fail       <= fail[drain_pointer];
    end
  end

  assign slot_free   = state[arrive_pointer] == FREE;
  assign arrive_slot = arrive_pointer;

endmodule
