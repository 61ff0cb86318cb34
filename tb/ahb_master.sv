// AHB-Lite master, interconnect and register checker

`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import ldpc_tb_pkg::*;

  typedef struct {
    int          id;
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          waits;
  } transfer_t;

  localparam int MAX_IDS = 65536;

  transfer_t   pending[$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_busy;
  bit          data_busy;
  bit          data_ours;
  bit          data_early;
  int          other_waits;
  bit          other_ready;
  int          next_id;
  bit          done    [MAX_IDS];
  bit          aborted [MAX_IDS];
  logic [31:0] result  [MAX_IDS];

  int          reset_count;
  int          sample_resets;
  bit          sampled_reset;
  bit          sampled_ready;
  logic        sampled_hreadyout;
  logic [31:0] sampled_hrdata;
  logic        sampled_hresp;
  int          edges_since_release;
  int          low_cycles;
  realtime     last_config_change;
  bit          idle_garbage;

  // Route hready from the slave that owns the data phase
  assign hready = data_ours ? hreadyout : other_ready;

  // Return the register file to its reset state at hresetn
  initial reset_count = 0;
  always @(negedge hresetn) begin
    reset_count++;
    config_model = CONFIG_RESET;
    shadow_add($realtime, CONFIG_RESET);
  end

  always @(posedge hresetn)
    hreset_release_time = $realtime;

  // Queue a transfer and return its id
  function automatic int queue(bit sel, logic [1:0] trans, bit write, logic [2:0] size,
                               logic [11:0] addr, logic [31:0] wdata, int waits = 0);
    transfer_t t;
    t.id = next_id;
    next_id = (next_id + 1) % MAX_IDS;
    t.sel = sel;
    t.trans = trans;
    t.write = write;
    t.size = size;
    t.addr = addr;
    t.wdata = wdata;
    t.waits = waits;
    done[t.id] = 0;
    aborted[t.id] = 0;
    pending.push_back(t);
    return t.id;
  endfunction

  task automatic wait_id(int id);
    while (!done[id] && !aborted[id])
      @(posedge hclk);
    #(drive_delay);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = SIZE_WORD);
    int id;
    id = queue(1, TRANS_NONSEQ, 1, size, addr, data);
    wait_id(id);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = SIZE_WORD);
    int id;
    id = queue(1, TRANS_NONSEQ, 0, size, addr, $urandom);
    wait_id(id);
    data = result[id];
  endtask

  task automatic wait_idle();
    while (pending.size() != 0 || address_busy || data_busy)
      @(posedge hclk);
    #(drive_delay);
  endtask

  // Byte lanes of a transfer
  function automatic logic [3:0] lanes_of(logic [2:0] size, logic [1:0] offset);
    case (size)
      SIZE_BYTE: return 4'b0001 << offset;
      SIZE_HALF: return offset[1] ? 4'b1100 : 4'b0011;
      default:   return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] lane_mask(logic [3:0] lanes);
    return {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
  endfunction

  // Apply a completed write to the register model
  task automatic model_write(transfer_t t);
    logic [31:0] mask;
    logic [31:0] value;
    if (t.addr[11:2] != ADDR_CONFIG[11:2])
      return;
    mask = lane_mask(lanes_of(t.size, t.addr[1:0]));
    value = ((config_model & ~mask) | (t.wdata & mask)) & CONFIG_MASK;
    if (value != config_model) begin
      config_model = value;
      last_config_change = $realtime;
      shadow_add($realtime, value);
    end
  endtask

  // Check a completed read against the register model
  task automatic model_read(transfer_t t, logic [31:0] data, realtime capture_time);
    logic [31:0] mask;
    logic [31:0] expected;
    string range_text;
    int index;
    mask = lane_mask(lanes_of(t.size, t.addr[1:0]));
    case (t.addr[11:2])
      ADDR_ID[11:2]:
        expected = ID_VALUE;
      ADDR_CONFIG[11:2]:
        expected = config_model;
      ADDR_STATUS[11:2]: begin
        expected = {31'd0, data[0]};
        if (mask[0] && !data[0] && capture_time <= last_config_change + 2.1 * hclk_period)
          fail($sformatf("STATUS read %0.1f hclk cycles after a CONFIG write shows config_pending low before the handshake could land",
                         (capture_time - last_config_change) / hclk_period));
        if (mask[0] && !data[0] && capture_time <= hreset_release_time + 2.5 * hclk_period)
          fail("STATUS read in the first cycles after hresetn shows config_pending low");
        if (mask[0] && !data[0] && !core_in_reset && capture_time > core_release_time + 8.0 * hclk_period &&
            capture_time > hreset_release_time + 2.5 * hclk_period)
          shadow_settle($realtime, config_model);
      end
      ADDR_SECTORS[11:2], ADDR_FAILED[11:2], ADDR_CLEAN[11:2], ADDR_CORRECTED[11:2],
      ADDR_ITERATIONS[11:2], ADDR_LENGTH_ERRORS[11:2]: begin
        index = int'(t.addr[11:2]) - int'(ADDR_SECTORS[11:2]);
        if (mask != 32'hFFFF_FFFF)
          return;
        if (!counter_read_ok(index, data, $realtime, range_text))
          fail($sformatf("counter at 0x%03h reads %0d, expected %s", t.addr, data, range_text));
        return;
      end
      default:
        expected = 0;
    endcase
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h (size %0d) returned 0x%08h, expected 0x%08h in lanes 0x%08h",
                     t.addr, t.size, data, expected, mask));
  endtask

  // Drive the address phase, or an idle cycle with random contents
  task automatic drive_address();
    if (address_busy) begin
      hsel = address_phase.sel;
      haddr = address_phase.addr;
      htrans = address_phase.trans;
      hwrite = address_phase.write;
      hsize = address_phase.size;
    end else if (idle_garbage) begin
      hsel = $urandom_range(1);
      haddr = ($urandom_range(1)) ? ADDR_CONFIG : 12'($urandom);
      htrans = ($urandom_range(3) == 0) ? TRANS_BUSY : TRANS_IDLE;
      hwrite = $urandom_range(1);
      hsize = 3'($urandom);
    end else begin
      hsel = 1'b0;
      haddr = '0;
      htrans = TRANS_IDLE;
      hwrite = 1'b0;
      hsize = SIZE_WORD;
    end
  endtask

  realtime capture_time;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = '0;
    other_ready = 1'b1;
    data_ours = 1'b0;
    data_early = 0;
    address_busy = 0;
    data_busy = 0;
    other_waits = 0;
    next_id = 0;
    low_cycles = 0;
    edges_since_release = 0;
    last_config_change = -1.0e9;
    idle_garbage = 1;
    capture_time = 0.0;
    pending.delete();
    forever begin
      // Sample the slave half a cycle before the edge
      @(negedge hclk);
      sampled_ready = hready;
      sampled_hreadyout = hreadyout;
      sampled_hrdata = hrdata;
      sampled_hresp = hresp;
      sampled_reset = !hresetn;
      sample_resets = reset_count;
      if ($realtime > 0.5) begin
        if (sampled_hresp !== 1'b0)
          fail("hresp is not OKAY");
        if (sampled_hreadyout !== 1'b1) begin
          low_cycles++;
          if (sampled_reset)
            fail("hreadyout low while hresetn is asserted");
          else if (!(data_busy && data_ours && data_early))
            fail("hreadyout low outside the data phase of a transfer captured just after hresetn");
          else if (low_cycles > 4)
            fail("hreadyout low for more than four cycles after hresetn");
        end else begin
          low_cycles = 0;
        end
      end

      @(posedge hclk);
      if (!hresetn || reset_count != sample_resets) begin
        if (address_busy)
          aborted[address_phase.id] = 1;
        if (data_busy)
          aborted[data_phase.id] = 1;
        address_busy = 0;
        data_busy = 0;
        data_ours = 0;
        data_early = 0;
        edges_since_release = 0;
      end else begin
        if (edges_since_release < 1000)
          edges_since_release++;
        if (sampled_ready) begin
          // Complete the data phase
          if (data_busy) begin
            if (data_ours && data_phase.trans[1]) begin
              if (data_phase.write)
                model_write(data_phase);
              else
                model_read(data_phase, sampled_hrdata, capture_time);
            end
            result[data_phase.id] = sampled_hrdata;
            done[data_phase.id] = 1;
          end
          // Move the address phase on
          data_busy = address_busy;
          data_phase = address_phase;
          data_ours = address_busy ? address_phase.sel : hsel;
          data_early = address_busy && address_phase.sel && address_phase.trans[1] && edges_since_release <= 4;
          other_waits = address_busy ? address_phase.waits : 0;
          capture_time = $realtime;
          address_busy = 0;
        end else if (!data_ours && other_waits > 0) begin
          other_waits--;
        end
      end

      #(drive_delay);
      if (hresetn && !address_busy && pending.size() != 0) begin
        address_phase = pending.pop_front();
        address_busy = 1;
      end
      drive_address();
      hwdata = (data_busy && data_phase.write) ? data_phase.wdata : $urandom;
      other_ready = data_ours ? 1'($urandom_range(1)) : (other_waits == 0);
    end
  end

endmodule
