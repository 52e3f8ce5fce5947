// Input unit testbench

`timescale 1ns / 1ps

module input_tb;

  import ds_fec_pkg::*;

  localparam int DATA_BITS     = LANES * LLR_BITS;
  localparam int CODEWORD_WORDS = COLUMNS * WORDS;
  localparam int SCRIPT_LIMIT  = 1 << 18;
  localparam int EXPECT_LIMIT  = 64 * CODEWORD_WORDS;
  localparam int SWEEP_LIMIT   = 1 << 21;
  localparam int TIMEOUT       = 1_000_000;

  localparam logic [3:0] COMMAND_SUBCARRIER = 4'd0;
  localparam logic [3:0] COMMAND_BARRIER    = 4'd1;
  localparam logic [3:0] COMMAND_PROFILE    = 4'd2;
  localparam logic [3:0] COMMAND_RESET      = 4'd3;
  localparam logic [3:0] COMMAND_MODE       = 4'd4;
  localparam logic [3:0] COMMAND_WAIT_READY = 4'd5;
  localparam logic [3:0] COMMAND_SWEEP      = 4'd6;
  localparam logic [3:0] COMMAND_END        = 4'd15;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  sc_valid = 1'b0;
  logic                  sc_ready;
  logic [11:0]           sc_i = '0;
  logic [11:0]           sc_q = '0;
  logic [7:0]            sc_reliability = '0;
  logic [1:0]            sc_profile = '0;
  logic [12:0]           sc_index = '0;
  logic                  sc_cw_start = 1'b0;
  logic [13:0]           sc_cw_info_bits = '0;
  logic                  prof_write_req = 1'b0;
  logic [8:0]            prof_write_address = '0;
  logic [255:0]          prof_write_data = '0;
  logic                  prof_write_done;
  logic                  cb_cw_ready;
  logic [13:0]           cb_cw_info_bits;
  logic                  load_start = 1'b0;
  logic                  load_read = 1'b0;
  logic [5:0]            load_block = '0;
  logic [WORD_BITS-1:0]  load_word = '0;
  logic [DATA_BITS-1:0]  load_data;

  logic [291:0]          script   [SCRIPT_LIMIT];
  logic [255:0]          profile  [512];
  logic [DATA_BITS-1:0]  expected [EXPECT_LIMIT];
  logic [13:0]           expected_info_bits [64];
  logic [31:0]           expected_codewords [1];
  logic [125:0]          sweep [SWEEP_LIMIT];
  logic [31:0]           sweep_sizes [3];

  int                    errors;
  int                    cycle;
  int                    loaded;
  int                    loading;
  int                    accepted;
  int                    started;
  int                    back_to_back;
  int                    fast_load;
  int                    background;
  int                    hold_load;
  int                    driver_owns_port;
  int                    port_busy;
  int                    writes;
  int                    longest_write;
  int                    rate_starts;
  int                    rate_readies;
  int                    rate_start [64];
  int                    rate_ready [64];
  int                    seed;
  int                    sweep_count;
  int                    sweep_passes;
  int                    sweep_codewords;
  longint                sweep_items;
  longint                timeout = TIMEOUT;

  always #1 clk = ~clk;

  ds_fec_input u_input (
    .clk                (clk),
    .reset              (reset),
    .reset_early        (1'b0),
    .sc_valid           (sc_valid),
    .sc_ready           (sc_ready),
    .sc_i               (sc_i),
    .sc_q               (sc_q),
    .sc_reliability     (sc_reliability),
    .sc_profile         (sc_profile),
    .sc_index           (sc_index),
    .sc_cw_start        (sc_cw_start),
    .sc_cw_info_bits    (sc_cw_info_bits),
    .prof_write_req     (prof_write_req),
    .prof_write_address (prof_write_address),
    .prof_write_data    (prof_write_data),
    .prof_write_done    (prof_write_done),
    .cb_cw_ready        (cb_cw_ready),
    .cb_cw_info_bits    (cb_cw_info_bits),
    .load_start         (load_start),
    .load_read          (load_read),
    .load_block         (load_block),
    .load_word          (load_word),
    .load_data          (load_data)
  );

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > timeout) begin
      $display("FAIL: timeout at cycle %0d, %0d codewords loaded", cycle, loaded);
      $display("  sc_ready %0d, advance %0d, segment %0d, flush %0d, remaining %0d, lane %0d, block %0d, head %0d/%0d",
               sc_ready, u_input.u_transposer.advance, u_input.u_transposer.segment, u_input.u_transposer.flush,
               u_input.u_transposer.remaining, u_input.u_transposer.lane, u_input.u_transposer.block,
               u_input.u_transposer.head_valid, u_input.u_transposer.head_count);
      $display("  prof_write_req %0d, cb_cw_ready %0d, occupied %h", prof_write_req, cb_cw_ready,
               u_input.u_chanbuf.occupied);
      $fatal(1, "timeout");
    end
  end

  // Check the subcarrier handshake
  logic request_seen = 1'b0;
  logic reset_seen   = 1'b0;

  always @(posedge clk) begin
    request_seen <= prof_write_req;
    if (request_seen && prof_write_req && sc_ready) begin
      $display("ERROR: cycle %0d: sc_ready high during a pending profile write", cycle);
      errors++;
    end
    reset_seen <= reset;
    if (reset_seen && reset && sc_ready) begin
      $display("ERROR: cycle %0d: sc_ready high in reset", cycle);
      errors++;
    end
    if (sc_valid && sc_ready && !reset) begin
      accepted++;
      if (sc_cw_start) begin
        started++;
        if (back_to_back == 1 && fast_load == 1 && rate_starts < 64 && started > sweep_codewords) begin
          rate_start[rate_starts] = cycle;
          rate_starts++;
        end
      end
    end
  end

  // Write one profile word through the request and done handshake
  task automatic write_profile(input int address, input logic [255:0] data);
    int wait_cycles;
    port_busy = 1;
    prof_write_req = 1'b1;
    prof_write_address = 9'(address);
    prof_write_data = data;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!prof_write_done);
    prof_write_req = 1'b0;
    @(negedge clk);
    if (wait_cycles > longest_write)
      longest_write = wait_cycles;
    if (wait_cycles > 5 && !reset) begin
      $display("ERROR: cycle %0d: profile write took %0d cycles", cycle, wait_cycles);
      errors++;
    end
    writes++;
    port_busy = 0;
  endtask

  // Rewrite profile words with their own contents while traffic runs
  initial begin : background_writes
    int address;
    int gap;
    wait (background == 1);
    forever begin
      gap = 50 + $urandom_range(0, 400);
      repeat (gap) @(negedge clk);
      if (background == 1 && !driver_owns_port) begin
        address = $urandom_range(0, 511);
        write_profile(address, profile[address]);
      end
    end
  end

  // Emulate the decoder's load
  int order_block [CODEWORD_WORDS];
  int order_word  [CODEWORD_WORDS];

  task automatic make_order();
    int next_word [COLUMNS];
    int left;
    int block;
    int perm [WORDS-1];
    int words [COLUMNS][WORDS];
    for (int b = 0; b < COLUMNS; b++) begin
      for (int w = 0; w < WORDS - 1; w++)
        perm[w] = w;
      for (int w = WORDS - 2; w > 0; w--) begin
        int other;
        int swap;
        other = $urandom_range(0, w);
        swap = perm[w];
        perm[w] = perm[other];
        perm[other] = swap;
      end
      for (int w = 0; w < WORDS - 1; w++)
        words[b][w] = perm[w];
      words[b][WORDS-1] = WORDS - 1;
      next_word[b] = 0;
    end
    left = 0;
    while (left < CODEWORD_WORDS) begin
      if (fast_load == 1) begin
        block = left / WORDS;
      end else begin
        do
          block = $urandom_range(0, COLUMNS - 1);
        while (next_word[block] == WORDS);
      end
      order_block[left] = block;
      order_word[left]  = words[block][next_word[block]];
      next_word[block]++;
      left++;
    end
  endtask

  function automatic int expected_info(input int number);
    if (number < sweep_codewords)
      return BCH_INFO;
    return int'(expected_info_bits[(number - sweep_codewords) % 64]);
  endfunction

  initial begin : loader
    int delay;
    wait (reset == 1'b0);
    forever begin
      @(negedge clk);
      if (cb_cw_ready && !reset && hold_load == 0) begin
        if (fast_load == 1 && back_to_back == 1 && rate_readies < 64 && loaded >= sweep_codewords) begin
          rate_ready[rate_readies] = cycle;
          rate_readies++;
        end
        delay = fast_load == 1 ? 0 : $urandom_range(0, 300);
        repeat (delay) @(negedge clk);
        if (cb_cw_info_bits != expected_info(loaded)) begin
          $display("ERROR: codeword %0d: cb_cw_info_bits %0d, expected %0d", loaded, cb_cw_info_bits,
                   expected_info(loaded));
          errors++;
        end
        load_start = 1'b1;
        @(negedge clk);
        load_start = 1'b0;
        loading = loaded;
        make_order();
        for (int request = 0; request < CODEWORD_WORDS; request++) begin
          if (fast_load != 1) begin
            while ($urandom_range(0, 3) == 0) begin
              load_read = 1'b0;
              @(negedge clk);
            end
          end
          load_read = 1'b1;
          load_block = 6'(order_block[request]);
          load_word = WORD_BITS'(order_word[request]);
          @(negedge clk);
        end
        load_read = 1'b0;
        repeat (4) @(negedge clk);
        if (loaded >= sweep_codewords)
          $display("cycle %0d: codeword %0d loaded (K %0d)", cycle, loaded, expected_info(loaded));
        loaded++;
      end
    end
  end

  // Compare load data two cycles after each request
  logic       check_valid [3];
  logic [5:0] check_block [3];
  logic [WORD_BITS-1:0] check_word [3];

  always @(posedge clk) begin
    check_valid[0] <= load_read && !reset;
    check_block[0] <= load_block;
    check_word[0]  <= load_word;
    for (int stage = 1; stage < 3; stage++) begin
      check_valid[stage] <= check_valid[stage-1];
      check_block[stage] <= check_block[stage-1];
      check_word[stage]  <= check_word[stage-1];
    end
    if (check_valid[2] && loading >= sweep_codewords) begin
      int line;
      line = (loading - sweep_codewords) * CODEWORD_WORDS + check_block[2] * WORDS + check_word[2];
      if (load_data !== expected[line]) begin
        if (errors < 20) begin
          $display("ERROR: codeword %0d block %0d word %0d differs", loading, check_block[2], check_word[2]);
          for (int lane = 0; lane < LANES; lane++)
            if (load_data[5*lane +: 5] !== expected[line][5*lane +: 5])
              $display("  lane %0d (position %0d): got %0d, expected %0d", lane,
                       check_block[2] * 360 + lane * WORDS + check_word[2],
                       $signed(load_data[5*lane +: 5]), $signed(expected[line][5*lane +: 5]));
        end
        errors++;
      end
    end
  end

  // Compare the demapper's items with the model during the sweep
  logic   sweep_driving = 1'b0;
  longint item_number;
  longint sweep_llrs;
  longint sweep_mismatches;
  int     count_mismatches;
  int     pass_llrs;
  int     pass_mismatches;
  int     pass_stalls;
  int     pass_gaps;
  int     segment_items;
  int     segment_llrs;
  int     segment_mismatches;
  int     shown [13];
  longint code_llrs [13];
  longint code_mismatches [13];
  longint slot_mismatches [13][12];

  function automatic string order_name(input int code);
    return $sformatf("%0d-QAM (code %0d)", 1 << code, code);
  endfunction

  function automatic string bit_name(input int code, input int slot);
    int i_bits;
    i_bits = (code + 1) / 2;
    return slot < i_bits ? $sformatf("I bit %0d", slot) : $sformatf("Q bit %0d", slot - i_bits);
  endfunction

  task automatic check_item();
    logic [125:0] entry;
    int           code;
    int           number;
    logic [4:0]   got;
    logic [4:0]   want;
    number = int'(item_number % longint'(sweep_count));
    entry  = sweep[number];
    code   = int'(entry[125:122]);
    if (int'(u_input.item_count) != code) begin
      $display("MISMATCH: %s, I %0d Q %0d, reliability %0d: item count %0d, model %0d", order_name(code),
               $signed(entry[11:0]), $signed(entry[23:12]), entry[31:24], u_input.item_count, code);
      count_mismatches++;
      errors++;
    end
    for (int slot = 0; slot < code; slot++) begin
      got  = u_input.item_llr[5*slot +: 5];
      want = entry[62 + 5*slot +: 5];
      segment_llrs++;
      code_llrs[code]++;
      if (got !== want) begin
        if (shown[code] < 4)
          $display("MISMATCH: %s, I %0d Q %0d, reliability %0d, %s: demapper %0d, model %0d", order_name(code),
                   $signed(entry[11:0]), $signed(entry[23:12]), entry[31:24], bit_name(code, slot),
                   $signed(got), $signed(want));
        shown[code]++;
        segment_mismatches++;
        code_mismatches[code]++;
        slot_mismatches[code][slot]++;
        errors++;
      end
    end
    segment_items++;
    item_number++;

    // Report each order as it completes, then the pass
    if (number == sweep_count - 1 || int'(sweep[number + 1][125:122]) != code) begin
      $display("cycle %0d: sweep pass %0d, %s: %0d subcarriers, %0d LLRs, %0d mismatches", cycle,
               int'((item_number - 1) / sweep_count) + 1, order_name(code), segment_items, segment_llrs,
               segment_mismatches);
      pass_llrs += segment_llrs;
      pass_mismatches += segment_mismatches;
      segment_items = 0;
      segment_llrs = 0;
      segment_mismatches = 0;
    end
    if (number == sweep_count - 1) begin
      $display("cycle %0d: sweep pass %0d done: %0d subcarriers, %0d LLRs, %0d mismatches, advance low %0d cycles, sc_valid low %0d cycles",
               cycle, int'(item_number / sweep_count), sweep_count, pass_llrs, pass_mismatches, pass_stalls,
               pass_gaps);
      sweep_llrs += pass_llrs;
      sweep_mismatches += pass_mismatches;
      pass_llrs = 0;
      pass_mismatches = 0;
      pass_stalls = 0;
      pass_gaps = 0;
      for (int order = 0; order < 13; order++)
        shown[order] = 0;
    end
  endtask

  always @(posedge clk) begin
    if (sweep_driving) begin
      pass_stalls += int'(!u_input.advance);
      pass_gaps += int'(!sc_valid);
    end
    if (!reset && item_number < sweep_items && u_input.advance && u_input.item_valid)
      check_item();
  end

  // Drive one subcarrier, with random gaps unless back to back
  task automatic drive_subcarrier(input logic [61:0] data);
    if (back_to_back != 1) begin
      while ($urandom_range(0, 7) == 0) begin
        sc_valid = 1'b0;
        @(negedge clk);
      end
    end
    sc_valid        = 1'b1;
    sc_i            = data[11:0];
    sc_q            = data[23:12];
    sc_reliability  = data[31:24];
    sc_index        = data[44:32];
    sc_profile      = data[46:45];
    sc_cw_info_bits = data[60:47];
    sc_cw_start     = data[61];
    while (!sc_ready)
      @(negedge clk);
    @(negedge clk);
  endtask

  // Drive the script
  initial begin : driver
    logic [291:0] entry;
    logic [3:0]   command;
    logic [31:0]  argument;
    logic [255:0] data;
    int           codewords;

    errors = 0;
    cycle = 0;
    loaded = 0;
    loading = 0;
    accepted = 0;
    started = 0;
    rate_starts = 0;
    rate_readies = 0;
    back_to_back = 0;
    fast_load = 0;
    background = 0;
    hold_load = 0;
    driver_owns_port = 0;
    port_busy = 0;
    writes = 0;
    longest_write = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    $readmemh("script.hex", script);
    $readmemh("profile.hex", profile);
    $readmemh("expected.hex", expected);
    $readmemh("expected_info.hex", expected_info_bits);
    $readmemh("expected_count.hex", expected_codewords);
    $readmemh("sweep_count.hex", sweep_sizes);
    $readmemh("sweep.hex", sweep);

    // Stop unless every sweep entry was read
    // A line that was never read holds loading code 0 in a two-state simulator, not X.
    if ($isunknown({sweep_sizes[0], sweep_sizes[1], sweep_sizes[2]}) || sweep_sizes[0] == 0
        || sweep_sizes[0] > SWEEP_LIMIT || sweep_sizes[1] == 0) begin
      $display("FAIL: sweep_count.hex could not be read");
      $fatal(1, "input unit test failed");
    end
    for (int entry = 0; entry < int'(sweep_sizes[0]); entry++)
      if ($isunknown(sweep[entry]) || sweep[entry][125:122] < 4'd4 || sweep[entry][125:122] > 4'd12) begin
        $display("FAIL: sweep.hex entry %0d could not be read", entry);
        $fatal(1, "input unit test failed");
      end
    sweep_count = int'(sweep_sizes[0]);
    sweep_passes = int'(sweep_sizes[1]);
    sweep_codewords = sweep_passes * int'(sweep_sizes[2]);
    sweep_items = longint'(sweep_passes) * sweep_count;
    timeout = TIMEOUT + 4 * sweep_items;
    codewords = sweep_codewords + int'(expected_codewords[0]);
    $display("testbench: %0d codewords expected, %0d of them in %0d sweep passes of %0d subcarriers", codewords,
             sweep_codewords, sweep_passes, sweep_count);

    repeat (10) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // Load every profile word
    for (int address = 0; address < 512; address++)
      write_profile(address, profile[address]);
    $display("cycle %0d: profile memory loaded, longest write %0d cycles", cycle, longest_write);

    for (int index = 0; index < SCRIPT_LIMIT; index++) begin
      entry    = script[index];
      command  = entry[291:288];
      argument = entry[287:256];
      data     = entry[255:0];
      if (command == COMMAND_END || $isunknown(command))
        break;
      case (command)
        COMMAND_SUBCARRIER:
          drive_subcarrier(data[61:0]);
        COMMAND_SWEEP: begin
          $display("cycle %0d: sweep pass %0d, %0d subcarriers", cycle, argument, sweep_count);
          sweep_driving = 1'b1;
          for (int entry = 0; entry < sweep_count; entry++)
            drive_subcarrier(sweep[entry][61:0]);
          sweep_driving = 1'b0;
        end
        COMMAND_BARRIER: begin
          sc_valid = 1'b0;
          $display("cycle %0d: waiting for %0d codewords", cycle, argument);
          while (loaded < int'(argument))
            @(negedge clk);
        end
        COMMAND_PROFILE: begin
          sc_valid = 1'b0;
          driver_owns_port = 1;
          while (port_busy)
            @(negedge clk);
          profile[argument[8:0]] = data;
          write_profile(int'(argument[8:0]), data);
          driver_owns_port = 0;
        end
        COMMAND_RESET: begin
          sc_valid = 1'b0;
          repeat (argument) @(negedge clk);
          $display("cycle %0d: reset", cycle);
          reset = 1'b1;
          repeat (8 + $urandom_range(0, 8)) @(negedge clk);
          reset = 1'b0;
          @(negedge clk);
        end
        COMMAND_WAIT_READY: begin
          sc_valid = 1'b0;
          while (!cb_cw_ready)
            @(negedge clk);
        end
        COMMAND_MODE: begin
          back_to_back = argument[0];
          fast_load    = argument[1];
          background   = argument[2];
          hold_load    = argument[3];
          $display("cycle %0d: back to back %0d, fast load %0d, background writes %0d", cycle,
                   back_to_back, fast_load, background);
        end
        default: ;
      endcase
    end
    sc_valid = 1'b0;

    while (loaded < codewords)
      @(negedge clk);
    background = 0;
    repeat (100) @(negedge clk);

    for (int number = 1; number < rate_starts; number++)
      $display("full rate: codeword start to start %0d cycles", rate_start[number] - rate_start[number - 1]);
    for (int number = 1; number < rate_readies; number++)
      $display("full rate: codeword ready to ready %0d cycles", rate_ready[number] - rate_ready[number - 1]);
    $display("subcarriers accepted %0d, profile writes %0d, longest write %0d cycles",
             accepted, writes, longest_write);
    if (cb_cw_ready) begin
      $display("ERROR: an unexpected codeword is ready");
      errors++;
    end

    // Sum up the sweep
    for (int code = 4; code <= 12; code++) begin
      $display("sweep %s: %0d LLRs, %0d mismatches", order_name(code), code_llrs[code], code_mismatches[code]);
      for (int slot = 0; slot < code; slot++)
        if (slot_mismatches[code][slot] != 0)
          $display("  %s: %0d mismatches", bit_name(code, slot), slot_mismatches[code][slot]);
    end
    if (item_number < sweep_items) begin
      $display("ERROR: the demapper gave %0d of the sweep's %0d items", item_number, sweep_items);
      errors++;
    end
    if (item_number == sweep_items && sweep_mismatches == 0 && count_mismatches == 0)
      $display("SWEEP PASS: %0d passes of %0d subcarriers, %0d LLRs compared, 0 mismatches", sweep_passes,
               sweep_count, sweep_llrs);
    else
      $display("SWEEP FAIL: %0d of %0d items seen, %0d of %0d LLRs differ, %0d item counts differ", item_number,
               sweep_items, sweep_mismatches, sweep_llrs, count_mismatches);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "input unit test failed");
    end
    $display("PASS: %0d codewords, %0d cycles", loaded, cycle);
    $finish;
  end

endmodule
