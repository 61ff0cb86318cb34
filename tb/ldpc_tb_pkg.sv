// Decoder testbench package

`timescale 1ns/1ps

package ldpc_tb_pkg;

  // Register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONFIG        = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_SECTORS       = 12'h010;
  localparam logic [11:0] ADDR_FAILED        = 12'h014;
  localparam logic [11:0] ADDR_CLEAN         = 12'h018;
  localparam logic [11:0] ADDR_CORRECTED     = 12'h01C;
  localparam logic [11:0] ADDR_ITERATIONS    = 12'h020;
  localparam logic [11:0] ADDR_LENGTH_ERRORS = 12'h024;

  localparam logic [31:0] ID_VALUE     = 32'h4C44_5043;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0013;
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_0133;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;
  localparam logic [2:0] SIZE_BYTE    = 3'd0;
  localparam logic [2:0] SIZE_HALF    = 3'd1;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  // Sector geometry
  localparam int SECTOR_BEATS = 288;
  localparam int SECTOR_WORDS = 128;
  localparam int MAX_ITERATIONS = 24;
  localparam int COLUMNS = 144;

  // Storage limits
  localparam int MAX_SETS    = 6;
  localparam int MAX_SECTORS = 64;
  localparam int MAX_TAGS    = 2048;

  // Counter indexes, in register order
  localparam int COUNT_SECTORS       = 0;
  localparam int COUNT_FAILED        = 1;
  localparam int COUNT_CLEAN         = 2;
  localparam int COUNT_CORRECTED     = 3;
  localparam int COUNT_ITERATIONS    = 4;
  localparam int COUNT_LENGTH_ERRORS = 5;

  // Progress and errors
  int error_count;
  int error_limit;
  bit finished;

  // Clocks of the current run
  realtime core_period;
  realtime hclk_period;
  realtime drive_delay;
  int lanes;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("%t  ERROR  %s", $realtime, message);
    if (error_count == error_limit)
      $display("%t  ERROR  further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(string message);
    $display("%t  %s", $realtime, message);
  endfunction

  // Vector sets
  string       set_name   [MAX_SETS];
  int          set_count  [MAX_SETS];
  bit          set_has_alt[MAX_SETS];
  logic [31:0] set_config [MAX_SETS][2];
  logic [31:0] set_in     [MAX_SETS][MAX_SECTORS*SECTOR_BEATS];
  logic [63:0] set_out    [MAX_SETS][2][MAX_SECTORS*SECTOR_WORDS];
  logic [31:0] set_status [MAX_SETS][2][MAX_SECTORS];
  logic [31:0] set_end    [MAX_SETS][2][MAX_SECTORS];
  int          sets_loaded;

  logic [31:0] load_words32 [MAX_SECTORS*SECTOR_BEATS];
  logic [63:0] load_words64 [MAX_SECTORS*SECTOR_WORDS];
  logic [31:0] load_header  [3];

  localparam logic [31:0] FILL32 = 32'hDEAD_BEEF;
  localparam logic [63:0] FILL64 = 64'hDEAD_BEEF_FEED_F00D;

  function automatic void fill_load_buffers();
    foreach (load_words32[i]) load_words32[i] = FILL32;
    foreach (load_words64[i]) load_words64[i] = FILL64;
    foreach (load_header[i]) load_header[i] = FILL32;
  endfunction

  // Load one set of vectors from tests/cases and return its index
  function automatic int load_set(string name);
    int id;
    string base;
    int count;
    for (int s = 0; s < sets_loaded; s++)
      if (set_name[s] == name)
        return s;
    id = sets_loaded;
    sets_loaded++;
    set_name[id] = name;
    base = {"tests/cases/", name};

    fill_load_buffers();
    $readmemh({base, ".config.hex"}, load_header);
    if (load_header[1] === FILL32 || load_header[1] == 0 || load_header[1] > MAX_SECTORS) begin
      fail($sformatf("vector set %s: bad or missing config file", name));
      set_count[id] = 0;
      return id;
    end
    count = int'(load_header[1]);
    set_count[id] = count;
    set_config[id][0] = load_header[0] & CONFIG_MASK;
    set_config[id][1] = load_header[2] & CONFIG_MASK;
    set_has_alt[id] = load_header[2] != 0;

    $readmemh({base, ".in.hex"}, load_words32);
    if (load_words32[count*SECTOR_BEATS-1] === FILL32)
      fail($sformatf("vector set %s: input file shorter than %0d sectors", name, count));
    for (int i = 0; i < count*SECTOR_BEATS; i++)
      set_in[id][i] = load_words32[i];

    for (int which = 0; which < 2; which++) begin
      string prefix;
      if (which == 1 && !set_has_alt[id])
        break;
      prefix = (which == 0) ? base : {base, ".alt"};
      fill_load_buffers();
      $readmemh({prefix, ".out.hex"}, load_words64);
      if (load_words64[count*SECTOR_WORDS-1] === FILL64)
        fail($sformatf("vector set %s: %s.out.hex shorter than %0d sectors", name, prefix, count));
      for (int i = 0; i < count*SECTOR_WORDS; i++)
        set_out[id][which][i] = load_words64[i];
      $readmemh({prefix, ".status.hex"}, load_words32);
      if (load_words32[count-1] === FILL32)
        fail($sformatf("vector set %s: %s.status.hex shorter than %0d sectors", name, prefix, count));
      for (int i = 0; i < count; i++)
        set_status[id][which][i] = load_words32[i];
      fill_load_buffers();
      $readmemh({prefix, ".end.hex"}, load_words32);
      if (load_words32[count-1] === FILL32)
        fail($sformatf("vector set %s: %s.end.hex shorter than %0d sectors", name, prefix, count));
      for (int i = 0; i < count; i++)
        set_end[id][which][i] = load_words32[i];
    end

    note($sformatf("loaded vector set %s: %0d sectors, CONFIG 0x%03h%s", name, count, set_config[id][0],
                   set_has_alt[id] ? $sformatf(", alternative 0x%03h", set_config[id][1]) : ""));
    return id;
  endfunction

  function automatic logic [31:0] in_beat(int set, int sector, int beat);
    return set_in[set][sector*SECTOR_BEATS + beat];
  endfunction

  function automatic logic [63:0] channel_word(int set, int sector, int column);
    return {in_beat(set, sector, 2*column + 1), in_beat(set, sector, 2*column)};
  endfunction

  function automatic logic [63:0] out_word(int set, int which, int sector, int column);
    return set_out[set][which][sector*SECTOR_WORDS + column];
  endfunction

  function automatic logic [31:0] status_word(int set, int which, int sector);
    return set_status[set][which][sector];
  endfunction

  // Decoder slot whose update ends decoding, with two idle slots after each iteration
  function automatic int end_slot(int set, int which, int sector);
    logic [31:0] word;
    word = set_end[set][which][sector];
    return (int'(word[28:24]) - 1) * (COLUMNS + 2) + int'(word[7:0]);
  endfunction

  function automatic int status_iterations(logic [31:0] status);
    return int'(status[28:24]);
  endfunction

  function automatic bit status_fail(logic [31:0] status);
    return status[31];
  endfunction

  function automatic int status_corrected(logic [31:0] status);
    return int'(status[13:0]);
  endfunction

  function automatic int popcount64(logic [63:0] value);
    int n;
    n = 0;
    for (int i = 0; i < 64; i++)
      n += int'(value[i]);
    return n;
  endfunction

  // Configuration code used by the shadow tracker
  function automatic int config_code(logic [31:0] value);
    return int'({value[8], value[5:4], value[1:0]});
  endfunction

  // Shadow configuration tracker: each segment holds the set of values the
  // decoder's shadow copy may hold from its start time on
  realtime     shadow_start   [$];
  logic [31:0] shadow_possible[$];
  logic [31:0] config_model;
  realtime     core_release_time;
  bit          core_in_reset;

  function automatic logic [31:0] shadow_now();
    return shadow_possible[shadow_possible.size()-1];
  endfunction

  function automatic void shadow_set(realtime t, logic [31:0] possible);
    shadow_start.push_back(t);
    shadow_possible.push_back(possible);
  endfunction

  function automatic void shadow_add(realtime t, logic [31:0] value);
    shadow_set(t, shadow_now() | (32'd1 << config_code(value)));
  endfunction

  function automatic void shadow_settle(realtime t, logic [31:0] value);
    logic [31:0] single;
    single = 32'd1 << config_code(value);
    if (shadow_now() != single)
      shadow_set(t, single);
  endfunction

  // Collect every value the shadow may have held between two times
  function automatic logic [31:0] shadow_between(realtime from_time, realtime to_time);
    logic [31:0] possible;
    int n;
    possible = 0;
    n = shadow_start.size();
    for (int i = 0; i < n; i++) begin
      realtime seg_end;
      seg_end = (i + 1 < n) ? shadow_start[i+1] : to_time + 1.0;
      if (shadow_start[i] <= to_time && seg_end > from_time)
        possible |= shadow_possible[i];
    end
    return possible;
  endfunction

  // Sector records, one per stream job
  int          tag_set       [MAX_TAGS];
  int          tag_sector    [MAX_TAGS];
  int          tag_beats     [MAX_TAGS];
  realtime     tag_first_in  [MAX_TAGS];
  realtime     tag_last_in   [MAX_TAGS];
  realtime     tag_end_in    [MAX_TAGS];
  realtime     tag_first_out [MAX_TAGS];
  realtime     tag_last_out  [MAX_TAGS];
  bit          tag_started   [MAX_TAGS];
  bit          tag_complete  [MAX_TAGS];
  bit          tag_dropped   [MAX_TAGS];
  bit          tag_delivered [MAX_TAGS];
  int          tag_mask      [MAX_TAGS];
  int          tag_iterations[MAX_TAGS];
  bit          tag_fail      [MAX_TAGS];
  int          tag_corrected [MAX_TAGS];
  int          next_tag;
  int          delivered_tags[$];

  // Stream source jobs
  typedef struct {
    int      tag;
    int      set;
    int      sector;
    int      beats;
    int      gap_percent;
    realtime not_before;
  } source_job_t;

  source_job_t source_jobs[$];
  bit          source_busy;
  int          source_gap_percent;

  // Expected sectors in output order
  int expect_queue[$];

  // Output stream modes
  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALL  = 2;
  localparam int SINK_HOLDS  = 3;
  localparam int SINK_TOGGLE = 4;
  int sink_mode;
  int sink_ready_percent;
  bit sink_hold;
  int hold_columns[$];
  int hold_length;

  function automatic int queue_sector(int set, int sector, int beats = SECTOR_BEATS,
                                      int gap_percent = -1, realtime not_before = 0.0);
    source_job_t job;
    int tag;
    tag = next_tag;
    next_tag++;
    if (next_tag >= MAX_TAGS) begin
      fail("bench: out of sector records");
      next_tag = 0;
    end
    if (sector >= set_count[set])
      fail($sformatf("bench: sector %0d outside set %s", sector, set_name[set]));
    tag_set[tag] = set;
    tag_sector[tag] = sector;
    tag_beats[tag] = beats;
    tag_started[tag] = 0;
    tag_complete[tag] = 0;
    tag_dropped[tag] = 0;
    tag_delivered[tag] = 0;
    tag_mask[tag] = 0;
    tag_first_in[tag] = 0.0;
    tag_last_in[tag] = 0.0;
    tag_end_in[tag] = 0.0;
    tag_first_out[tag] = 0.0;
    tag_last_out[tag] = 0.0;
    tag_iterations[tag] = 0;
    tag_fail[tag] = 0;
    tag_corrected[tag] = 0;
    job.tag = tag;
    job.set = set;
    job.sector = sector;
    job.beats = beats;
    job.gap_percent = (gap_percent < 0) ? source_gap_percent : gap_percent;
    job.not_before = not_before;
    source_jobs.push_back(job);
    return tag;
  endfunction

  function automatic bit tag_finished(int tag);
    return tag_delivered[tag] || tag_dropped[tag] || (tag_complete[tag] && tag_beats[tag] < SECTOR_BEATS);
  endfunction

  function automatic bit traffic_idle();
    return source_jobs.size() == 0 && !source_busy && expect_queue.size() == 0;
  endfunction

  // Expected result of a sector under the configurations its shadow may have held
  function automatic int allowed_results(int tag, realtime load_from, realtime load_to);
    logic [31:0] possible;
    int set;
    int sector;
    int mask;
    set = tag_set[tag];
    sector = tag_sector[tag];
    possible = shadow_between(load_from, load_to);
    mask = 0;
    if (status_iterations(status_word(set, 0, sector)) == 0)
      return set_has_alt[set] ? 3 : 1;
    if (possible[config_code(set_config[set][0])])
      mask |= 1;
    if (set_has_alt[set] && possible[config_code(set_config[set][1])])
      mask |= 2;
    for (int c = 0; c < 32; c++)
      if (possible[c] && c != config_code(set_config[set][0]) &&
          !(set_has_alt[set] && c == config_code(set_config[set][1])))
        fail($sformatf("bench: sector %0d of %s may load configuration code %0d, which has no expected result",
                       sector, set_name[set], c));
    return mask;
  endfunction

  // Counter histories: each snapshot holds the lowest and highest count that
  // the events up to its time allow
  typedef logic [5:0][31:0] counter_set_t;
  realtime      counter_time[$];
  counter_set_t counter_low [$];
  counter_set_t counter_high[$];
  realtime      hreset_release_time;

  function automatic void counter_clear(realtime t);
    counter_time.push_back(t);
    counter_low.push_back('0);
    counter_high.push_back('0);
  endfunction

  function automatic void counter_add(realtime t, int index, int low_delta, int high_delta);
    counter_set_t low;
    counter_set_t high;
    low = counter_low[counter_low.size()-1];
    high = counter_high[counter_high.size()-1];
    low[index] = low[index] + low_delta;
    high[index] = high[index] + high_delta;
    counter_time.push_back(t);
    counter_low.push_back(low);
    counter_high.push_back(high);
  endfunction

  function automatic logic [31:0] counter_current(int index);
    return counter_low[counter_low.size()-1][index];
  endfunction

  // Check a counter read against every value the window of 32 hclk cycles allows
  function automatic bit counter_read_ok(int index, logic [31:0] value, realtime t, output string range_text);
    realtime from_time;
    logic [31:0] lowest;
    logic [31:0] highest;
    int n;
    from_time = t - 32.0 * hclk_period;
    lowest = '1;
    highest = '0;
    n = counter_time.size();
    for (int i = 0; i < n; i++) begin
      realtime seg_end;
      seg_end = (i + 1 < n) ? counter_time[i+1] : t + 1.0;
      if (counter_time[i] <= t && seg_end > from_time) begin
        if (counter_low[i][index] < lowest)
          lowest = counter_low[i][index];
        if (counter_high[i][index] > highest)
          highest = counter_high[i][index];
      end
    end
    range_text = $sformatf("%0d to %0d", lowest, highest);
    if (value >= lowest && value <= highest)
      return 1;
    if (value == 0 && t < hreset_release_time + 34.0 * hclk_period) begin
      range_text = {range_text, " or 0 after hresetn"};
      return 1;
    end
    return 0;
  endfunction

  // Bench state at time zero, set explicitly because gate-level runs fill
  // uninitialised variables with random values
  function automatic void init(realtime core_ns, realtime hclk_ns);
    error_count = 0;
    error_limit = 30;
    finished = 0;
    core_period = core_ns;
    hclk_period = hclk_ns;
    drive_delay = 1.0;
    lanes = 64;
    sets_loaded = 0;
    next_tag = 0;
    source_jobs.delete();
    source_busy = 0;
    source_gap_percent = 0;
    expect_queue.delete();
    delivered_tags.delete();
    sink_mode = SINK_READY;
    sink_ready_percent = 100;
    sink_hold = 0;
    hold_columns.delete();
    hold_length = 0;
    shadow_start.delete();
    shadow_possible.delete();
    shadow_set(0.0, 32'd1 << config_code(CONFIG_RESET));
    config_model = CONFIG_RESET;
    core_release_time = 0.0;
    core_in_reset = 1;
    counter_time.delete();
    counter_low.delete();
    counter_high.delete();
    counter_clear(0.0);
    hreset_release_time = 0.0;
  endfunction

endpackage
