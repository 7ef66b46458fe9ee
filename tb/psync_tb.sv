// PSYNC top-level testbench

`timescale 1ns/1ps

module psync_tb;

  import psync_tb_pkg::*;

  // ports
  logic        clk_core;
  logic        clk_fe;
  logic        rst_core_n;
  logic        rst_fe_n;
  logic        fft_valid;
  logic        fft_sos;
  logic [47:0] fft_data;
  wire         fft_ready;
  logic        bs_valid;
  logic [7:0]  bs_structure;
  wire         res_offset_valid;
  wire  [7:0]  res_offset;
  wire         res_lock;
  wire         res_timing_valid;
  wire  [15:0] res_timing;
  logic        cfg_in_valid;
  logic        cfg_in_first;
  logic [31:0] cfg_in_data;
  wire         cfg_in_ready;
  wire         cfg_out_valid;
  logic        cfg_out_ready;
  wire  [31:0] cfg_out_data;
  wire         fe_corr_valid;
  wire  [23:0] fe_freq_corr;
  wire  [23:0] fe_time_corr;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  psync dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_fe           (clk_fe),
    .rst_fe_n         (rst_fe_n),
    .fft_valid        (fft_valid),
    .fft_ready        (fft_ready),
    .fft_sos          (fft_sos),
    .fft_data         (fft_data),
    .bs_valid         (bs_valid),
    .bs_structure     (bs_structure),
    .res_offset_valid (res_offset_valid),
    .res_offset       (res_offset),
    .res_lock         (res_lock),
    .res_timing_valid (res_timing_valid),
    .res_timing       (res_timing),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_first     (cfg_in_first),
    .cfg_in_data      (cfg_in_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .cfg_out_data     (cfg_out_data),
    .fe_corr_valid    (fe_corr_valid),
    .fe_freq_corr     (fe_freq_corr),
    .fe_time_corr     (fe_time_corr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // register map
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CONTROL   = 8'h01;
  localparam logic [7:0] REG_RANGE     = 8'h02;
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_GAINS     = 8'h04;
  localparam logic [7:0] REG_TABLE0    = 8'h08;
  localparam logic [7:0] REG_TABLE1    = 8'h09;
  localparam logic [7:0] REG_TGAIN0    = 8'h0A;
  localparam logic [7:0] REG_TGAIN1    = 8'h0B;
  localparam logic [7:0] REG_STATUS    = 8'h10;
  localparam logic [7:0] REG_RESULT    = 8'h11;
  localparam logic [7:0] REG_PEAK      = 8'h12;
  localparam logic [7:0] REG_FREQ_CORR = 8'h13;
  localparam logic [7:0] REG_TIME_CORR = 8'h14;

  localparam int ST_LOCK        = 0;
  localparam int ST_LOADED0     = 1;
  localparam int ST_LOADED1     = 2;
  localparam int ST_LOAD_ACTIVE = 3;
  localparam int ST_FRAME_BUSY  = 4;
  localparam int ST_SKIPPED     = 5;
  localparam int ST_CFG_ERROR   = 8;
  localparam int ST_BS_IGNORED  = 9;
  localparam int ST_CDC_PENDING = 10;

  localparam logic [31:0] GAINS_RESET     = 32'h0004141C;
  localparam logic [31:0] THRESHOLD_RESET = 32'h00010000;

  // kinds of configuration word, for the ready rules
  localparam int WORD_OTHER  = 0;
  localparam int WORD_READ   = 1;
  localparam int WORD_TABLE  = 2;

  // run settings
  string  test_name;
  real    core_period;
  real    fe_period;
  int     seed;
  int     lanes;
  int     corrupt_expected;
  longint cycle_limit;

  // bookkeeping
  longint core_cycle;
  longint fe_cycle;
  int     core_since_release;
  int     fe_since_release;
  int     errors;
  bit     finished;
  int     reset_epoch;
  int unsigned random_state;

  // handshakes seen at the last sample
  bit     fft_taken;
  bit     cfg_taken;
  int     cfg_word_kind;
  int     cfg_word_table;
  int     pending_table = -1;
  bit     out_stable_pending;
  logic [31:0] out_held_data;
  int     out_ready_mode;

  // carrier stream position
  int     stream_beat;
  int     beats_taken;
  bit     stream_last;
  longint last_carrier_cycle;

  // register shadow
  logic [31:0] shadow_control;
  logic [31:0] shadow_range;
  logic [31:0] shadow_threshold;
  logic [31:0] shadow_gains;
  logic [31:0] shadow_table [2];
  logic [31:0] shadow_tgain [2];
  bit          table_loaded [2];
  int          table_content [2];
  bit          expect_cfg_error;
  bit          expect_bs_ignored;
  int          frames_searched;

  // table images held by the bench
  localparam int CONTENT_NONE = 0;
  localparam int CONTENT_A    = 1;
  localparam int CONTENT_B    = 2;
  localparam int CONTENT_Z1   = 3;
  localparam int CONTENT_Z2   = 4;
  localparam int CONTENT_Z3   = 5;
  logic [31:0] table_image [6][TABLE_WORDS];

  // frame expected on res_*
  typedef struct {
    string          name;
    int             table_index;
    int             dx;
    int             noc;
    int             o_min;
    int             span;
    int             threshold;
    int             gain;
    logic [31:0]    gains;
    search_result_t result;
    int             reads;
    bit             model_loop;
    bit             model_first;
    bit             model_running;
    int             model_y_f;
    int             model_y_t;
    int             model_a_f;
    int             model_a_t;
  } frame_t;

  frame_t frame_queue [$];
  frame_t current;
  bit     current_active;
  longint offset_valid_cycle;
  longint frame_end_cycle;
  int     frames_done;
  int     frame_target;
  int     results_seen;
  bit     lock_may_clear;
  bit     table_busy_allowed [2];
  longint busy_clear_cycle;
  longint search_cycles_max;
  bit     measure_search;
  int     armed_table;
  int     armed_dx;
  int     timing_seen;
  int     search_starts_seen;
  int     search_time_checks;
  int     search_margin_max;
  longint load_header_cycle;
  longint load_second_cycle;
  longint load_done_cycle;
  bit     filler_on;
  bit     filler_busy;

  // loop filter state expected
  int     loop_a_f;
  int     loop_y_f;
  int     loop_a_t;
  int     loop_y_t;
  bit     case_aligned;

  // correction words on their way to clk_fe
  typedef struct {
    logic [23:0] f;
    logic [23:0] t;
    bit          may_lose;
    longint      deadline;
  } pair_t;

  pair_t       fe_queue [$];
  logic [23:0] fe_shown_f;
  logic [23:0] fe_shown_t;
  bit          fe_valid_last;
  int          fe_pulses;
  int          fe_delivered;

  // A pulse counts as taken at the clk_fe edge after its sample, and only if
  // rst_fe_n is still high there. A front-end reset that falls within two
  // clk_core cycles of that edge (before the core can have seen the
  // acknowledge) allows the same words once more after the release.
  bit          fe_sample_pulse;
  bit          fe_sample_repeat;
  pair_t       fe_sample_pair;
  bit          fe_taken_valid;
  realtime     fe_taken_time;
  pair_t       fe_taken_pair;
  bit          fe_repeat_ok;
  pair_t       fe_repeat_pair;
  int          fe_repeats;
  int          fe_cut_pulses;
  realtime     fe_reset_fall;

  // configuration replies
  typedef struct {
    int          ticket;
    logic [7:0]  addr;
    logic [31:0] value;
    logic [31:0] mask;
    string       what;
  } read_t;

  read_t       reply_queue [$];
  logic [31:0] reply_data [int];
  int          tickets;
  int          replies_done;

  // outputs at the previous sample
  logic [7:0]  last_res_offset;
  logic        last_res_lock;
  logic [15:0] last_res_timing;
  logic        last_offset_valid;
  logic        last_timing_valid;

  event core_sampled;
  event fe_sampled;

  // model case files
  logic [31:0] expected_raw [22];
  logic [63:0] store_file [STORE_WORDS];
  logic [31:0] file_table [TABLE_WORDS];

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t ns, cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // -------------------------------------------------------------------------
  // clocks and sampling
  //
  // Inputs change at the falling edge of their clock and everything is
  // sampled a quarter period before the rising edge, so the bench reads the
  // values that the design takes at that edge, also in a netlist without
  // delays.

  initial begin : core_clock
    real high, low;
    clk_core = 1'b0;
    wait (core_period > 0.0);
    high = core_period / 2.0;
    low  = core_period - high;
    #(2ns);
    forever begin
      clk_core = 1'b1;
      #(high * 1ns);
      clk_core = 1'b0;
      #(low / 2.0 * 1ns);
      core_sample();
      -> core_sampled;
      #((low - low / 2.0) * 1ns);
    end
  end

  initial begin : fe_clock
    real high;
    clk_fe = 1'b0;
    wait (fe_period > 0.0);
    high = fe_period / 2.0;
    #(3.1ns);
    forever begin
      clk_fe = 1'b1;
      #(high * 1ns);
      clk_fe = 1'b0;
      #(high / 2.0 * 1ns);
      fe_sample();
      -> fe_sampled;
      #((fe_period - high - high / 2.0) * 1ns);
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fe_cycles(int count);
    repeat (count) @(negedge clk_fe);
  endtask

  // -------------------------------------------------------------------------
  // monitors at the core sample point

  function automatic void core_sample();
    core_cycle++;
    if (!rst_core_n) core_since_release = -1;
    else if (core_since_release < 1000000) core_since_release++;

    fft_taken = fft_valid && fft_ready;
    cfg_taken = cfg_in_valid && cfg_in_ready;

    check_reset_outputs();
    check_ready_rules();
    check_result_ports();
    check_reply_port();
    check_scan();
    check_deadlines();

    if (fft_taken) begin
      beats_taken++;
      if (stream_last) last_carrier_cycle = core_cycle;
      if (armed_table >= 0 && stream_beat >= last_needed_beat(armed_dx)) begin
        table_busy_allowed[armed_table] = 1'b1;
        armed_table = -1;
      end
    end

    last_res_offset   = res_offset;
    last_res_lock     = res_lock;
    last_res_timing   = res_timing;
    last_offset_valid = res_offset_valid;
    last_timing_valid = res_timing_valid;

    if (cycle_limit > 0 && core_cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog: %0d cycles in test %s", cycle_limit, test_name));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  endfunction

  function automatic void check_reset_outputs();
    if (core_since_release >= 2) return;
    if (fft_ready || cfg_in_ready) fail("fft_ready or cfg_in_ready high in core reset");
    if (res_offset_valid || res_offset != 8'd0 || res_lock || res_timing_valid
        || res_timing != 16'd0)
      fail("res_* outputs not 0 in core reset");
    if (cfg_out_valid || cfg_out_data != 32'd0) fail("cfg_out outputs not 0 in core reset");
  endfunction

  // cfg_in_ready may only be low behind a waiting reply, or while a table word
  // of a table whose search may be running waits (the offered word or the last
  // one taken)
  function automatic void check_ready_rules();
    bit allowed;
    if (core_since_release < 4) return;
    if (!fft_ready) fail("fft_ready low out of reset");
    if (cfg_in_valid && !cfg_in_ready) begin
      allowed = reply_queue.size() > 0
                || (cfg_word_kind == WORD_TABLE && table_busy_allowed[cfg_word_table])
                || (pending_table >= 0 && table_busy_allowed[pending_table]);
      if (!allowed)
        fail($sformatf("cfg_in_ready low for word 0x%08h (first %0d) with no cause",
                       cfg_in_data, cfg_in_first));
    end
  endfunction

  function automatic void check_result_ports();
    if (core_since_release < 2) begin
      current_active = 1'b0;
      return;
    end

    // winning offset and lock
    if (res_offset_valid) begin
      if (last_offset_valid) fail("res_offset_valid high for more than one cycle");
      results_seen++;
      offset_valid_cycle = core_cycle;
      if (measure_search && last_carrier_cycle > 0
          && core_cycle - last_carrier_cycle > search_cycles_max)
        search_cycles_max = core_cycle - last_carrier_cycle;
      if (current_active) fail("res_offset_valid before the previous frame's res_timing_valid");
      check_search_time();
      if (frame_queue.size() == 0) begin
        fail($sformatf("res_offset_valid with no frame expected (offset %0d)",
                       $signed(res_offset)));
      end else begin
        current = frame_queue.pop_front();
        current_active = 1'b1;
        if (res_offset != current.result.o_star[7:0])
          fail($sformatf("%s: res_offset %0d, expected %0d", current.name,
                         $signed(res_offset), current.result.o_star));
        if (res_lock != current.result.lock)
          fail($sformatf("%s: res_lock %0d, expected %0d", current.name, res_lock,
                         current.result.lock));
      end
    end else begin
      if (res_offset != last_res_offset) fail("res_offset changed without res_offset_valid");
      if (res_lock && !last_res_lock) fail("res_lock rose without res_offset_valid");
      if (!res_lock && last_res_lock && !lock_may_clear)
        fail("res_lock fell without res_offset_valid or a skipped frame");
    end

    // fine timing and the loop step behind it
    if (res_timing_valid) begin
      timing_seen++;
      if (last_timing_valid) fail("res_timing_valid high for more than one cycle");
      if (!current_active) begin
        fail("res_timing_valid without res_offset_valid");
      end else begin
        if (core_cycle == offset_valid_cycle) fail("res_timing_valid with res_offset_valid");
        if ($signed(res_timing) != current.result.timing)
          fail($sformatf("%s: res_timing %0d, expected %0d", current.name,
                         $signed(res_timing), current.result.timing));
        loop_step();
        current_active = 1'b0;
        frame_end_cycle = core_cycle + 2;
      end
    end else if (res_timing != last_res_timing) begin
      fail("res_timing changed without res_timing_valid");
    end

    if (current_active && core_cycle - offset_valid_cycle >= 24) begin
      fail($sformatf("%s: no res_timing_valid within 24 cycles of res_offset_valid",
                     current.name));
      current_active = 1'b0;
    end

    if (frame_end_cycle != 0 && core_cycle >= frame_end_cycle) begin
      frame_end_cycle = 0;
      frames_done++;
      table_busy_allowed[0] = 1'b0;
      table_busy_allowed[1] = 1'b0;
    end
  endfunction

  // The result may come 13 cycles after the last read of the passes, and the
  // first read is allowed 2 cycles after search_start. search_start is seen
  // through a bind, which a netlist does not have, so there nothing is counted.
  function automatic void check_search_time();
    longint cycles;
    if (frame_queue.size() == 0 || search_starts_seen == psync_tb_pkg::search_starts) return;
    search_starts_seen = psync_tb_pkg::search_starts;
    cycles = longint'(($realtime + core_period / 4.0 - psync_tb_pkg::search_start_time)
                      / core_period + 0.5);
    search_time_checks++;
    if (cycles - frame_queue[0].reads > search_margin_max)
      search_margin_max = int'(cycles - frame_queue[0].reads);
    if (cycles > frame_queue[0].reads + 15)
      fail($sformatf("%s: result %0d cycles after search_start for %0d read cycles",
                     frame_queue[0].name, cycles, frame_queue[0].reads));
  endfunction

  // loop step of the frame whose timing was just seen
  function automatic void loop_step();
    int error_f, error_t;
    int zero_a_f, zero_y_f, zero_a_t, zero_y_t;
    pair_t pair;
    frames_searched++;
    if (!shadow_control[1]) return;
    error_f = 256 * current.result.o_star;
    error_t = current.result.timing;
    loop_channel(loop_a_f, loop_y_f, error_f, current.gains[7:4], current.gains[11:8],
                 current.gains[20]);
    loop_channel(loop_a_t, loop_y_t, error_t, current.gains[15:12], current.gains[19:16],
                 current.gains[21]);

    // The files start each case from a cleared loop, so a case run after
    // another one is compared through a step from zero.
    zero_a_f = 0;
    zero_y_f = 0;
    zero_a_t = 0;
    zero_y_t = 0;
    loop_channel(zero_a_f, zero_y_f, error_f, current.gains[7:4], current.gains[11:8],
                 current.gains[20]);
    loop_channel(zero_a_t, zero_y_t, error_t, current.gains[15:12], current.gains[19:16],
                 current.gains[21]);
    if (current.model_loop && current.model_running) begin
      check(loop_y_f == current.model_y_f && loop_y_t == current.model_y_t
            && loop_a_f == current.model_a_f && loop_a_t == current.model_a_t,
            $sformatf("%s: bench loop filter gives %0d %0d %0d %0d, the model file %0d %0d %0d %0d",
                      current.name, loop_y_f, loop_y_t, loop_a_f, loop_a_t, current.model_y_f,
                      current.model_y_t, current.model_a_f, current.model_a_t));
    end else if (current.model_loop && current.model_first) begin
      check(zero_y_f == current.model_y_f && zero_y_t == current.model_y_t
            && zero_a_f == current.model_a_f && zero_a_t == current.model_a_t,
            $sformatf("%s: bench loop step from zero gives %0d %0d %0d %0d, the model file %0d %0d %0d %0d",
                      current.name, zero_y_f, zero_y_t, zero_a_f, zero_a_t, current.model_y_f,
                      current.model_y_t, current.model_a_f, current.model_a_t));
    end

    pair.f = loop_y_f[23:0];
    pair.t = loop_y_t[23:0];
    pair.may_lose = 1'b0;
    pair.deadline = core_cycle + 60;
    fe_queue.push_back(pair);
    fe_repeat_ok = 1'b0;
  endfunction

  function automatic void check_reply_port();
    read_t entry;
    if (core_since_release < 2) begin
      out_stable_pending = 1'b0;
      return;
    end
    if (out_stable_pending && (!cfg_out_valid || cfg_out_data != out_held_data))
      fail("cfg_out_valid dropped or cfg_out_data changed before cfg_out_ready");
    out_stable_pending = cfg_out_valid && !cfg_out_ready;
    out_held_data = cfg_out_data;
    if (cfg_out_valid && cfg_out_ready) begin
      if (reply_queue.size() == 0) begin
        fail($sformatf("reply 0x%08h with no read outstanding", cfg_out_data));
      end else begin
        entry = reply_queue.pop_front();
        reply_data[entry.ticket] = cfg_out_data;
        replies_done = entry.ticket;
        if (entry.mask != 32'd0) begin
          if (corrupt_expected == 2 && entry.addr == REG_PEAK) entry.value ^= 32'd1;
          if ((cfg_out_data & entry.mask) != (entry.value & entry.mask))
            fail($sformatf("read 0x%02h (%s): 0x%08h, expected 0x%08h under mask 0x%08h",
                           entry.addr, entry.what, cfg_out_data, entry.value, entry.mask));
        end
      end
    end
  endfunction

  function automatic void check_scan();
    if (scan_out != 16'd0) fail("scan_out not 0 in functional mode");
  endfunction

  function automatic void check_deadlines();
    while (fe_queue.size() > 0 && fe_queue[0].deadline < core_cycle) begin
      if (!fe_queue[0].may_lose)
        fail($sformatf("correction words %0d %0d not delivered to clk_fe in time",
                       $signed(fe_queue[0].f), $signed(fe_queue[0].t)));
      void'(fe_queue.pop_front());
    end
  endfunction

  // -------------------------------------------------------------------------
  // monitors at the clk_fe sample point

  function automatic void fe_sample();
    bit matched;
    fe_cycle++;
    if (!rst_fe_n) fe_since_release = -1;
    else if (fe_since_release < 1000000) fe_since_release++;

    if (fe_since_release < 2) begin
      if (fe_corr_valid || fe_freq_corr != 24'd0 || fe_time_corr != 24'd0)
        fail("fe_* outputs not 0 in front-end reset");
      fe_shown_f = 24'd0;
      fe_shown_t = 24'd0;
      fe_valid_last = 1'b0;
      return;
    end

    if (fe_corr_valid) begin
      if (fe_valid_last) fail("fe_corr_valid high for more than one cycle");
      fe_pulses++;
      matched = 1'b0;
      while (fe_queue.size() > 0 && !matched) begin
        if (fe_queue[0].f == fe_freq_corr && fe_queue[0].t == fe_time_corr) begin
          fe_sample_pair = fe_queue.pop_front();
          matched = 1'b1;
        end else if (fe_queue[0].may_lose) begin
          void'(fe_queue.pop_front());
        end else begin
          break;
        end
      end
      if (matched) begin
        fe_delivered++;
        fe_sample_pulse = 1'b1;
      end else if (fe_repeat_ok && fe_repeat_pair.f == fe_freq_corr
                   && fe_repeat_pair.t == fe_time_corr) begin
        fe_repeats++;
        fe_repeat_ok = 1'b0;
        fe_sample_pulse  = 1'b1;
        fe_sample_repeat = 1'b1;
        fe_sample_pair   = fe_repeat_pair;
      end else begin
        fail($sformatf("fe_corr_valid with words %0d %0d that no waiting update holds",
                       $signed(fe_freq_corr), $signed(fe_time_corr)));
      end
      fe_shown_f = fe_freq_corr;
      fe_shown_t = fe_time_corr;
    end else if (fe_freq_corr != fe_shown_f || fe_time_corr != fe_shown_t) begin
      fail("fe_freq_corr or fe_time_corr changed without fe_corr_valid");
    end
    fe_valid_last = fe_corr_valid;
  endfunction

  // The edge after the sample takes the pulse, unless the front-end reset has
  // fallen in between: then the words are still owed.
  always @(posedge clk_fe) begin
    if (fe_sample_pulse) begin
      if (rst_fe_n) begin
        fe_taken_valid = 1'b1;
        fe_taken_time  = $realtime;
        fe_taken_pair  = fe_sample_pair;
      end else if (fe_sample_repeat) begin
        fe_repeats--;
        fe_repeat_ok = 1'b1;
        fe_pulses--;
      end else begin
        fe_queue.push_front(fe_sample_pair);
        fe_delivered--;
        fe_pulses--;
        fe_cut_pulses++;
      end
    end
    fe_sample_pulse  = 1'b0;
    fe_sample_repeat = 1'b0;
  end

  always @(negedge rst_fe_n) begin
    fe_reset_fall = $realtime;
    if (fe_taken_valid && $realtime - fe_taken_time < 2.0 * core_period) begin
      fe_repeat_ok   = 1'b1;
      fe_repeat_pair = fe_taken_pair;
    end
  end

  // words still owed to clk_fe get the length of a front-end reset added to
  // their time limit
  always @(posedge rst_fe_n) begin
    int extra;
    if (core_period > 0.0) begin
      extra = int'(($realtime - fe_reset_fall) / core_period) + 2;
      foreach (fe_queue[i]) fe_queue[i].deadline += extra;
    end
  end

  // -------------------------------------------------------------------------
  // reset of each domain, and what the bench expects from it

  function automatic void core_reset_effects();
    shadow_control   = 32'h3;
    shadow_range     = {20'd0, 4'(192 / (lanes > 0 ? lanes : 32)), 8'hA0};
    shadow_threshold = THRESHOLD_RESET;
    shadow_gains     = GAINS_RESET;
    shadow_table     = '{32'd0, 32'd0};
    shadow_tgain     = '{32'd0, 32'd0};
    table_loaded     = '{1'b0, 1'b0};
    table_busy_allowed = '{1'b0, 1'b0};
    expect_cfg_error  = 1'b0;
    expect_bs_ignored = 1'b0;
    frames_searched   = 0;
    frame_queue.delete();
    current_active  = 1'b0;
    frame_end_cycle = 0;
    loop_a_f = 0;
    loop_y_f = 0;
    loop_a_t = 0;
    loop_y_t = 0;
    foreach (fe_queue[i]) fe_queue[i].may_lose = 1'b1;
    reply_queue.delete();
    pending_table = -1;
    armed_table = -1;
    reset_epoch++;
  endfunction

  task automatic core_reset_pulse(int length);
    rst_core_n = 1'b0;
    core_reset_effects();
    core_cycles(length);
    rst_core_n = 1'b1;
  endtask

  task automatic fe_reset_pulse(int length);
    rst_fe_n = 1'b0;
    fe_cycles(length);
    @(negedge clk_core);
    rst_fe_n = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // configuration port

  task automatic cfg_send(logic [31:0] word, bit first, int kind = WORD_OTHER,
                          int table_index = 0);
    cfg_in_valid   = 1'b1;
    cfg_in_first   = first;
    cfg_in_data    = word;
    cfg_word_kind  = kind;
    cfg_word_table = table_index;
    do @(negedge clk_core); while (!cfg_taken);
    pending_table = (kind == WORD_TABLE) ? table_index : -1;
    cfg_in_valid  = 1'b0;
    cfg_in_first  = 1'b0;
    cfg_word_kind = WORD_OTHER;
  endtask

  function automatic logic [31:0] header(int opcode, int addr);
    return {4'(opcode), 4'd0, 8'(addr), 16'd0};
  endfunction

  // what a write does to the registers, by the register rules
  function automatic bit write_taken(logic [7:0] addr, logic [31:0] value);
    int o_min, passes, dx, noc;
    case (addr)
      REG_CONTROL: return 1'b1;
      REG_RANGE: begin
        o_min  = sign_extend(value[7:0], 8);
        passes = value[11:8];
        return passes >= 1 && o_min >= -96 && o_min + passes * lanes <= 96;
      end
      REG_THRESHOLD, REG_GAINS, REG_TGAIN0, REG_TGAIN1: return 1'b1;
      REG_TABLE0, REG_TABLE1: begin
        dx  = value[13:8];
        noc = value[30:16];
        return value == 32'd0 || (dx >= 3 && dx <= 32 && noc[0] && noc >= 3 && noc <= 27649);
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic reg_write(logic [7:0] addr, logic [31:0] value);
    cfg_send(header(1, addr), 1'b1);
    cfg_send(value, 1'b0);
    if (addr == REG_STATUS) begin
      if (value[ST_CFG_ERROR]) expect_cfg_error = 1'b0;
      if (value[ST_BS_IGNORED]) expect_bs_ignored = 1'b0;
    end else if (!write_taken(addr, value)) begin
      expect_cfg_error = 1'b1;
    end else begin
      case (addr)
        REG_CONTROL:   shadow_control   = value;
        REG_RANGE:     shadow_range     = value;
        REG_THRESHOLD: shadow_threshold = value;
        REG_GAINS:     shadow_gains     = value;
        REG_TABLE0:    shadow_table[0]  = value;
        REG_TABLE1:    shadow_table[1]  = value;
        REG_TGAIN0:    shadow_tgain[0]  = value;
        REG_TGAIN1:    shadow_tgain[1]  = value;
        default: ;
      endcase
    end
  endtask

  // read checked by the reply monitor, mask 0 checks nothing
  task automatic read_issue(logic [7:0] addr, logic [31:0] value, logic [31:0] mask,
                            string what, output int ticket);
    read_t entry;
    cfg_send(header(2, addr), 1'b1, WORD_READ);
    tickets++;
    entry.ticket = tickets;
    entry.addr   = addr;
    entry.value  = value;
    entry.mask   = mask;
    entry.what   = what;
    reply_queue.push_back(entry);
    ticket = tickets;
  endtask

  task automatic read_wait(int ticket, output logic [31:0] value);
    int epoch;
    longint start;
    epoch = reset_epoch;
    start = core_cycle;
    while (replies_done < ticket && reset_epoch == epoch && core_cycle - start < 2000)
      @(negedge clk_core);
    if (replies_done < ticket) begin
      if (reset_epoch == epoch) fail($sformatf("no reply for read %0d", ticket));
      value = 32'hxxxxxxxx;
    end else begin
      value = reply_data[ticket];
    end
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    int ticket;
    read_issue(addr, 32'd0, 32'd0, "", ticket);
    read_wait(ticket, value);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] value, logic [31:0] mask,
                            string what);
    int ticket;
    logic [31:0] data;
    read_issue(addr, value, mask, what, ticket);
    read_wait(ticket, data);
  endtask

  function automatic logic [31:0] range_reset();
    return {20'd0, 4'(192 / lanes), 8'hA0};
  endfunction

  function automatic logic [31:0] status_expected();
    logic [31:0] value;
    value = 32'd0;
    value[ST_LOCK]       = res_lock;
    value[ST_LOADED0]    = table_loaded[0];
    value[ST_LOADED1]    = table_loaded[1];
    value[ST_CFG_ERROR]  = expect_cfg_error;
    value[ST_BS_IGNORED] = expect_bs_ignored;
    value[31:16]         = 16'(frames_searched);
    return value;
  endfunction

  // STATUS with no frame, load or transfer in progress
  task automatic status_quiet(string what, bit skipped = 1'b0, int reason = 0);
    logic [31:0] value, mask;
    core_cycles(4);
    value = status_expected();
    mask  = 32'hFFFF_07FF;
    value[ST_SKIPPED] = skipped;
    if (skipped) value[7:6] = 2'(reason);
    else mask[7:6] = 2'b00;
    reg_expect(REG_STATUS, value, mask, what);
  endtask

  // table load packet
  task automatic table_load(int table_index, int content, int gap = 0);
    cfg_send(header(3, table_index), 1'b1);
    load_header_cycle = core_cycle;
    for (int w = 0; w < TABLE_WORDS; w++) begin
      cfg_send(table_image[content][w], 1'b0, WORD_TABLE, table_index);
      if (w == 0) table_loaded[table_index] = 1'b0;
      if (w == 1) load_second_cycle = core_cycle;
      if (gap > 0) core_cycles(gap);
    end
    table_loaded[table_index] = 1'b1;
    table_content[table_index] = content;
    load_done_cycle = core_cycle;
  endtask

  task automatic cfg_out_policy_loop();
    forever begin
      @(negedge clk_core);
      case (out_ready_mode)
        0: cfg_out_ready = 1'b1;
        1: cfg_out_ready = chance(60);
        default: cfg_out_ready = 1'b0;
      endcase
    end
  endtask

  // -------------------------------------------------------------------------
  // carrier stream

  task automatic fft_send(logic [47:0] data, bit sos);
    fft_valid = 1'b1;
    fft_data  = data;
    fft_sos   = sos;
    do @(negedge clk_core); while (!fft_taken);
    fft_valid = 1'b0;
    fft_sos   = 1'b0;
  endtask

  // beats first to last of the loaded symbol, with random gaps in fft_valid
  task automatic stream(int first, int last, bit sos, int gap_percent = 0,
                        bit mark_last = 1'b0);
    for (int beat = first; beat <= last; beat++) begin
      while (gap_percent > 0 && chance(gap_percent)) @(negedge clk_core);
      stream_beat = beat;
      stream_last = mark_last && beat == BEATS - 1;
      fft_send(psync_tb_pkg::symbol[beat], sos && beat == first);
    end
    stream_last = 1'b0;
  endtask

  // last beat that the store needs, for a frame of this Dx
  function automatic int last_needed_beat(int dx);
    return (30719 + dx) / 2;
  endfunction

  // other symbols between preambles, each with fft_sos
  task automatic filler_loop();
    int beat;
    beat = BEATS / 2;
    forever begin
      wait (filler_on);
      filler_busy = 1'b1;
      while (filler_on) begin
        fft_send(psync_tb_pkg::symbol[beat], beat == 0);
        beat = (beat + 1) % BEATS;
      end
      filler_busy = 1'b0;
    end
  endtask

  task automatic filler_stop();
    filler_on = 1'b0;
    wait (!filler_busy);
  endtask

  task automatic wait_beat(int beat);
    wait (stream_beat >= beat);
  endtask

  task automatic bs_pulse(logic [7:0] code);
    bs_valid     = 1'b1;
    bs_structure = code;
    @(negedge clk_core);
    bs_valid     = 1'b0;
    bs_structure = 8'd0;
  endtask

  // -------------------------------------------------------------------------
  // frames

  function automatic int table_of(logic [7:0] code);
    if (shadow_table[0] != 32'd0 && shadow_table[0][7:0] == code) return 0;
    if (shadow_table[1] != 32'd0 && shadow_table[1][7:0] == code) return 1;
    return -1;
  endfunction

  // settings copied at arming, and the store image of the symbol loaded now
  function automatic frame_t frame_settings(string name, int table_index);
    frame_t frame;
    frame.name        = name;
    frame.table_index = table_index;
    frame.dx          = shadow_table[table_index][13:8];
    frame.noc         = shadow_table[table_index][30:16];
    frame.gain        = shadow_tgain[table_index][11:0];
    frame.o_min       = sign_extend(shadow_range[7:0], 8);
    frame.span        = shadow_range[11:8] * lanes;
    frame.threshold   = shadow_threshold[24:0];
    frame.gains       = shadow_gains;
    frame.reads       = search_reads(frame.dx, frame.noc, frame.o_min, shadow_range[11:8], lanes);
    frame.model_loop  = 1'b0;
    frame.model_first = 1'b0;
    frame.model_running = 1'b0;
    make_products(frame.dx, frame.gains[3:0]);
    store_image_valid = 1'b1;
    return frame;
  endfunction

  function automatic search_result_t reference(frame_t frame);
    psync_tb_pkg::table_words = table_image[table_content[frame.table_index]];
    return search(frame.dx, frame.noc, frame.o_min, frame.span, frame.threshold, frame.gain);
  endfunction

  // result that a frame armed now would give
  function automatic search_result_t predict(logic [7:0] code);
    frame_t frame;
    frame = frame_settings("prediction", table_of(code));
    return reference(frame);
  endfunction

  // arm a frame whose result the bench computes
  task automatic arm_reference(string name, logic [7:0] code);
    frame_t frame;
    int table_index;
    table_index = table_of(code);
    if (table_index < 0) begin
      fail($sformatf("%s: code 0x%02h matches no table in the bench", name, code));
      return;
    end
    frame = frame_settings(name, table_index);
    frame.result = reference(frame);
    bs_pulse(code);
    armed_table = table_index;
    armed_dx    = frame.dx;
    frame_target = frames_done + 1;
    frame_queue.delete();
    frame_queue.push_back(frame);
  endtask

  // arm a frame that must be skipped at its search
  task automatic arm_skipped(string name, logic [7:0] code);
    frame_t frame;
    int table_index;
    table_index = table_of(code);
    frame = frame_settings(name, table_index < 0 ? 0 : table_index);
    bs_pulse(code);
    armed_table = table_index;
    armed_dx    = frame.dx;
    lock_may_clear = 1'b1;
    frame_queue.delete();
  endtask

  task automatic wait_frame_end(string what, int limit = 60000);
    longint start;
    start = core_cycle;
    while (frames_done < frame_target && core_cycle - start < limit) @(negedge clk_core);
    if (frames_done < frame_target)
      fail($sformatf("%s: frame did not end in %0d cycles", what, limit));
  endtask

  // correction transfer finished and the registers of the frame just ended
  task automatic check_frame_registers(string what);
    frame_t frame;
    frame = current;
    core_cycles(80);
    check(fe_queue.size() == 0, {what, ": correction words still waiting for clk_fe"});
    reg_expect(REG_RESULT, frame.result.result, 32'hFFFF_FFFF, {what, " RESULT"});
    reg_expect(REG_PEAK, frame.result.peak, 32'hFFFF_FFFF, {what, " PEAK"});
    reg_expect(REG_FREQ_CORR, loop_y_f, 32'hFFFF_FFFF, {what, " FREQ_CORR"});
    reg_expect(REG_TIME_CORR, loop_y_t, 32'hFFFF_FFFF, {what, " TIME_CORR"});
    status_quiet({what, " STATUS"});
  endtask

  // skipped frame with no result, lock clear and its reason in STATUS
  task automatic check_skip(string what, int reason);
    core_cycles(40);
    check(frame_queue.size() == 0 && !current_active, {what, ": frame still expected"});
    check(!res_lock, {what, ": res_lock set after a skipped frame"});
    status_quiet({what, " STATUS"}, 1'b1, reason);
    lock_may_clear = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // model cases

  string case_dir = "tests/cases/";

  task automatic load_symbol(string name);
    $readmemh({case_dir, "sym_", name, ".hex"}, psync_tb_pkg::symbol);
  endtask

  task automatic load_expected(string name);
    for (int i = 0; i < 22; i++) expected_raw[i] = 32'hxxxxxxxx;
    $readmemh({case_dir, "exp_", name, ".hex"}, expected_raw);
    for (int i = 0; i < 22; i++)
      if ($isunknown(expected_raw[i])) fail($sformatf("%s: expected file short", name));
  endtask

  function automatic int field(int index, int width, bit signed_field);
    return signed_field ? sign_extend(expected_raw[index], width) : int'(expected_raw[index]);
  endfunction

  // registers for a model case on one table
  task automatic configure_case(int table_index);
    int span;
    span = field(6, 8, 0);
    if (span % lanes != 0) fail($sformatf("case span %0d is no multiple of LANES", span));
    reg_write(table_index ? REG_TABLE1 : REG_TABLE0,
              {1'b0, 15'(field(3, 15, 0)), 2'b0, 6'(field(2, 6, 0)), 8'(field(1, 8, 0))});
    reg_write(table_index ? REG_TGAIN1 : REG_TGAIN0, field(4, 12, 0));
    reg_write(REG_RANGE, {20'd0, 4'(span / lanes), expected_raw[5][7:0]});
    reg_write(REG_THRESHOLD, field(7, 25, 0));
    reg_write(REG_GAINS, field(8, 22, 0));
    reg_write(REG_CONTROL, {30'd0, expected_raw[9][0], 1'b1});
  endtask

  // arm a frame of a model case with the settings in place
  task automatic arm_case(string case_name, int frame_number, bit cross_check = 1'b0);
    frame_t frame;
    search_result_t own;
    string name;
    int table_index;
    name = $sformatf("%s frame %0d", case_name, frame_number);
    load_expected($sformatf("%s_%0d", case_name, frame_number));
    table_index = table_of(field(1, 8, 0));
    if (table_index < 0) begin
      fail({name, ": no table holds its code"});
      return;
    end
    frame = frame_settings(name, table_index);
    check(frame.dx == field(2, 6, 0) && frame.noc == field(3, 15, 0)
          && frame.gain == field(4, 12, 0) && frame.o_min == field(5, 8, 1)
          && frame.span == field(6, 8, 0) && frame.threshold == field(7, 25, 0)
          && frame.gains[21:0] == expected_raw[8][21:0],
          {name, ": bench settings differ from the expected file"});
    frame.result.o_star = field(10, 8, 1);
    frame.result.lock   = expected_raw[11][0];
    frame.result.peak   = field(12, 25, 0);
    frame.result.c_i    = field(13, 24, 1);
    frame.result.c_q    = field(14, 24, 1);
    frame.result.theta  = field(15, 16, 1);
    frame.result.timing = field(16, 16, 1);
    frame.result.result = expected_raw[17];
    frame.model_loop    = 1'b1;
    frame.model_first   = frame_number == 0;
    if (frame_number == 0)
      case_aligned = loop_a_f == 0 && loop_y_f == 0 && loop_a_t == 0 && loop_y_t == 0;
    frame.model_running = case_aligned;
    frame.model_y_f     = field(18, 24, 1);
    frame.model_y_t     = field(19, 24, 1);
    frame.model_a_f     = field(20, 24, 1);
    frame.model_a_t     = field(21, 24, 1);
    if (corrupt_expected == 1 && frames_searched == 0) frame.result.o_star ^= 1;
    if (cross_check) begin
      own = reference(frame);
      check(own.o_star == frame.result.o_star && own.lock == frame.result.lock
            && own.peak == frame.result.peak && own.c_i == frame.result.c_i
            && own.c_q == frame.result.c_q && own.theta == frame.result.theta
            && own.timing == frame.result.timing && own.result == frame.result.result,
            $sformatf("%s: bench reference gives o %0d peak %0d C %0d %0d theta %0d, file o %0d peak %0d C %0d %0d theta %0d",
                      name, own.o_star, own.peak, own.c_i, own.c_q, own.theta,
                      frame.result.o_star, frame.result.peak, frame.result.c_i,
                      frame.result.c_q, frame.result.theta));
    end
    bs_pulse(field(1, 8, 0));
    armed_table = table_index;
    armed_dx    = frame.dx;
    frame_target = frames_done + 1;
    frame_queue.delete();
    frame_queue.push_back(frame);
  endtask

  // the model's store image against the bench's own products
  task automatic check_store_file(string name);
    int differ;
    $readmemh({case_dir, "store_", name, ".hex"}, store_file);
    differ = 0;
    for (int w = 0; w < STORE_WORDS; w++)
      if (store_file[w] !== store_image[w]) differ++;
    check(differ == 0, $sformatf("store_%s: %0d words differ from the bench's products",
                                 name, differ));
  endtask

  // one model frame from arming to its registers
  task automatic model_frame(string case_name, int frame_number, string symbol_name,
                             int gap_percent = 0, bit cross_check = 1'b0);
    load_symbol(symbol_name);
    arm_case(case_name, frame_number, cross_check);
    core_cycles(6);
    stream(0, BEATS - 1, 1'b1, gap_percent, 1'b1);
    wait_frame_end($sformatf("%s frame %0d", case_name, frame_number));
    check_frame_registers($sformatf("%s frame %0d", case_name, frame_number));
  endtask

  // -------------------------------------------------------------------------
  // bench-made structures
  //
  // Z1 and Z2 keep the central pilots of A and B, which fall on pilots of the
  // large structure. A symbol of A or B then locks them at its own offset
  // with a search of about 2,000 cycles. Z3 uses Dx 32 on any data.

  localparam logic [7:0] CODE_Z1 = 8'h5A;
  localparam logic [7:0] CODE_Z2 = 8'h6B;
  localparam logic [7:0] CODE_Z3 = 8'h7C;
  localparam logic [31:0] TABLE_Z1 = {1'b0, 15'd1201, 2'b0, 6'd3, CODE_Z1};
  localparam logic [31:0] TABLE_Z2 = {1'b0, 15'd1601, 2'b0, 6'd8, CODE_Z2};
  localparam logic [31:0] TABLE_Z3 = {1'b0, 15'd2049, 2'b0, 6'd32, CODE_Z3};
  localparam logic [7:0] CODE_P1 = 8'h15;
  localparam logic [7:0] CODE_P0 = 8'h03;
  localparam logic [31:0] TABLE_P1 = {1'b0, 15'd5, 2'b0, 6'd3, CODE_P1};
  localparam logic [31:0] TABLE_P0 = {1'b0, 15'd3, 2'b0, 6'd3, CODE_P0};

  function automatic void make_sub_table(int content, int source, int first_pair, int pairs);
    int m;
    for (int w = 0; w < TABLE_WORDS; w++) table_image[content][w] = 32'd0;
    for (int p = 0; p < pairs; p++) begin
      m = p + first_pair;
      table_image[content][p / 32][p % 32] = table_image[source][m / 32][m % 32];
    end
  endfunction

  task automatic load_table_images();
    for (int w = 0; w < TABLE_WORDS; w++) table_image[CONTENT_NONE][w] = 32'd0;
    $readmemh({case_dir, "table_a.hex"}, file_table);
    table_image[CONTENT_A] = file_table;
    $readmemh({case_dir, "table_b.hex"}, file_table);
    table_image[CONTENT_B] = file_table;
    // first pilots at bins 2,560 (A), 15,784 (Z1), 3,136 (B) and 15,584 (Z2)
    make_sub_table(CONTENT_Z1, CONTENT_A, (15784 - 2560) / 3, 400);
    make_sub_table(CONTENT_Z2, CONTENT_B, (15584 - 3136) / 8, 200);
    for (int w = 0; w < TABLE_WORDS; w++)
      table_image[CONTENT_Z3][w] = table_image[CONTENT_A][TABLE_WORDS - 1 - w];
  endtask

  // -------------------------------------------------------------------------
  // start-up

  task automatic start_up();
    logic [31:0] id;
    rst_core_n = 1'b1;
    rst_fe_n   = 1'b1;
    #(1ns);
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    core_reset_effects();
    core_cycles(4);
    fe_cycles(3);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fe_n   = 1'b1;
    core_cycles(4);
    reg_read(REG_ID, id);
    check(id[31:16] == 16'h5053 && id[7:0] == 8'h00, $sformatf("ID 0x%08h", id));
    lanes = id[15:8];
    check(lanes == 24 || lanes == 32 || lanes == 48, $sformatf("LANES %0d in ID", lanes));
    if (lanes == 0) lanes = 32;
    shadow_range = range_reset();
  endtask

  `include "psync_tb_tests.svh"

  // -------------------------------------------------------------------------
  // main

  initial begin : main
    real period;
    fft_valid     = 1'b0;
    fft_sos       = 1'b0;
    fft_data      = 48'd0;
    bs_valid      = 1'b0;
    bs_structure  = 8'd0;
    cfg_in_valid  = 1'b0;
    cfg_in_first  = 1'b0;
    cfg_in_data   = 32'd0;
    cfg_out_ready = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 16'd0;
    rst_core_n    = 1'b1;
    rst_fe_n      = 1'b1;
    core_cycle = 0;
    fe_cycle = 0;
    core_since_release = -1;
    fe_since_release = -1;
    errors = 0;
    finished = 1'b0;
    reset_epoch = 0;
    fft_taken = 1'b0;
    cfg_taken = 1'b0;
    cfg_word_kind = WORD_OTHER;
    cfg_word_table = 0;
    pending_table = -1;
    out_stable_pending = 1'b0;
    out_held_data = 32'd0;
    out_ready_mode = 0;
    stream_beat = 0;
    beats_taken = 0;
    stream_last = 1'b0;
    last_carrier_cycle = 0;
    table_content = '{CONTENT_NONE, CONTENT_NONE};
    current_active = 1'b0;
    offset_valid_cycle = 0;
    frame_end_cycle = 0;
    frames_done = 0;
    frame_target = 0;
    results_seen = 0;
    lock_may_clear = 1'b0;
    busy_clear_cycle = 0;
    search_cycles_max = 0;
    measure_search = 1'b0;
    armed_table = -1;
    armed_dx = 3;
    timing_seen = 0;
    search_starts_seen = 0;
    search_time_checks = 0;
    search_margin_max = -1000000;
    load_header_cycle = 0;
    load_second_cycle = 0;
    load_done_cycle = 0;
    filler_on = 1'b0;
    filler_busy = 1'b0;
    fe_shown_f = 24'd0;
    fe_shown_t = 24'd0;
    fe_valid_last = 1'b0;
    fe_pulses = 0;
    fe_delivered = 0;
    fe_sample_pulse = 1'b0;
    fe_sample_repeat = 1'b0;
    fe_taken_valid = 1'b0;
    fe_taken_time = 0;
    fe_repeat_ok = 1'b0;
    fe_repeats = 0;
    fe_cut_pulses = 0;
    fe_reset_fall = 0;
    tickets = 0;
    replies_done = 0;
    case_aligned = 1'b0;
    last_res_offset = 8'd0;
    last_res_lock = 1'b0;
    last_res_timing = 16'd0;
    last_offset_valid = 1'b0;
    last_timing_valid = 1'b0;
    lanes = 32;
    store_image_valid = 1'b0;
    store_words_checked = 0;
    dc_checks = 0;
    dc_dx_checked = '0;
    diff_words_checked = 0;
    lock_updates = 0;
    loop_order_checks = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period)) period = 8.333;
    if (!$value$plusargs("fe_period_ns=%f", fe_period)) fe_period = 18.084;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("corrupt=%d", corrupt_expected)) corrupt_expected = 0;
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0) random_state = 1;
    cycle_limit = 3_000_000;
    core_period = period;

    load_table_images();
    fork
      cfg_out_policy_loop();
      filler_loop();
    join_none

    start_up();
    run_test(test_name);
    core_cycles(100);
    finished = 1'b1;
    summary();
    $finish;
  end

  task automatic summary();
    $display("%0d core cycles, %0d results, %0d fe transfers", core_cycle, results_seen,
             fe_delivered);
    $display("bound checks: %0d store words, %0d DC products (Dx mask 0x%09h), %0d diff words, %0d loop steps",
             store_words_checked, dc_checks, dc_dx_checked, diff_words_checked,
             loop_order_checks);
    if (search_time_checks > 0)
      $display("search time checked on %0d frames, at most %0d cycles past the last read cycle count",
               search_time_checks, search_margin_max);
    if (frame_queue.size() != 0) fail($sformatf("%0d expected frames never gave a result",
                                                frame_queue.size()));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end
  endtask

endmodule
