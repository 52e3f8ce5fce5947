// ds_fec top-level testbench

module ds_fec_tb;

  localparam int SC_DEPTH = 65536;
  localparam int BEAT_DEPTH = 16384;
  localparam int CODEWORD_DEPTH = 256;
  localparam int PROFILE_WORDS = 512;
  localparam int DONE_DEPTH = 1024;
  localparam int CFG_TIMEOUT = 3000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 8;

  // A lone codeword must leave within this many core cycles of its last subcarrier.
  localparam longint LONE_LATENCY_LIMIT = 14000;

  // Arrival interval of a codeword at 4096-QAM, and the length of each MAC back-pressure hold
  localparam int CODEWORD_TIME = 8400;
  localparam int HOLD_CYCLES = 3 * CODEWORD_TIME;

  localparam logic [31:0] ID_VALUE = 32'h0FEC_0001;
  localparam logic [63:0] SC_EMPTY = '1;
  localparam logic [71:0] BEAT_EMPTY = '1;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_PROFILE_ADDRESS = 16'h0010;
  localparam logic [15:0] ADDR_PROFILE_DATA = 16'h0020;
  localparam logic [15:0] ADDR_PROFILE_COMMIT = 16'h0040;
  localparam logic [15:0] ADDR_CODEWORDS = 16'h0080;
  localparam logic [15:0] ADDR_FAILED = 16'h0084;
  localparam logic [15:0] ADDR_CORRECTED = 16'h0088;
  localparam logic [15:0] ADDR_STALL_CYCLES = 16'h008C;
  localparam logic [15:0] ADDR_BANK_CONFLICTS = 16'h0090;
  localparam logic [15:0] ADDR_LAST_CODEWORD_CYCLES = 16'h0094;

  // Clocks, resets and ports

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic sc_valid = 1'b0;
  logic sc_ready;
  logic [11:0] sc_i = '0;
  logic [11:0] sc_q = '0;
  logic [7:0] sc_reliability = '0;
  logic [1:0] sc_profile = '0;
  logic [12:0] sc_index = '0;
  logic sc_cw_start = 1'b0;
  logic [13:0] sc_cw_info_bits = '0;

  logic mac_valid;
  logic mac_ready = 1'b0;
  logic [63:0] mac_data;
  logic mac_first;
  logic mac_last;
  logic [3:0] mac_corrected;
  logic mac_failed;
  logic [13:0] mac_info_bits;

  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;

  logic thru_in_valid = 1'b0;
  logic [255:0] thru_in_data = '0;
  logic [15:0] thru_in_side = '0;
  logic thru_out_valid;
  logic [255:0] thru_out_data;
  logic [15:0] thru_out_side;

  logic scan_enable = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ds_fec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .sc_valid(sc_valid),
    .sc_ready(sc_ready),
    .sc_i(sc_i),
    .sc_q(sc_q),
    .sc_reliability(sc_reliability),
    .sc_profile(sc_profile),
    .sc_index(sc_index),
    .sc_cw_start(sc_cw_start),
    .sc_cw_info_bits(sc_cw_info_bits),
    .mac_valid(mac_valid),
    .mac_ready(mac_ready),
    .mac_data(mac_data),
    .mac_first(mac_first),
    .mac_last(mac_last),
    .mac_corrected(mac_corrected),
    .mac_failed(mac_failed),
    .mac_info_bits(mac_info_bits),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .thru_in_valid(thru_in_valid),
    .thru_in_data(thru_in_data),
    .thru_in_side(thru_in_side),
    .thru_out_valid(thru_out_valid),
    .thru_out_data(thru_out_data),
    .thru_out_side(thru_out_side),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state and reporting

  string test_name = "";
  string case_name = "";
  real core_period_ns = 0.8888;
  int error_count = 0;
  int error_limit = 20;
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  longint watchdog_limit = 100000;
  logic [31:0] sequence_random = 32'h1;
  logic [31:0] core_random_state = 32'h2;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned sequence_below(input int unsigned limit);
    sequence_random = xorshift(sequence_random);
    return sequence_random % limit;
  endfunction

  function automatic int unsigned core_below(input int unsigned limit);
    core_random_state = xorshift(core_random_state);
    return core_random_state % limit;
  endfunction

  function automatic logic [31:0] core_word();
    core_random_state = xorshift(core_random_state);
    return core_random_state;
  endfunction

  function automatic string stamp();
    return $sformatf("%10.1f ns", $realtime);
  endfunction

  task automatic note(input string message);
    $display("%s  %s", stamp(), message);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      note($sformatf("test %s done after %0d core cycles", test_name, core_cycle));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("%s  ERROR %s", stamp(), message);
    if (error_count >= error_limit) begin
      note("too many errors, stopping");
      finish_run();
    end
  endtask

  // Test vectors

  logic [63:0] sc_vector [SC_DEPTH];
  logic [71:0] beat_vector [BEAT_DEPTH];
  logic [255:0] profile_vector [PROFILE_WORDS];
  int sc_codeword [SC_DEPTH];
  int sc_total = 0;
  int beat_total = 0;
  int codeword_total = 0;
  int codeword_first_sc [CODEWORD_DEPTH];
  int codeword_end_sc [CODEWORD_DEPTH];
  int codeword_first_beat [CODEWORD_DEPTH];
  int codeword_beats [CODEWORD_DEPTH];
  int codeword_profile [CODEWORD_DEPTH];
  logic profile_loaded [PROFILE_WORDS];

  function automatic int info_bits_of(input logic [63:0] entry);
    int info;
    info = int'(entry[60:47]);
    if (info == 0 || info > 14232)
      info = 14232;
    return info;
  endfunction

  function automatic int word_of(input int position);
    int profile;
    profile = int'(sc_vector[position][46:45]);
    if (sc_codeword[position] >= 0 && codeword_profile[sc_codeword[position]] >= 0)
      profile = codeword_profile[sc_codeword[position]];
    return profile * 128 + int'(sc_vector[position][44:38]);
  endfunction

  int codeword_limit = 0;

  task automatic load_case(input string name);
    int codeword;
    int beat_codeword;

    note($sformatf("reading tests/cases/%s", name));

    // Fill with ones first. Real entries have sc bits 63:62 and beat bit 64 at 0, so this marks the end.
    foreach (sc_vector[k]) sc_vector[k] = SC_EMPTY;
    foreach (beat_vector[k]) beat_vector[k] = BEAT_EMPTY;
    foreach (profile_vector[k]) profile_vector[k] = '0;
    $readmemh($sformatf("tests/cases/%s/sc.hex", name), sc_vector);
    $readmemh($sformatf("tests/cases/%s/mac.hex", name), beat_vector);
    $readmemh($sformatf("tests/cases/%s/profile.hex", name), profile_vector);

    // Count entries and split them into codewords
    sc_total = 0;
    while (sc_total < SC_DEPTH && sc_vector[sc_total][63:62] == 2'b00)
      sc_total++;
    beat_total = 0;
    while (beat_total < BEAT_DEPTH && beat_vector[beat_total][64] == 1'b0)
      beat_total++;
    if (sc_total == 0 || beat_total == 0) begin
      fail($sformatf("case %s has no subcarriers or no beats", name));
      finish_run();
    end

    codeword = -1;
    for (int k = 0; k < sc_total; k++) begin
      if (sc_vector[k][61]) begin
        if (codeword >= 0)
          codeword_end_sc[codeword] = k;
        codeword++;
        if (codeword >= CODEWORD_DEPTH) begin
          fail("too many codewords in the case");
          finish_run();
        end
        codeword_first_sc[codeword] = k;
        codeword_profile[codeword] = -1;
      end
      sc_codeword[k] = codeword;
    end
    if (codeword >= 0)
      codeword_end_sc[codeword] = sc_total;
    codeword_total = codeword + 1;

    beat_codeword = -1;
    for (int b = 0; b < beat_total; b++) begin
      if (beat_vector[b][71]) begin
        beat_codeword++;
        if (beat_codeword < CODEWORD_DEPTH) begin
          codeword_first_beat[beat_codeword] = b;
          codeword_beats[beat_codeword] = 0;
        end
      end
      if (beat_codeword >= 0 && beat_codeword < CODEWORD_DEPTH)
        codeword_beats[beat_codeword]++;
    end

    // Check the vectors against each other
    if (beat_codeword + 1 != codeword_total)
      fail($sformatf("case %s: %0d codewords in sc.hex but %0d in mac.hex", name, codeword_total, beat_codeword + 1));
    for (int c = 0; c < codeword_total && c <= beat_codeword; c++) begin
      int beats;
      beats = (info_bits_of(sc_vector[codeword_first_sc[c]]) + 63) / 64;
      if (codeword_beats[c] != beats)
        fail($sformatf("case %s codeword %0d: %0d beats in mac.hex, %0d expected from K", name, c, codeword_beats[c], beats));
      if (!beat_vector[codeword_first_beat[c] + codeword_beats[c] - 1][70])
        fail($sformatf("case %s codeword %0d: last beat without the last flag", name, c));
    end
    foreach (profile_loaded[k]) profile_loaded[k] = 1'b0;
    note($sformatf("case %s: %0d subcarriers, %0d codewords, %0d beats", name, sc_total, codeword_total, beat_total));

    // Keep only the first codewords where the run asks for fewer
    if (codeword_limit > 0 && codeword_limit < codeword_total) begin
      codeword_total = codeword_limit;
      sc_total = codeword_end_sc[codeword_total - 1];
      note($sformatf("using codewords 0 to %0d, %0d subcarriers", codeword_total - 1, sc_total));
    end
  endtask

  // Core domain reset tracking

  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_pulse_edges = 0;
  int core_resets = 0;
  logic core_window = 1'b0;
  logic core_started = 1'b0;

  // Edges at which the subcarrier port must be closed, from the fourth after core_rst_n falls
  int port_closed_edges = 0;
  int port_offered_edges = 0;
  int port_taken_third = 0;

  // Subcarrier feeder

  int feed_position = 0;
  int feed_end = 0;
  logic feed_enable = 1'b0;
  logic feed_pause_in_reset = 1'b0;
  int feed_gap_percent = 0;
  int feed_serial = 0;
  logic feed_jump_request = 1'b0;
  int feed_jump_target = 0;
  logic feed_restart_on_reset = 1'b0;
  int feed_restart_codeword = -1;
  int feed_accepted = 0;
  int feed_starts = 0;
  longint feed_last_accept_cycle = 0;
  int expected_queue [$];

  // MAC port model

  int mac_ready_percent = 100;
  logic mac_open = 1'b0;
  int mac_codeword = 0;
  int mac_beat = 0;
  int done_total = 0;
  int done_codeword [DONE_DEPTH];
  longint done_cycle [DONE_DEPTH];
  int done_since_reset = 0;
  int failed_since_reset = 0;
  int corrected_since_reset = 0;
  longint last_done_cycle = 0;
  longint previous_done_cycle = 0;
  int dropped_total = 0;
  int mac_mismatch_prints = 0;
  logic mac_hold_pending = 1'b0;
  logic [71:0] mac_hold_beat = '0;
  logic [13:0] mac_hold_info = '0;
  int mac_stop_codeword = -1;
  int mac_stop_beat = 0;

  // Through bus model

  int thru_mode = 0;
  int thru_percent = 50;
  int thru_gap = 0;
  logic [31:0] thru_number = '0;
  int thru_edges = 0;
  int thru_words_in = 0;
  int thru_words_out = 0;
  logic thru_valid_history [2];
  logic [255:0] thru_data_history [2];
  logic [15:0] thru_side_history [2];

  // The domain enters reset on the third edge after the pin falls, so registered outputs are low from
  // the fifth sampled edge on, and stay low through the fourth edge after the pin rises. sc_ready is
  // low one edge earlier, from the fourth edge after the pin falls.
  task automatic track_core_reset();
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges != 0) begin
        core_pulse_edges = core_low_edges;
        core_resets++;
      end
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end
    core_window = core_rst_n ? core_pulse_edges >= 5 && core_high_edges <= 4 : core_low_edges >= 5;
    if (core_rst_n && core_pulse_edges >= 5 && core_high_edges > 4)
      core_started = 1'b1;
  endtask

  // The subcarrier port closes at the fourth edge after core_rst_n falls, the other core ports at the fifth
  task automatic check_core_window();
    if (core_started && !core_rst_n && core_low_edges == 3)
      port_taken_third += int'(sc_valid && sc_ready);
    if (core_started && (core_window || !core_rst_n && core_low_edges == 4)) begin
      port_closed_edges++;
      port_offered_edges += int'(sc_valid);
    end
    if (core_started && !core_rst_n && core_low_edges == 4 && sc_ready) begin
      if (sc_valid)
        fail("a subcarrier was taken at the fourth core_clk edge after core_rst_n fell");
      else
        fail("sc_ready is 1 at the fourth core_clk edge after core_rst_n fell");
    end
    if (core_window) begin
      if (sc_ready && sc_valid)
        fail("a subcarrier was taken while the core domain is in reset");
      else if (sc_ready)
        fail("sc_ready is 1 while the core domain is in reset");
      if (mac_valid)
        fail("mac_valid is 1 while the core domain is in reset");
      if (mac_info_bits != 14'd0)
        fail($sformatf("mac_info_bits is %0d while the core domain is in reset", mac_info_bits));
    end
  endtask

  task automatic drive_idle_subcarrier();
    logic [31:0] junk;
    junk = core_word();
    sc_valid <= 1'b0;
    sc_i <= junk[11:0];
    sc_q <= junk[23:12];
    sc_reliability <= junk[31:24];
    junk = core_word();
    sc_profile <= junk[1:0];
    sc_index <= junk[14:2];
    sc_cw_start <= junk[15];
    sc_cw_info_bits <= junk[29:16];
  endtask

  task automatic feed_step();
    logic accepted;
    logic must_hold;
    logic offer;
    logic [63:0] entry;
    int codeword;

    accepted = sc_valid && sc_ready && !core_window && core_started;
    if (accepted) begin
      if (sc_cw_start) begin
        expected_queue.push_back(sc_codeword[feed_position]);
        feed_starts++;
      end
      feed_accepted++;
      feed_last_accept_cycle = core_cycle;
      feed_position++;
    end

    if (feed_jump_request && (!sc_valid || accepted || !core_rst_n || core_window)) begin
      feed_position = feed_jump_target;
      feed_jump_request = 1'b0;
    end

    // Hold an offered subcarrier until it is taken, except around a core reset
    must_hold = sc_valid && !accepted && core_rst_n && !core_window;
    offer = feed_enable && feed_position < feed_end && feed_position < sc_total;
    if (offer && sc_codeword[feed_position] >= 0 && !profile_loaded[word_of(feed_position)])
      offer = 1'b0;
    if (feed_pause_in_reset && (!core_rst_n || core_high_edges < 3))
      offer = 1'b0;
    if (offer && !must_hold && feed_gap_percent > 0 && core_below(100) < feed_gap_percent)
      offer = 1'b0;
    if (must_hold)
      offer = 1'b1;

    if (offer) begin
      entry = sc_vector[feed_position];
      codeword = sc_codeword[feed_position];
      sc_valid <= 1'b1;
      sc_i <= entry[11:0];
      sc_q <= entry[23:12];
      sc_reliability <= entry[31:24];
      sc_index <= entry[44:32];
      sc_profile <= (codeword >= 0 && codeword_profile[codeword] >= 0) ? 2'(codeword_profile[codeword]) : entry[46:45];
      sc_cw_info_bits <= entry[60:47];
      sc_cw_start <= entry[61];
    end else begin
      drive_idle_subcarrier();
    end
  endtask

  task automatic flush_after_core_reset();
    if (mac_open) begin
      note($sformatf("codeword %0d dropped at beat %0d by the core reset", mac_codeword, mac_beat));
      dropped_total++;
    end
    mac_open = 1'b0;
    mac_hold_pending = 1'b0;
    expected_queue.delete();
    if (feed_restart_on_reset) begin
      feed_restart_codeword = feed_position < sc_total ? sc_codeword[feed_position] : -1;
      if (feed_restart_codeword >= 0)
        feed_position = codeword_first_sc[feed_restart_codeword];
    end
    done_since_reset = 0;
    failed_since_reset = 0;
    corrected_since_reset = 0;
  endtask

  task automatic check_mac();
    logic [71:0] seen;
    logic [71:0] expected;
    logic [63:0] valid_bits;
    int info;

    seen = {mac_first, mac_last, mac_failed, mac_corrected, 1'b0, mac_data};

    // Outputs must not move while a beat waits for mac_ready
    if (mac_hold_pending && core_rst_n && core_low_edges == 0 && !core_window) begin
      if (!mac_valid)
        fail("mac_valid fell before the beat was taken");
      else if (seen != mac_hold_beat || mac_info_bits != mac_hold_info)
        fail($sformatf("MAC outputs changed while mac_ready was 0: %h K %0d before, %h K %0d now",
                       mac_hold_beat, mac_hold_info, seen, mac_info_bits));
    end
    mac_hold_pending = mac_valid && !mac_ready && core_started && !core_window;
    mac_hold_beat = seen;
    mac_hold_info = mac_info_bits;

    if (!(mac_valid && mac_ready && core_started && !core_window))
      return;

    if (mac_first) begin
      if (mac_open)
        fail($sformatf("mac_first inside codeword %0d at beat %0d without a core reset", mac_codeword, mac_beat));
      mac_open = 1'b0;
      if (expected_queue.size() == 0) begin
        fail("a codeword arrived that was not expected");
        return;
      end
      mac_codeword = expected_queue.pop_front();
      mac_beat = 0;
      mac_open = 1'b1;
    end else if (!mac_open) begin
      fail("a MAC beat arrived outside a codeword (no mac_first)");
      return;
    end

    // Every beat carries the codeword's K
    info = info_bits_of(sc_vector[codeword_first_sc[mac_codeword]]);
    if (int'(mac_info_bits) != info)
      fail($sformatf("codeword %0d beat %0d: mac_info_bits is %0d, K is %0d", mac_codeword, mac_beat, mac_info_bits, info));

    // Compare only the information bits of the last beat, and expect its pad bits at 0
    valid_bits = '1;
    if (mac_beat == (info - 1) / 64 && info % 64 != 0)
      valid_bits = (64'd1 << (info % 64)) - 64'd1;
    if ((mac_data & ~valid_bits) != 64'd0)
      fail($sformatf("codeword %0d beat %0d: pad bits above bit %0d are %h, expected 0",
                     mac_codeword, mac_beat, info % 64 - 1, mac_data & ~valid_bits));
    expected = beat_vector[codeword_first_beat[mac_codeword] + mac_beat];
    if (mac_beat >= codeword_beats[mac_codeword])
      expected = '1;
    expected[63:0] = expected[63:0] & valid_bits;
    seen[63:0] = seen[63:0] & valid_bits;
    if (seen != expected) begin
      if (mac_mismatch_prints < 8) begin
        fail($sformatf("codeword %0d beat %0d: expected first %b last %b failed %b corrected %0d data %h, seen first %b last %b failed %b corrected %0d data %h",
                       mac_codeword, mac_beat, expected[71], expected[70], expected[69], expected[68:65], expected[63:0],
                       seen[71], seen[70], seen[69], seen[68:65], seen[63:0]));
      end else begin
        error_count++;
      end
      mac_mismatch_prints++;
      if (error_count >= error_limit)
        fail("too many MAC mismatches");
    end
    mac_beat++;

    if (mac_last) begin
      mac_open = 1'b0;
      if (done_total < DONE_DEPTH) begin
        done_codeword[done_total] = mac_codeword;
        done_cycle[done_total] = core_cycle;
      end
      done_total++;
      done_since_reset++;
      failed_since_reset += int'(mac_failed);
      corrected_since_reset += int'(mac_corrected);
      previous_done_cycle = last_done_cycle;
      last_done_cycle = core_cycle;
      note($sformatf("codeword %0d out: %0d beats, corrected %0d, failed %0d", mac_codeword, mac_beat, mac_corrected, mac_failed));
    end
  endtask

  task automatic drive_thru();
    logic [31:0] bits;
    logic valid;

    // Check the bus output against the input two edges earlier
    thru_edges++;
    if (thru_edges >= 3) begin
      if (thru_out_valid !== thru_valid_history[1])
        fail($sformatf("thru_out_valid is %b, the input two cycles earlier was %b", thru_out_valid, thru_valid_history[1]));
      else if (thru_out_valid) begin
        thru_words_out++;
        if (thru_out_data !== thru_data_history[1] || thru_out_side !== thru_side_history[1])
          fail($sformatf("through bus word %0d: data or side differs from the input two cycles earlier", thru_data_history[1][31:0]));
      end
    end
    thru_valid_history[1] = thru_valid_history[0];
    thru_data_history[1] = thru_data_history[0];
    thru_side_history[1] = thru_side_history[0];
    thru_valid_history[0] = thru_in_valid;
    thru_data_history[0] = thru_in_data;
    thru_side_history[0] = thru_in_side;

    // Choose the next input
    case (thru_mode)
      1: valid = core_below(100) < thru_percent;
      2: begin
        valid = thru_gap == 0;
        thru_gap = valid ? 1 + core_below(4) : thru_gap - 1;
      end
      3: valid = 1'b1;
      default: valid = 1'b0;
    endcase
    if (valid) begin
      thru_number++;
      thru_words_in++;
      thru_in_valid <= 1'b1;
      thru_in_data <= {thru_number, core_word(), core_word(), core_word(), core_word(), core_word(), core_word(), thru_number};
      bits = core_word();
      thru_in_side <= bits[15:0];
    end else begin
      thru_in_valid <= 1'b0;
      if (thru_mode != 0) begin
        thru_in_data <= {8{core_word()}};
        bits = core_word();
        thru_in_side <= bits[15:0];
      end
    end
  endtask

  // A profile write holds sc_ready low, so before the first commit an idle input must keep it high
  logic commit_requested = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    track_core_reset();
    check_core_window();
    if (core_started && $isunknown({sc_ready, mac_valid, mac_first, mac_last, mac_corrected, mac_failed, mac_info_bits, thru_out_valid}))
      fail("a core control output is unknown after reset");
    if (core_started && core_rst_n && core_high_edges > 5 && !commit_requested && !sc_valid && !sc_ready)
      fail("sc_ready fell before any profile commit: a profile write that the register port did not request");
    if (core_low_edges == 5)
      flush_after_core_reset();
    feed_step();
    check_mac();
    mac_ready <= mac_ready_percent >= 100 || core_below(100) < mac_ready_percent;
    if (mac_open && mac_codeword == mac_stop_codeword && mac_beat == mac_stop_beat)
      mac_ready <= 1'b0;
    drive_thru();
    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
      report_state();
      finish_run();
    end
  end

  // Register domain reset tracking and port checks

  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  int cfg_pulse_edges = 0;
  int cfg_generation = 0;
  logic cfg_window = 1'b0;
  logic cfg_started = 1'b0;
  logic staging_valid = 1'b0;
  logic [8:0] staging_address = '0;
  logic [255:0] staging_data = '0;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (!cfg_rst_n) begin
      if (cfg_low_edges == 0)
        cfg_generation++;
      cfg_low_edges++;
      cfg_high_edges = 0;
      staging_valid = 1'b0;
    end else begin
      if (cfg_low_edges != 0)
        cfg_pulse_edges = cfg_low_edges;
      cfg_low_edges = 0;
      if (cfg_high_edges < 1000000)
        cfg_high_edges++;
    end
    cfg_window = cfg_rst_n ? cfg_pulse_edges >= 5 && cfg_high_edges <= 4 : cfg_low_edges >= 5;
    if (cfg_rst_n && cfg_pulse_edges >= 5 && cfg_high_edges > 4)
      cfg_started = 1'b1;

    if (cfg_window && cfg_ack)
      fail("cfg_ack is 1 while the register domain is in reset");
    if (cfg_started && $isunknown(cfg_ack))
      fail("cfg_ack is unknown after reset");
    if (cfg_started && !cfg_window && cfg_low_edges == 0) begin
      if (cfg_rdata != 32'h0 && !(cfg_ack && !cfg_write))
        fail($sformatf("cfg_rdata is %h outside the acknowledge of a read", cfg_rdata));
      if (cfg_ack && !cfg_req && cfg_high_edges > 5)
        fail("cfg_ack without a request");
    end
  end

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8888;
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever begin
      #2.5 cfg_clk = 1'b1;
      #2.5 cfg_clk = 1'b0;
    end
  end

  // Register port master

  realtime cfg_master_time = -1.0;
  logic cfg_busy = 1'b0;

  // Drive at the falling edge. An access that follows another at once keeps cfg_req high.
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic done);
    int waited;

    done = 1'b0;
    read_data = '0;
    while (cfg_busy)
      @(negedge cfg_clk);
    if ($realtime != cfg_master_time)
      @(negedge cfg_clk);
    if (!cfg_rst_n)
      return;
    if (write && address == ADDR_PROFILE_COMMIT)
      commit_requested = 1'b1;
    cfg_busy = 1'b1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        done = 1'b1;
        read_data = cfg_rdata;
        break;
      end
      if (!cfg_rst_n)
        break;
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("register access to %h got no acknowledge in %0d cfg_clk cycles", address, CFG_TIMEOUT));
        break;
      end
    end
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'(sequence_below(65536));
    cfg_wdata = sequence_below(32'hFFFF_FFFF);
    cfg_master_time = $realtime;
    cfg_busy = 1'b0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic done;
    cfg_access(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("register write to %h was not acknowledged", address));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    logic done;
    cfg_access(1'b0, address, 32'h0, data, done);
    if (!done)
      fail($sformatf("register read of %h was not acknowledged", address));
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, expected, mask));
  endtask

  // Write only the staging registers that differ from what they hold
  task automatic stage_profile_word(input int address, input logic [255:0] data);
    int generation;
    logic [31:0] unused;
    logic done;

    generation = cfg_generation;
    if (!staging_valid || staging_address != 9'(address)) begin
      cfg_access(1'b1, ADDR_PROFILE_ADDRESS, 32'(address), unused, done);
      staging_address = 9'(address);
    end
    for (int n = 0; n < 8; n++) begin
      if (!staging_valid || staging_data[32*n +: 32] != data[32*n +: 32]) begin
        cfg_access(1'b1, ADDR_PROFILE_DATA + 16'(4 * n), data[32*n +: 32], unused, done);
        staging_data[32*n +: 32] = data[32*n +: 32];
      end
    end
    staging_valid = generation == cfg_generation;
    if (!staging_valid)
      note("register reset while staging a profile word, staging again");
  endtask

  // Commit one profile word, again after any register domain reset
  task automatic load_profile_word(input int address, input logic [255:0] data);
    logic [31:0] unused;
    logic done;
    int generation;

    done = 1'b0;
    while (!done) begin
      wait (cfg_started && !cfg_window && cfg_rst_n);
      generation = cfg_generation;
      stage_profile_word(address, data);
      if (generation == cfg_generation) begin
        cfg_access(1'b1, ADDR_PROFILE_COMMIT, 32'h1, unused, done);
        done = done && generation == cfg_generation;
      end
    end
    profile_loaded[address] = 1'b1;
  endtask

  // Load every profile word that the given codewords use, in order of first use
  int load_skip_word = -1;

  function automatic logic [255:0] profile_source(input int position);
    int codeword;
    int word;
    codeword = sc_codeword[position];
    word = word_of(position);
    if (codeword >= 0 && codeword_profile[codeword] >= 0)
      word = word - 128 * (codeword_profile[codeword] - int'(sc_vector[position][46:45]));
    return profile_vector[word];
  endfunction

  task automatic load_profiles(input int first_codeword, input int end_codeword);
    logic seen [PROFILE_WORDS];
    int loaded;
    int word;

    foreach (seen[k]) seen[k] = k == load_skip_word;
    loaded = 0;
    for (int c = first_codeword; c < end_codeword; c++) begin
      for (int k = codeword_first_sc[c]; k < codeword_end_sc[c]; k++) begin
        word = word_of(k);
        if (!seen[word] && !profile_loaded[word]) begin
          seen[word] = 1'b1;
          load_profile_word(word, profile_source(k));
          loaded++;
        end
      end
    end
    note($sformatf("%0d profile words loaded for codewords %0d to %0d", loaded, first_codeword, end_codeword - 1));
  endtask

  // Sequencing helpers

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * real'(sequence_below(1000)) / 1000.0));
    core_rst_n = 1'b0;
    note($sformatf("core_rst_n low for %0d cycles", cycles));
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * real'(sequence_below(1000)) / 1000.0));
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    @(posedge cfg_clk);
    #(0.5 + 4.0 * real'(sequence_below(1000)) / 1000.0);
    cfg_rst_n = 1'b0;
    note($sformatf("cfg_rst_n low for %0d cycles", cycles));
    repeat (cycles) @(posedge cfg_clk);
    #(0.5 + 4.0 * real'(sequence_below(1000)) / 1000.0);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_core_domain_running();
    while (!(core_rst_n && core_high_edges > 4))
      @(negedge core_clk);
  endtask

  task automatic start_feed(input int first_codeword, input int end_codeword);
    @(negedge core_clk);
    feed_jump_target = codeword_first_sc[first_codeword];
    feed_jump_request = 1'b1;
    feed_end = end_codeword >= codeword_total ? sc_total : codeword_first_sc[end_codeword];
    feed_enable = 1'b1;
  endtask

  task automatic report_state();
    note($sformatf("state: subcarrier %0d of %0d taken, sc_valid %b sc_ready %b, MAC codeword %0d open %b at beat %0d, mac_valid %b, %0d codewords expected",
                   feed_position, feed_end, sc_valid, sc_ready, mac_codeword, mac_open, mac_beat, mac_valid, expected_queue.size()));
  endtask

  task automatic wait_codewords(input int target, input int limit_cycles, input string what);
    longint start;
    start = core_cycle;
    while (done_total < target && core_cycle - start < longint'(limit_cycles))
      @(negedge core_clk);
    if (done_total < target) begin
      fail($sformatf("%s: %0d of %0d codewords out after %0d cycles", what, done_total, target, limit_cycles));
      report_state();
    end
  endtask

  task automatic check_drained(input string what);
    core_wait(50);
    if (expected_queue.size() != 0 || mac_open)
      fail($sformatf("%s: %0d codewords still expected, codeword open %b", what, expected_queue.size(), mac_open));
  endtask

  // Read the status counters and compare them with the MAC model
  task automatic check_counters(input string what);
    register_expect(ADDR_CODEWORDS, 32'(done_since_reset), '1, {what, " CODEWORDS"});
    register_expect(ADDR_FAILED, 32'(failed_since_reset), '1, {what, " FAILED"});
    register_expect(ADDR_CORRECTED, 32'(corrected_since_reset), '1, {what, " CORRECTED"});
    register_expect(ADDR_BANK_CONFLICTS, 32'h0, '1, {what, " BANK_CONFLICTS"});
    if (done_since_reset >= 2)
      register_expect(ADDR_LAST_CODEWORD_CYCLES, 32'(last_done_cycle - previous_done_cycle), '1, {what, " LAST_CODEWORD_CYCLES"});
    register_expect(ADDR_STALL_CYCLES, 32'h0, '1, {what, " STALL_CYCLES"});
    note($sformatf("%s: counters read, %0d codewords", what, done_since_reset));
  endtask

  // Read a counter while traffic runs and check it against the MAC model
  task automatic check_codewords_in_traffic();
    int low;
    logic [31:0] value;
    low = done_since_reset;
    register_read(ADDR_CODEWORDS, value);
    if (int'(value) < low - 1 || int'(value) > done_since_reset)
      fail($sformatf("CODEWORDS reads %0d during traffic, the MAC took between %0d and %0d", value, low, done_since_reset));
  endtask

  // Tests

  task automatic run_case_stream(input logic figures);
    int limit;
    int start_done;

    limit = 20000 + 12000 * codeword_total;
    start_done = done_total;
    load_profiles(0, 1);
    if (feed_serial) begin
      load_profiles(1, codeword_total);
      for (int c = 0; c < codeword_total; c++) begin
        start_feed(c, c + 1);
        wait_codewords(start_done + c + 1, 20000, case_name);
      end
    end else begin
      fork
        load_profiles(1, codeword_total);
        start_feed(0, codeword_total);
      join
      wait_codewords(start_done + codeword_total, limit, case_name);
    end
    check_drained(case_name);

    if (figures && done_total >= 3) begin
      longint span;
      span = done_cycle[done_total - 1] - done_cycle[start_done];
      note($sformatf("%0d codewords in %0d cycles from the first to the last mac_last", done_total - start_done, span));
      $display("FIGURE codeword_cycles %0d", span / longint'(done_total - start_done - 1));
    end
    check_counters(case_name);
  endtask

  task automatic test_workload();
    logic [31:0] stalls;
    logic [31:0] conflicts;

    mac_ready_percent = 100;
    run_case_stream(1'b1);
    register_read(ADDR_STALL_CYCLES, stalls);
    register_read(ADDR_BANK_CONFLICTS, conflicts);
    $display("FIGURE stall_cycles %0d", stalls);
    $display("FIGURE bank_conflicts %0d", conflicts);
    if (conflicts != 0)
      fail($sformatf("%0d APP bank conflicts", conflicts));
  endtask

  task automatic test_lone();
    longint start;
    longint latency;

    mac_ready_percent = 100;
    fork
      load_profiles(0, 1);
      start_feed(0, 1);
    join
    while (feed_position < feed_end)
      @(negedge core_clk);
    note("lone codeword taken, input idle");
    start = feed_last_accept_cycle;
    while (done_total < 1 && core_cycle - start < 30000)
      @(negedge core_clk);
    if (done_total < 1) begin
      fail("lone codeword not out 30000 cycles after its last subcarrier");
    end else begin
      latency = done_cycle[0] - start;
      $display("FIGURE lone_latency_cycles %0d", latency);
      if (latency > LONE_LATENCY_LIMIT)
        fail($sformatf("lone codeword latency %0d cycles, limit %0d", latency, LONE_LATENCY_LIMIT));
    end

    // Nothing more may leave
    core_wait(3000);
    if (done_total != 1 || mac_open)
      fail("more MAC beats after the lone codeword");
    check_drained("lone");
    check_counters("lone");
  endtask

  // Refuse the given beat, and keep mac_ready low from then on
  task automatic stop_mac_at(input int codeword, input int beat);
    longint start;
    start = core_cycle;
    mac_stop_codeword = codeword;
    mac_stop_beat = beat;
    while (!(mac_open && mac_codeword == codeword && mac_beat == beat) && core_cycle - start < 60000)
      @(negedge core_clk);
    mac_ready_percent = 0;
    mac_stop_codeword = -1;
    if (!(mac_open && mac_codeword == codeword && mac_beat == beat)) begin
      fail($sformatf("codeword %0d beat %0d was never offered", codeword, beat));
      report_state();
    end
  endtask

  // Hold mac_ready low, and expect the input to stop in the last codeword time when it must
  task automatic hold_mac(input string where, input logic input_must_stop);
    int accepted_start;
    int accepted_late;
    int done_start;
    int ready_cycles;
    int offered_cycles;

    // Let the refused beat come up to the port
    ready_cycles = 0;
    while (!mac_valid && ready_cycles < 64) begin
      @(negedge core_clk);
      ready_cycles++;
    end
    if (!mac_valid)
      fail($sformatf("hold %s: no beat is offered", where));

    note($sformatf("mac_ready low %s for %0d cycles", where, HOLD_CYCLES));
    accepted_start = feed_accepted;
    done_start = done_total;

    core_wait(HOLD_CYCLES - CODEWORD_TIME);
    accepted_late = feed_accepted;
    ready_cycles = 0;
    offered_cycles = 0;
    repeat (CODEWORD_TIME) begin
      @(negedge core_clk);
      ready_cycles += int'(sc_ready);
      offered_cycles += int'(sc_valid);
    end

    note($sformatf("hold %s: %0d subcarriers taken, %0d in the last %0d cycles with sc_ready high in %0d, %0d codewords waiting inside",
                   where, feed_accepted - accepted_start, feed_accepted - accepted_late, CODEWORD_TIME, ready_cycles,
                   expected_queue.size() + int'(mac_open)));
    if (!mac_valid)
      fail($sformatf("hold %s: mac_valid fell", where));
    if (done_total != done_start)
      fail($sformatf("hold %s: a codeword ended while mac_ready was 0", where));
    if (input_must_stop) begin
      if (feed_position >= feed_end)
        fail($sformatf("hold %s: the input ran out before back-pressure reached sc_ready", where));
      else if (offered_cycles != CODEWORD_TIME || ready_cycles != 0 || feed_accepted != accepted_late)
        fail($sformatf("hold %s: sc_ready was high in %0d of the last %0d cycles with a subcarrier offered in %0d",
                       where, ready_cycles, CODEWORD_TIME, offered_cycles));
    end
    mac_ready_percent = 100;
    note($sformatf("mac_ready high again after the hold %s", where));
  endtask

  // Hold the MAC on a first, a middle and a last beat while codewords arrive at full rate
  task automatic test_backpressure();
    longint start;
    int middle;
    int last;
    int held;

    if (codeword_total < 6) begin
      fail("backpressure needs a case with six codewords");
      return;
    end
    feed_gap_percent = 0;
    mac_ready_percent = 0;
    fork
      load_profiles(0, codeword_total);
      start_feed(0, codeword_total);
    join

    start = core_cycle;
    while (!mac_valid && core_cycle - start < 60000)
      @(negedge core_clk);
    hold_mac("on the first beat of codeword 0", 1'b1);

    middle = codeword_beats[1] / 2;
    stop_mac_at(1, middle);
    hold_mac($sformatf("on beat %0d of codeword 1", middle), 1'b1);

    // Hold a last beat before a codeword of another K, so that a K taken too early shows
    held = 3;
    for (int c = codeword_total - 2; c >= 2; c--)
      if (info_bits_of(sc_vector[codeword_first_sc[c]]) != info_bits_of(sc_vector[codeword_first_sc[c + 1]]))
        held = c;
    last = codeword_beats[held] - 1;
    stop_mac_at(held, last);
    hold_mac($sformatf("on the last beat of codeword %0d", held), 1'b0);

    wait_codewords(codeword_total, 20000 + 12000 * codeword_total, "backpressure");
    check_drained("backpressure");
    check_counters("backpressure");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic done;
    int codewords;
    int dropped;

    if (codeword_total < 5) begin
      fail("core_reset needs a case with five codewords");
      return;
    end
    codewords = 5;
    thru_mode = 1;
    thru_percent = 70;
    load_profiles(0, codewords);

    // Reset in the middle of the input, with a counter read waiting on it
    note("core reset during input");
    start_feed(0, 3);
    while (feed_position < codeword_first_sc[0] + (codeword_end_sc[0] - codeword_first_sc[0]) / 3)
      @(negedge core_clk);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        @(negedge core_clk);
        register_read(ADDR_CODEWORDS, value);
        if (value != 0)
          fail($sformatf("CODEWORDS reads %0d across a core reset, expected 0", value));
      end
    join

    // Reset while the decoder works, then a subcarrier and a counter read in the first cycle
    while (feed_position < codeword_end_sc[1])
      @(negedge core_clk);
    core_wait(3000);
    note("core reset during decoding");
    feed_pause_in_reset = 1'b1;
    core_reset_pulse(CORE_RESET_CYCLES);
    start_feed(2, 4);
    fork
      begin
        @(negedge cfg_clk);
        cfg_access(1'b0, ADDR_CODEWORDS, 32'h0, value, done);
        if (!done || value != 0)
          fail($sformatf("CODEWORDS read right after the core reset: done %b value %0d", done, value));
      end
    join

    // Reset at beat 100 of a codeword with mac_ready toggling
    mac_ready_percent = 50;
    while (!(mac_open && mac_codeword == 2 && mac_beat >= 100))
      @(negedge core_clk);
    note("core reset during MAC output");
    dropped = dropped_total;
    core_reset_pulse(CORE_RESET_CYCLES);
    start_feed(3, codewords);
    wait_codewords(done_total + 2, 40000, "after the core resets");
    check_drained("core_reset");
    check_counters("core_reset");
    note($sformatf("%0d codewords dropped at the MAC, %0d through-bus words checked", dropped_total, thru_words_out));
    if (dropped_total != dropped + 1)
      fail("the codeword cut at beat 100 was not dropped");
  endtask

  // Core resets of the minimum length at random phases while subcarriers are offered without a gap and
  // the through bus carries a word in every cycle. The port checks run at every edge: sc_ready is 0
  // from the fourth edge after core_rst_n falls until the fourth edge after it rises. The through-bus
  // test follows, so that this run also stands for it.
  localparam int PORT_RESETS = 36;
  localparam int PORT_WAIT_LIMIT = 20000;

  logic port_wrap = 1'b0;

  // Offer the case again from its first subcarrier, with no gap, once its last one is offered
  task automatic wrap_feed();
    while (port_wrap) begin
      @(negedge core_clk);
      if (port_wrap && !feed_jump_request && feed_position == sc_total - 1 && sc_valid) begin
        feed_jump_target = 0;
        feed_jump_request = 1'b1;
      end
    end
  endtask

  task automatic test_reset_ports();
    int taken;
    int starts_start;
    int point;
    int waited;
    int period_ps;
    int fall_ps;
    int rise_ps;
    int codeword;
    int first_offered;
    int closed_start;
    int offered_start;
    int third_start;
    longint start;

    if (codeword_total < 3) begin
      fail("reset_ports needs a case with three codewords");
      return;
    end
    mac_ready_percent = 100;
    feed_gap_percent = 0;
    feed_pause_in_reset = 1'b0;
    feed_restart_on_reset = 1'b1;
    thru_mode = 3;
    load_profiles(0, codeword_total);
    start_feed(0, codeword_total);
    start = core_cycle;
    while (feed_accepted == 0 && core_cycle - start < PORT_WAIT_LIMIT)
      @(negedge core_clk);
    if (feed_accepted == 0) begin
      fail("reset_ports: the port took no subcarrier");
      return;
    end
    note($sformatf("subcarriers offered without a gap, %0d core resets of %0d cycles follow", PORT_RESETS, CORE_RESET_CYCLES));

    period_ps = 2 * int'(core_period_ns * 500.0);
    closed_start = port_closed_edges;
    offered_start = port_offered_edges;
    third_start = port_taken_third;
    first_offered = 0;
    port_wrap = 1'b1;
    fork
      wrap_feed();
    join_none

    for (int r = 0; r < PORT_RESETS; r++) begin
      wait_core_domain_running();

      // Fall with a codeword's first subcarrier offered, a few cycles after the port opens, or later.
      // The pin rises at the same point of the period or later, so that it is low for at least 8 cycles.
      point = r % 3;
      fall_ps = 1 + sequence_below(period_ps - 1);
      rise_ps = fall_ps + sequence_below(period_ps - fall_ps);
      if (point == 1)
        core_wait(sequence_below(24));
      else if (point == 2)
        core_wait(sequence_below(3000));
      waited = 0;
      forever begin
        @(posedge core_clk);
        #(real'(fall_ps) / 1000.0);
        if (point != 0 || sc_valid && sc_cw_start || waited >= PORT_WAIT_LIMIT)
          break;
        waited++;
      end
      if (point == 0 && !(sc_valid && sc_cw_start))
        fail($sformatf("reset %0d: no codeword's first subcarrier was offered in %0d cycles", r + 1, PORT_WAIT_LIMIT));

      first_offered += int'(sc_valid && sc_cw_start);
      core_rst_n = 1'b0;
      codeword = sc_codeword[feed_position];
      note($sformatf("reset %0d of %0d: core_rst_n falls %0d ps after a core_clk edge with subcarrier %0d of codeword %0d offered, sc_ready %b",
                     r + 1, PORT_RESETS, fall_ps, codeword >= 0 ? feed_position - codeword_first_sc[codeword] : feed_position,
                     codeword, sc_ready));
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      #(real'(rise_ps) / 1000.0);
      core_rst_n = 1'b1;
    end
    wait_core_domain_running();

    note($sformatf("%0d core resets, %0d with a codeword's first subcarrier offered at the fall, %0d with a subcarrier taken at the third edge",
                   PORT_RESETS, first_offered, port_taken_third - third_start));
    note($sformatf("%0d edges checked with the subcarrier port closed, %0d of them with a subcarrier offered",
                   port_closed_edges - closed_start, port_offered_edges - offered_start));
    if (port_offered_edges - offered_start != port_closed_edges - closed_start)
      fail("sc_valid was not held at 1 through every reset");
    if (port_taken_third == third_start)
      fail("no reset fell while the port was taking subcarriers");

    // Every codeword taken after the last reset decodes: the rest of the case, then all of it once more
    taken = done_since_reset + expected_queue.size() + int'(mac_open);
    starts_start = feed_starts;
    port_wrap = 1'b0;
    note($sformatf("feeding from codeword %0d to the end of the case, then the whole case", feed_restart_codeword));
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        start_feed(0, codeword_total);
      start = core_cycle;
      while ((feed_position < sc_total || feed_jump_request) && core_cycle - start < 16000 * codeword_total)
        @(negedge core_clk);
      if (feed_position < sc_total || feed_jump_request)
        fail($sformatf("reset_ports: subcarrier %0d of %0d offered after %0d cycles", feed_position, sc_total, core_cycle - start));
    end
    taken += feed_starts - starts_start;
    note($sformatf("%0d codewords taken after the last reset", taken));
    wait_codewords(done_total + taken - done_since_reset, 20000 + 12000 * codeword_total, "reset_ports");
    check_drained("reset_ports");
    check_counters("reset_ports");

    // The through bus, which has carried a word in every cycle across the resets
    note($sformatf("through bus: %0d words checked across the resets", thru_words_out));
    test_thru();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    logic done;
    int last;
    int word;

    last = codeword_total - 1;
    if (last < 1) begin
      fail("cfg_reset needs a case with two codewords");
      return;
    end

    // Hold back the last codeword until the commit sweep is over
    fork
      load_profiles(0, codeword_total);
      start_feed(0, last);
    join

    // Pulses alone while the decoder works, with a read in the first cycle after each
    for (int pulse = 0; pulse < 3; pulse++) begin
      cfg_reset_pulse(CFG_RESET_CYCLES);
      cfg_access(1'b0, ADDR_ID, 32'h0, value, done);
      if (!done || value != ID_VALUE)
        fail($sformatf("ID read in the first cycle after a register reset: done %b value %h", done, value));
      repeat (20 + sequence_below(40)) @(posedge cfg_clk);
    end

    // Commit the words of the last codeword again, with a reset in each cycle of the crossing.
    // The data equals what the memory holds, so done and not done both decode correctly and only a
    // partial or misdirected write shows up as a MAC mismatch.
    for (int sweep = 0; sweep < 12; sweep++) begin
      int position;
      position = codeword_first_sc[last] + (64 * sweep) % (codeword_end_sc[last] - codeword_first_sc[last]);
      word = word_of(position);
      staging_valid = 1'b0;
      stage_profile_word(word, profile_source(position));
      fork
        begin
          logic [31:0] unused;
          logic commit_done;
          cfg_access(1'b1, ADDR_PROFILE_COMMIT, 32'h1, unused, commit_done);
          note($sformatf("commit of word %0d with a reset %0d cycles after the request: acknowledged %b", word, sweep, commit_done));
        end
        begin
          @(negedge cfg_clk);
          repeat (sweep) @(posedge cfg_clk);
          #(0.3 + 4.4 * real'(sequence_below(1000)) / 1000.0);
          cfg_rst_n = 1'b0;
          repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
          #1.0;
          cfg_rst_n = 1'b1;
        end
      join
      register_expect(ADDR_ID, ID_VALUE, '1, "ID after a reset during a commit");
    end

    // Counter reads cut by a reset
    for (int offset = 0; offset < 12; offset += 2) begin
      fork
        begin
          logic [31:0] unused;
          logic read_done;
          cfg_access(1'b0, ADDR_CODEWORDS, 32'h0, unused, read_done);
        end
        begin
          @(negedge cfg_clk);
          repeat (offset) @(posedge cfg_clk);
          #(1.0 + 3.0 * real'(sequence_below(1000)) / 1000.0);
          cfg_rst_n = 1'b0;
          repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
          #2.0;
          cfg_rst_n = 1'b1;
        end
      join
      check_codewords_in_traffic();
    end

    // The last codeword decodes with the words committed across the resets
    note("feeding the last codeword");
    @(negedge core_clk);
    feed_end = sc_total;
    wait_codewords(codeword_total, 20000 + 12000 * codeword_total, "cfg_reset");
    check_drained("cfg_reset");
    check_counters("cfg_reset");
  endtask

  task automatic test_both_resets();
    int delay;
    int restart;

    thru_mode = 1;
    thru_percent = 60;
    mac_ready_percent = 80;
    feed_pause_in_reset = 1'b1;
    feed_restart_on_reset = 1'b1;
    delay = 200 + sequence_below(12000);
    note($sformatf("both resets after %0d core cycles", delay));
    fork
      load_profiles(0, codeword_total);
      start_feed(0, codeword_total);
      begin
        core_wait(delay);
        fork
          core_reset_pulse(CORE_RESET_CYCLES);
          begin
            #(core_period_ns * 0.37);
            cfg_reset_pulse(CFG_RESET_CYCLES);
          end
        join
      end
    join

    // Feed again from the codeword that the reset cut, or the last one
    register_expect(ADDR_ID, ID_VALUE, '1, "ID after both resets");
    restart = feed_restart_codeword;
    if (restart < 0) begin
      restart = codeword_total - 1;
      start_feed(restart, codeword_total);
    end
    note($sformatf("feeding again from codeword %0d", restart));
    while (done_since_reset < codeword_total - restart && core_cycle < watchdog_limit)
      @(negedge core_clk);
    check_drained("both_resets");
    check_counters("both_resets");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] staged [8];
    logic [8:0] staged_address;
    int source;
    int skipped;

    // Identification, status and address decoding
    register_expect(ADDR_ID, ID_VALUE, '1, "ID");
    register_expect(16'h0003, ID_VALUE, '1, "ID with address bits 1:0 set");
    register_expect(ADDR_STATUS, 32'h0, 32'h3, "STATUS");
    foreach (staged[n]) staged[n] = sequence_below(32'hFFFF_FFFF) ^ 32'hA5A5_0000;
    staged_address = 9'(sequence_below(512));
    register_write(ADDR_PROFILE_ADDRESS, {23'h0, staged_address});
    for (int n = 0; n < 8; n++)
      register_write(ADDR_PROFILE_DATA + 16'(4 * n), staged[n]);
    staging_valid = 1'b0;

    // Writes to read-only and unmapped addresses are ignored
    register_write(ADDR_ID, 32'h1234_5678);
    register_write(ADDR_CODEWORDS, 32'h0000_0042);
    register_write(16'h0044, 32'hFFFF_FFFF);
    register_write(16'h8010, 32'h0000_0155);
    register_write(16'h8020, 32'h0000_0000);
    register_write(16'h1030, 32'h0000_0000);
    register_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    register_expect(ADDR_CODEWORDS, 32'h0, '1, "CODEWORDS after a write");
    register_expect(ADDR_PROFILE_ADDRESS, {23'h0, staged_address}, 32'h1FF, "PROFILE_ADDRESS read-back");
    register_expect(16'h0012, {23'h0, staged_address}, 32'h1FF, "PROFILE_ADDRESS at byte offset 2");
    for (int n = 0; n < 8; n++)
      register_expect(ADDR_PROFILE_DATA + 16'(4 * n), staged[n], '1, $sformatf("PROFILE_DATA%0d read-back", n));
    foreach (staged[n]) begin
      logic [15:0] address;
      address = n < 2 ? 16'h0008 + 16'(4 * n) : n < 4 ? 16'h0010 + 16'(4 * n) : 16'h0098 + 16'(4 * (n - 4));
      register_expect(address, 32'h0, '1, $sformatf("unmapped address %h", address));
    end
    register_expect(16'h0100, 32'h0, '1, "unmapped address 0100");
    register_expect(16'h8000, 32'h0, '1, "unmapped address 8000");
    register_expect(16'hFFFC, 32'h0, '1, "unmapped address FFFC");

    // Codeword 0 on profile 0 while a copy of its words is written to profile 3
    if (codeword_total < 2) begin
      fail("registers needs a case with two codewords");
      return;
    end
    for (int c = 0; c < codeword_total; c++) begin
      source = int'(sc_vector[codeword_first_sc[c]][46:45]);
      codeword_profile[c] = c == 0 ? -1 : 3;
      if (source == 3)
        fail("registers needs a case whose traffic does not use profile 3");
    end
    load_profiles(0, 1);
    start_feed(0, 1);
    skipped = word_of(codeword_first_sc[1]);
    load_skip_word = skipped;
    fork
      load_profiles(1, 2);
      begin
        repeat (6) begin
          core_wait(800);
          check_codewords_in_traffic();
        end
      end
    join
    wait_codewords(1, 20000, "registers codeword 0");
    check_counters("registers");

    // Long core resets: status, a counter read and a commit that wait for the core
    note("long core reset with a counter read");
    fork
      core_reset_pulse(400);
      begin
        core_wait(60);
        register_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS during a core reset");
        register_expect(ADDR_CODEWORDS, 32'h0, '1, "CODEWORDS read during a core reset");
        if (!core_rst_n)
          fail("a counter read was acknowledged while the core domain was in reset");
      end
    join
    wait_core_domain_running();
    repeat (4) @(posedge cfg_clk);
    register_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS after the core reset");

    note("long core reset with a profile commit");
    fork
      core_reset_pulse(400);
      begin
        core_wait(30);
        load_skip_word = -1;
        load_profile_word(skipped, profile_source(codeword_first_sc[1]));
        if (!core_rst_n)
          fail("a profile commit was acknowledged while the core domain was in reset");
      end
    join
    wait_core_domain_running();

    // Profiles 1 and 3 share macro addresses. Write profile 1 with the inverted codes after
    // profile 3, so that a write that also lands in the other macro breaks codeword 1.
    begin
      logic written [PROFILE_WORDS];
      int count;
      foreach (written[k]) written[k] = 1'b0;
      count = 0;
      for (int k = codeword_first_sc[1]; k < codeword_end_sc[1]; k++) begin
        int word;
        word = word_of(k) - 256;
        if (!written[word]) begin
          written[word] = 1'b1;
          load_profile_word(word, ~profile_source(k));
          count++;
        end
      end
      note($sformatf("%0d words of profile 1 written after profile 3", count));
    end

    // Switch to profile 3
    start_feed(1, 2);
    wait_codewords(2, 20000, "registers codeword 1");
    check_drained("registers");
    check_counters("registers");
  endtask

  task automatic test_thru();
    int phase_cycles;
    phase_cycles = 600;

    note("through bus: continuous stream");
    thru_mode = 3;
    core_wait(phase_cycles);
    note("through bus: core reset in a stream");
    core_reset_pulse(CORE_RESET_CYCLES);
    core_wait(phase_cycles);
    note("through bus: random valid");
    thru_mode = 1;
    thru_percent = 50;
    core_wait(phase_cycles);
    note("through bus: one-word bursts");
    thru_mode = 2;
    core_wait(phase_cycles);
    core_reset_pulse(CORE_RESET_CYCLES);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    core_wait(phase_cycles);
    thru_mode = 0;
    core_wait(10);
    note($sformatf("through bus: %0d words in, %0d words out", thru_words_in, thru_words_out));
    if (thru_words_out != thru_words_in || thru_words_in < 1000)
      fail($sformatf("through bus: %0d words in, %0d out", thru_words_in, thru_words_out));
  endtask

  // Reset sweep over register transfers

  localparam int SWEEP_KINDS = 5;
  localparam int SWEEP_OFFSETS = 43;

  int sweep_acknowledged = 0;
  int sweep_cut = 0;
  logic [8:0] sweep_address = '0;
  logic [255:0] sweep_data = '0;

  function automatic string sweep_kind_name(input int kind);
    case (kind)
      0: return "core_rst_n alone";
      1: return "cfg_rst_n alone";
      2: return "both together";
      3: return "core_rst_n first, released first";
      default: return "cfg_rst_n first, released first";
    endcase
  endfunction

  // Pulse the pins of one kind, each low for exactly its minimum length unless the kind holds it longer
  task automatic sweep_pulse(input int kind);
    realtime core_length;
    realtime cfg_length;
    realtime lag;

    core_length = real'(CORE_RESET_CYCLES) * core_period_ns;
    cfg_length = real'(CFG_RESET_CYCLES) * 5.0;
    lag = real'(sequence_below(1000)) / 1000.0;
    case (kind)
      0: begin
        core_rst_n = 1'b0;
        #(core_length) core_rst_n = 1'b1;
      end
      1: begin
        cfg_rst_n = 1'b0;
        #(cfg_length) cfg_rst_n = 1'b1;
      end
      2: begin
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        #(cfg_length);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
      3: fork
        begin
          core_rst_n = 1'b0;
          #(core_length) core_rst_n = 1'b1;
        end
        begin
          #(lag * core_length) cfg_rst_n = 1'b0;
          #(cfg_length) cfg_rst_n = 1'b1;
        end
      join
      default: fork
        begin
          cfg_rst_n = 1'b0;
          #(cfg_length) cfg_rst_n = 1'b1;
        end
        begin
          #(lag * cfg_length / 2.0) core_rst_n = 1'b0;
          #(cfg_length * (1.0 - lag / 2.0) + real'(1 + sequence_below(8)) * core_period_ns) core_rst_n = 1'b1;
        end
      join
    endcase
  endtask

  // Cut one transfer with a reset that starts a given number of core cycles after cfg_req rises
  task automatic sweep_transfer(input int kind, input int offset, input logic commit);
    logic [31:0] value;
    logic done;
    int low;
    int word;

    low = done_since_reset;
    fork
      begin
        if (commit)
          cfg_access(1'b1, ADDR_PROFILE_COMMIT, 32'h1, value, done);
        else
          cfg_access(1'b0, ADDR_CODEWORDS, 32'h0, value, done);
      end
      begin
        wait (cfg_req);
        #((real'(offset) + real'(sequence_below(1000)) / 1000.0) * core_period_ns);
        sweep_pulse(kind);
      end
    join

    // Check the cut transfer
    if (done)
      sweep_acknowledged++;
    else
      sweep_cut++;
    if (!done && kind == 0)
      fail($sformatf("%s at core cycle %0d: the transfer was lost across a core reset alone", sweep_kind_name(kind), offset));
    if (done && !commit && !(kind != 1 && int'(value) <= done_since_reset) && (int'(value) < low - 1 || int'(value) > low + 1))
      fail($sformatf("%s at core cycle %0d: CODEWORDS read %0d across the reset, the MAC took %0d", sweep_kind_name(kind), offset, value, low));

    // Access in the first cycle after the reset: the staging registers are unchanged
    word = offset % 8;
    cfg_access(1'b0, ADDR_PROFILE_ADDRESS, 32'h0, value, done);
    if (!done || value != {23'h0, sweep_address})
      fail($sformatf("%s at core cycle %0d: PROFILE_ADDRESS after the reset: done %b value %h, staged %h",
                     sweep_kind_name(kind), offset, done, value, sweep_address));
    register_expect(ADDR_PROFILE_DATA + 16'(4 * word), sweep_data[32*word +: 32], '1,
                    $sformatf("%s at core cycle %0d: PROFILE_DATA%0d after the reset", sweep_kind_name(kind), offset, word));
    check_codewords_in_traffic();
  endtask

  task automatic test_reset_sweep();
    int last;
    int position;
    int commit_word;
    int poison_word;
    int restart;

    last = codeword_total - 1;
    if (last < 1) begin
      fail("reset_sweep needs a case with two codewords");
      return;
    end
    mac_ready_percent = 80;
    feed_pause_in_reset = 1'b1;
    feed_restart_on_reset = 1'b1;
    thru_mode = 1;
    thru_percent = 50;

    // Load every profile and hold back the last codeword
    fork
      load_profiles(0, codeword_total);
      start_feed(0, last);
    join

    // Pick two words that only the last codeword's loading decides
    position = codeword_first_sc[last];
    commit_word = word_of(position);
    poison_word = commit_word;
    while (poison_word == commit_word && position < codeword_end_sc[last] - 64) begin
      position += 64;
      poison_word = word_of(position);
    end
    if (poison_word == commit_word)
      fail("reset_sweep needs a last codeword over two profile words");

    // Commits of the word that the memory already holds, so that only a misdirected or partial write shows
    sweep_address = 9'(commit_word);
    sweep_data = profile_source(codeword_first_sc[last]);
    staging_valid = 1'b0;
    stage_profile_word(commit_word, sweep_data);
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      note($sformatf("commit sweep, %s, %0d assertion points", sweep_kind_name(kind), SWEEP_OFFSETS));
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++)
        sweep_transfer(kind, offset, 1'b1);
    end

    // Counter reads with a wrong word staged, which any unrequested commit would write
    sweep_address = 9'(poison_word);
    sweep_data = ~profile_source(position);
    staging_valid = 1'b0;
    stage_profile_word(poison_word, sweep_data);
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      note($sformatf("counter read sweep, %s, %0d assertion points", sweep_kind_name(kind), SWEEP_OFFSETS));
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++)
        sweep_transfer(kind, offset, 1'b0);
    end
    note($sformatf("%0d swept transfers acknowledged, %0d cut by a register reset", sweep_acknowledged, sweep_cut));

    // Decode the held-back codeword, which reads both swept words
    restart = feed_restart_codeword >= 0 ? feed_restart_codeword : 0;
    note($sformatf("feeding codewords %0d to %0d after the sweep", restart, last));
    @(negedge core_clk);
    feed_end = sc_total;
    while (done_since_reset < codeword_total - restart && core_cycle < watchdog_limit)
      @(negedge core_clk);
    check_drained("reset_sweep");
    check_counters("reset_sweep");
  endtask

  // Main sequence

  initial begin : sequence_main
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    sequence_random = xorshift(32'h9E37_79B9 ^ 32'(seed));
    core_random_state = xorshift(32'h7F4A_7C15 ^ 32'(seed * 7 + 3));
    mac_ready_percent = test_name == "loadings" ? 60 : test_name == "shortened" ? 50 : 100;
    feed_gap_percent = test_name == "loadings" ? 20 : 0;
    void'($value$plusargs("mac_ready=%d", mac_ready_percent));
    void'($value$plusargs("gap=%d", feed_gap_percent));
    void'($value$plusargs("serial=%d", feed_serial));
    void'($value$plusargs("max_errors=%d", error_limit));

    case (test_name)
      "workload", "loadings", "shortened", "bch", "lone": case_name = test_name;
      "core_reset", "backpressure": case_name = "bch";
      "cfg_reset": case_name = "shortened";
      "both_resets", "reset_sweep", "reset_ports": case_name = "shortened";
      "registers": case_name = "workload";
      default: case_name = "";
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("codewords=%d", codeword_limit))
      codeword_limit = 0;
    note($sformatf("test %s, case %s, seed %0d, core_clk period %0.4f ns", test_name, case_name, seed, core_period_ns));
    if (case_name != "")
      load_case(case_name);
    watchdog_limit = 40000 + 14000 * codeword_total;
    if (test_name == "registers" || test_name == "lone")
      watchdog_limit = 60000;
    if (test_name == "reset_ports")
      watchdog_limit = 160000;
    if (test_name == "backpressure")
      watchdog_limit += 3 * HOLD_CYCLES;

    // Power-up reset of both domains, core_rst_n released first in the reset sweep
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    if (test_name == "reset_sweep") begin
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      #0.2 core_rst_n = 1'b1;
      repeat (12) @(posedge cfg_clk);
      #0.71 cfg_rst_n = 1'b1;
    end else begin
      repeat (12) @(posedge cfg_clk);
      #0.71 cfg_rst_n = 1'b1;
      repeat (9) @(posedge core_clk);
      #0.2 core_rst_n = 1'b1;
    end
    wait (core_started && cfg_started);
    note("out of reset");

    case (test_name)
      "workload": test_workload();
      "loadings", "shortened", "bch": run_case_stream(1'b0);
      "lone": test_lone();
      "core_reset": test_core_reset();
      "reset_ports": test_reset_ports();
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "thru": test_thru();
      "backpressure": test_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
