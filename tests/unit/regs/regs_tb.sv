// Register block and crossing testbench

`timescale 1ps / 1ps

module regs_tb;

  int CORE_PERIOD = 890;
  localparam int CFG_PERIOD  = 5000;
  localparam int RESET_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 400;

  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_STATUS          = 16'h0004;
  localparam logic [15:0] ADDR_PROFILE_ADDRESS = 16'h0010;
  localparam logic [15:0] ADDR_PROFILE_DATA    = 16'h0020;
  localparam logic [15:0] ADDR_COMMIT          = 16'h0040;
  localparam logic [15:0] ADDR_COUNTER         = 16'h0080;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         stat_stall = 1'b0;
  logic         stat_conflict = 1'b0;
  logic         stat_codeword = 1'b0;
  logic         stat_failed = 1'b0;
  logic [3:0]   stat_corrected = '0;

  logic         core_reset;
  logic         cfg_reset;
  logic         cross_request;
  logic         cross_write;
  logic [2:0]   cross_select;
  logic [8:0]   profile_address;
  logic [255:0] profile_data;
  logic         cross_acknowledge;
  logic [31:0]  cross_result;
  logic         prof_write_req;
  logic [8:0]   prof_write_address;
  logic [255:0] prof_write_data;
  logic         prof_write_done;
  logic [2:0]   counter_select;
  logic [31:0]  counter_value;

  int errors = 0;
  int core_phase;
  int seed;
  int random_state;

  // Clocks with a seed-dependent phase
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_period=%d", CORE_PERIOD)) CORE_PERIOD = 890;
    random_state = seed;
    void'($urandom(random_state));
    core_phase = $urandom_range(CORE_PERIOD - 1, 0);
    #(core_phase);
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // Design under test
  ds_fec_reset_sync u_core_reset (
    .clk           (core_clk),
    .reset_n_async (core_rst_n),
    .reset         (core_reset),
    .reset_early   ()
  );

  ds_fec_reset_sync u_cfg_reset (
    .clk           (cfg_clk),
    .reset_n_async (cfg_rst_n),
    .reset         (cfg_reset),
    .reset_early   ()
  );

  ds_fec_regs u_regs (
    .clk               (cfg_clk),
    .reset             (cfg_reset),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .core_reset        (core_reset),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_select      (cross_select),
    .profile_address   (profile_address),
    .profile_data      (profile_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_result      (cross_result)
  );

  ds_fec_cfg_bridge u_bridge (
    .clk                (core_clk),
    .reset              (core_reset),
    .register_reset_n   (cfg_rst_n),
    .cross_request      (cross_request),
    .cross_write        (cross_write),
    .cross_select       (cross_select),
    .profile_address    (profile_address),
    .profile_data       (profile_data),
    .cross_acknowledge  (cross_acknowledge),
    .cross_result       (cross_result),
    .prof_write_req     (prof_write_req),
    .prof_write_address (prof_write_address),
    .prof_write_data    (prof_write_data),
    .prof_write_done    (prof_write_done),
    .counter_select     (counter_select),
    .counter_value      (counter_value)
  );

  ds_fec_counters u_counters (
    .clk            (core_clk),
    .reset          (core_reset),
    .stat_stall     (stat_stall),
    .stat_conflict  (stat_conflict),
    .stat_codeword  (stat_codeword),
    .stat_failed    (stat_failed),
    .stat_corrected (stat_corrected),
    .counter_select (counter_select),
    .counter_value  (counter_value)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors > 20) begin
      $display("FAIL regs_tb: too many errors");
      $finish(1);
    end
  endtask

  // Profile memory side
  // Perform each write 1 to 4 cycles after the request and pulse done in the
  // cycle after it, as the input unit does. A core reset drops a pending write.
  logic [255:0] profile_memory [512];
  int           write_count = 0;
  logic [8:0]   write_log_address [4096];
  logic [255:0] write_log_data [4096];
  int           write_delay = -1;
  logic         write_served = 1'b0;
  logic         request_seen = 1'b0;
  logic [8:0]   request_address;
  logic [255:0] request_data;

  always @(posedge core_clk) begin
    prof_write_done <= 1'b0;
    if (core_reset) begin
      write_delay  <= -1;
      write_served <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      if (prof_write_req && request_seen) begin
        if (prof_write_address !== request_address || prof_write_data !== request_data) begin
          fail("profile write fields changed while the request was high");
        end
      end
      request_seen    <= prof_write_req;
      request_address <= prof_write_address;
      request_data    <= prof_write_data;
      if (write_served) begin
        if (!prof_write_done && prof_write_req) begin
          fail("profile write request still high a cycle after done");
        end
        if (!prof_write_req) begin
          write_served <= 1'b0;
        end
      end else if (prof_write_req) begin
        if (write_delay < 0) begin
          write_delay <= $urandom_range(3, 0);
        end else if (write_delay == 0) begin
          profile_memory[prof_write_address] <= prof_write_data;
          write_log_address[write_count] = prof_write_address;
          write_log_data[write_count] = prof_write_data;
          write_count = write_count + 1;
          prof_write_done <= 1'b1;
          write_served    <= 1'b1;
          write_delay     <= -1;
        end else begin
          write_delay <= write_delay - 1;
        end
      end
    end
  end

  // Port rules seen at every cfg_clk edge
  logic ack_before = 1'b0;
  logic reset_before = 1'b0;
  logic cfg_reset_seen = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_reset === 1'b1) cfg_reset_seen <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_reset_seen) begin
      // Nothing is defined before the first reset arrives
    end else if (cfg_ack !== 1'b1 && cfg_rdata !== 32'd0) begin
      fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
    end
    if (cfg_ack === 1'b1 && ack_before) begin
      fail("cfg_ack high for two cycles");
    end
    if (cfg_ack === 1'b1 && cfg_req !== 1'b1) begin
      fail("cfg_ack without cfg_req");
    end
    if (cfg_reset === 1'b1 && reset_before && cfg_ack !== 1'b0) begin
      fail("cfg_ack high in reset");
    end
    ack_before   <= cfg_ack === 1'b1;
    reset_before <= cfg_reset === 1'b1;
  end

  // Request fields must hold while a request is out or the domain is in reset
  logic         fields_valid = 1'b0;
  logic         fields_request;
  logic         fields_reset;
  logic         fields_write;
  logic [2:0]   fields_select;
  logic [8:0]   fields_address;
  logic [255:0] fields_data;

  always @(posedge cfg_clk) begin
    if (fields_valid && ((fields_request && cross_request === 1'b1) ||
                         (fields_reset && cfg_reset === 1'b1))) begin
      if (u_regs.cross_write !== fields_write || u_regs.cross_select !== fields_select ||
          u_regs.profile_address !== fields_address || u_regs.profile_data !== fields_data) begin
        fail("request fields changed while held");
      end
    end
    fields_valid   <= cfg_reset_seen;
    fields_request <= cross_request === 1'b1;
    fields_reset   <= cfg_reset === 1'b1;
    fields_write   <= u_regs.cross_write;
    fields_select  <= u_regs.cross_select;
    fields_address <= u_regs.profile_address;
    fields_data    <= u_regs.profile_data;
  end

  // The counter result must hold while either side still sees an acknowledge
  logic [31:0] result_before;
  logic        result_held = 1'b0;

  always @(posedge core_clk) begin
    if (result_held && cross_result !== result_before) begin
      fail("counter result changed under an acknowledge");
    end
    result_before <= cross_result;
    result_held   <= cfg_reset_seen && (cross_acknowledge === 1'b1 || u_regs.acknowledge === 1'b1);
  end

  // Expected counters, cleared by the core reset
  logic [31:0] expected_counter [6];
  int          last_codeword_edge = -1;
  int          core_edge = 0;

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    if (core_reset) begin
      for (int index = 0; index < 6; index++) expected_counter[index] <= '0;
      last_codeword_edge <= -1;
    end else begin
      if (stat_codeword) begin
        expected_counter[0] <= expected_counter[0] + 1;
        expected_counter[1] <= expected_counter[1] + 32'(stat_failed);
        expected_counter[2] <= expected_counter[2] + 32'(stat_corrected);
        if (last_codeword_edge >= 0) begin
          expected_counter[5] <= core_edge - last_codeword_edge;
        end
        last_codeword_edge <= core_edge;
      end
      expected_counter[3] <= expected_counter[3] + 32'(stat_stall);
      expected_counter[4] <= expected_counter[4] + 32'(stat_conflict);
    end
  end

  // Register master
  logic master_survives_reset = 1'b0;

  // A transfer ends with its ack, or is abandoned when the register domain
  // enters reset, as a master in that domain would be. An ack in the first
  // reset cycle was decided before the reset and still completes the transfer.
  task automatic transfer(
    input  logic        write,
    input  logic [15:0] address,
    input  logic [31:0] wdata,
    input  logic        hold_request,
    output logic [31:0] rdata,
    output logic        acked
  );
    int cycles;
    cycles    = 0;
    acked     = 1'b0;
    rdata     = '0;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    while (!acked) begin
      @(negedge cfg_clk);
      acked = cfg_ack === 1'b1;
      rdata = cfg_rdata;
      if (!acked && cfg_reset === 1'b1 && !master_survives_reset) begin
        break;
      end
      @(posedge cfg_clk);
      #1;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("no cfg_ack for address %h", address));
        break;
      end
    end
    if (!hold_request || !acked) begin
      cfg_req   = 1'b0;
      cfg_write = 1'b0;
      cfg_addr  = '0;
      cfg_wdata = '0;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        acked;
    transfer(1'b1, address, wdata, 1'b1, rdata, acked);
    if (!acked) fail($sformatf("write of %h not acknowledged", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] rdata);
    logic acked;
    transfer(1'b0, address, 32'd0, 1'b1, rdata, acked);
    if (!acked) fail($sformatf("read of %h not acknowledged", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    read_register(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", address, rdata, expected));
    end
  endtask

  task automatic release_port;
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  endtask

  // Load a staging word through the port
  task automatic stage_profile(input logic [8:0] address, input logic [255:0] data);
    write_register(ADDR_PROFILE_ADDRESS, {23'd0, address});
    for (int index = 0; index < 8; index++) begin
      write_register(ADDR_PROFILE_DATA + 16'(4 * index), data[32*index +: 32]);
    end
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int index = 0; index < 8; index++) word[32*index +: 32] = $urandom;
    return word;
  endfunction

  // Check the writes logged since an index against one commit
  task automatic check_commit_writes(
    input int           first,
    input logic [8:0]   address,
    input logic [255:0] data,
    input int           minimum,
    input int           maximum,
    output int          count
  );
    count = 0;
    for (int index = first; index < write_count; index++) begin
      if (write_log_address[index] !== address || write_log_data[index] !== data) begin
        fail($sformatf("profile write %0d to %h does not match the commit to %h",
                       index, write_log_address[index], address));
      end else begin
        count++;
      end
    end
    if (count < minimum || count > maximum) begin
      fail($sformatf("commit to %h written %0d times, expected %0d to %0d",
                     address, count, minimum, maximum));
    end
  endtask

  // Random event source for the counters
  logic events_enabled = 1'b0;

  always @(posedge core_clk) begin
    #1;
    if (events_enabled) begin
      stat_stall     = $urandom_range(1, 0);
      stat_conflict  = $urandom_range(3, 0) == 0;
      stat_codeword  = $urandom_range(7, 0) == 0;
      stat_failed    = $urandom_range(1, 0);
      stat_corrected = 4'($urandom_range(12, 0));
    end else begin
      stat_stall     = 1'b0;
      stat_conflict  = 1'b0;
      stat_codeword  = 1'b0;
      stat_failed    = 1'b0;
      stat_corrected = '0;
    end
  end

  // Drive a few events with known spacing
  task automatic drive_events(input int codewords);
    for (int index = 0; index < codewords; index++) begin
      repeat ($urandom_range(40, 3)) @(posedge core_clk);
      #2;
      stat_codeword  = 1'b1;
      stat_failed    = $urandom_range(1, 0);
      stat_corrected = 4'($urandom_range(12, 0));
      stat_stall     = 1'b1;
      stat_conflict  = $urandom_range(1, 0);
      @(posedge core_clk);
      #2;
      stat_codeword  = 1'b0;
      stat_failed    = 1'b0;
      stat_corrected = '0;
      stat_stall     = 1'b0;
      stat_conflict  = 1'b0;
    end
    repeat (4) @(posedge core_clk);
  endtask

  // Reset pulses of the minimum length, started after a delay
  event inject_event;
  int   inject_kind = 0;
  int   inject_delay = 0;
  int   inject_skew = 0;
  logic injecting = 1'b0;

  always begin
    @(inject_event);
    injecting = 1'b1;
    #(inject_delay);
    if (inject_kind[1]) cfg_rst_n = 1'b0;
    fork
      if (inject_kind[0]) begin
        #(inject_skew);
        core_rst_n = 1'b0;
        #(RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      if (inject_kind[1]) begin
        #(RESET_CYCLES * CFG_PERIOD);
        cfg_rst_n = 1'b1;
      end
    join
    injecting = 1'b0;
  end

  // Wait for the first cfg_clk cycle with both domains out of reset
  task automatic wait_reset_end;
    wait (!injecting);
    do begin
      @(posedge cfg_clk);
      #1;
    end while (cfg_reset !== 1'b0 || core_reset !== 1'b0);
  endtask

  task automatic expect_counter(input int select);
    logic [31:0] rdata;
    read_register(ADDR_COUNTER + 16'(4 * select), rdata);
    if (rdata !== expected_counter[select]) begin
      fail($sformatf("counter %0d read %0d, expected %0d", select, rdata, expected_counter[select]));
    end
  endtask

  // Commit one new word and check that it lands exactly once
  task automatic commit_and_check;
    logic [8:0]   address;
    logic [255:0] data;
    logic [31:0]  rdata;
    logic         acked;
    int           first;
    int           count;
    address = 9'($urandom);
    data    = random_word();
    stage_profile(address, data);
    first = write_count;
    transfer(1'b1, ADDR_COMMIT, $urandom, 1'b1, rdata, acked);
    if (!acked) fail("commit not acknowledged");
    check_commit_writes(first, address, data, 1, 1, count);
    if (profile_memory[address] !== data) fail("profile memory word differs after commit");
  endtask

  // Section bookkeeping
  int    sections_passed = 0;
  int    sections_failed = 0;
  int    section_errors;
  string section_name;

  task automatic section_begin(input string name);
    section_name   = name;
    section_errors = errors;
    $display("[regs_tb] %s ...", name);
  endtask

  task automatic section_end;
    if (errors == section_errors) begin
      sections_passed++;
      $display("[regs_tb] %s: PASS", section_name);
    end else begin
      sections_failed++;
      $display("[regs_tb] %s: FAIL (%0d errors)", section_name, errors - section_errors);
    end
  endtask

  // Access timing figures
  int local_cycles;
  int commit_cycles;
  int read_cycles;

  task automatic measure(input logic write, input logic [15:0] address, output int cycles);
    logic [31:0] rdata;
    logic        acked;
    time         start;
    start = $time;
    transfer(write, address, 32'd0, 1'b0, rdata, acked);
    cycles = int'(($time - start) / CFG_PERIOD);
  endtask

  // Sweep one reset over every cycle of a transfer
  int commits_dropped = 0;
  int commits_repeated = 0;

  task automatic sweep(input int kind, input logic commit, input int offset);
    logic [8:0]   address;
    logic [255:0] data;
    logic [31:0]  old_value;
    logic [31:0]  rdata;
    logic         acked;
    int           select;
    int           first;
    int           count;
    logic         survived;

    address = 9'($urandom);
    data    = random_word();
    select  = $urandom_range(5, 0);
    drive_events(2);
    if (commit) stage_profile(address, data);
    old_value = expected_counter[select];
    first     = write_count;

    inject_kind           = kind;
    inject_skew           = kind == 3 && offset % 2 != 0 ? $urandom_range(3 * CFG_PERIOD, 0) : 0;
    master_survives_reset = kind[1] && offset % 3 == 0;
    if (offset < 0) begin
      release_port;
      inject_delay = 0;
      -> inject_event;
      #(-offset * CORE_PERIOD + $urandom_range(CORE_PERIOD - 1, 0));
      @(posedge cfg_clk);
      #1;
    end else begin
      inject_delay = offset * CORE_PERIOD + $urandom_range(CORE_PERIOD - 1, 0);
      -> inject_event;
    end

    if (commit) begin
      transfer(1'b1, ADDR_COMMIT, 32'd0, 1'b0, rdata, acked);
    end else begin
      transfer(1'b0, ADDR_COUNTER + 16'(4 * select), 32'd0, 1'b0, rdata, acked);
    end
    if (!acked && (!kind[1] || master_survives_reset)) fail("transfer lost");
    survived              = master_survives_reset;
    master_survives_reset = 1'b0;
    wait_reset_end;

    // Access in the first cycle after the reset
    expect_counter(0);

    if (commit) begin
      // A commit lands once more for each reset that makes it start again
      check_commit_writes(first, address, data, acked ? 1 : 0, 1 + kind[0] + survived, count);
      if (count == 0) commits_dropped++;
      if (count > 1) commits_repeated++;
      if (acked && profile_memory[address] !== data) fail("acknowledged commit not in memory");
    end else if (acked && rdata !== old_value && rdata !== 32'd0) begin
      fail($sformatf("counter %0d read %0d across a reset, expected %0d or 0", select, rdata, old_value));
    end

    // Staging registers keep their contents across a register reset
    if (commit) begin
      expect_register(ADDR_PROFILE_ADDRESS, 32'(address));
      for (int index = 0; index < 8; index++) begin
        expect_register(ADDR_PROFILE_DATA + 16'(4 * index), data[32*index +: 32]);
      end
    end

    commit_and_check;
    expect_counter(select);
    expect_register(ADDR_ID, 32'h0FEC_0001);
    release_port;
  endtask

  // Test sequence
  initial begin
    logic [31:0]  rdata;
    logic [31:0]  value_low;
    logic [255:0] data;
    logic [8:0]   address;
    logic         acked;
    int           first;
    int           count;
    int           acks_before;
    logic [15:0]  unmapped [16];

    $display("[regs_tb] seed %0d, core clock period %0d ps, phase %0d ps", seed, CORE_PERIOD, core_phase);
    #(20 * CFG_PERIOD);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    wait_reset_end;

    section_begin("identity and status");
    expect_register(ADDR_ID, 32'h0FEC_0001);
    expect_register(ADDR_STATUS, 32'd0);
    release_port;
    section_end();

    section_begin("staging registers back to back");
    address = 9'($urandom);
    data    = random_word();
    write_register(ADDR_PROFILE_ADDRESS, 32'hFFFF_FE00 | 32'(address));
    for (int index = 0; index < 8; index++) begin
      write_register(ADDR_PROFILE_DATA + 16'(4 * index) + 16'(index % 4), data[32*index +: 32]);
    end
    expect_register(ADDR_PROFILE_ADDRESS, 32'(address));
    for (int index = 7; index >= 0; index--) begin
      expect_register(ADDR_PROFILE_DATA + 16'(4 * index), data[32*index +: 32]);
    end
    write_register(ADDR_PROFILE_ADDRESS + 16'd3, 32'h0000_0155);
    expect_register(ADDR_PROFILE_ADDRESS, 32'h0000_0155);
    release_port;
    section_end();

    section_begin("unmapped and read-only addresses");
    unmapped = '{16'h0008, 16'h000C, 16'h0014, 16'h001C, 16'h0044, 16'h0048, 16'h007C, 16'h0098,
                 16'h009C, 16'h00A0, 16'h0100, 16'h1010, 16'h8020, 16'hFFFC, 16'h4040, 16'h00C0};
    first = write_count;
    write_register(ADDR_PROFILE_ADDRESS, 32'h0000_0123);
    for (int index = 0; index < 16; index++) begin
      int cycles;
      expect_register(unmapped[index], 32'd0);
      write_register(unmapped[index], $urandom);
      release_port;
      measure(1'b0, unmapped[index], cycles);
      if (cycles != 2) fail($sformatf("unmapped read of %h took %0d cycles", unmapped[index], cycles));
      measure(1'b1, unmapped[index], cycles);
      if (cycles != 2) fail($sformatf("unmapped write of %h took %0d cycles", unmapped[index], cycles));
    end
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int index = 0; index < 6; index++) write_register(ADDR_COUNTER + 16'(4 * index), 32'hFFFF_FFFF);
    expect_register(ADDR_COMMIT, 32'd0);
    expect_register(ADDR_ID, 32'h0FEC_0001);
    expect_register(ADDR_PROFILE_ADDRESS, 32'h0000_0123);
    for (int index = 0; index < 8; index++) begin
      expect_register(ADDR_PROFILE_DATA + 16'(4 * index), data[32*index +: 32]);
    end
    if (write_count != first) fail("an unmapped access wrote the profile memory");
    release_port;
    section_end();

    section_begin("profile commits");
    for (int index = 0; index < 20; index++) begin
      commit_and_check();
    end
    release_port;
    section_end();

    section_begin("counter reads");
    drive_events(5);
    for (int select = 0; select < 6; select++) expect_counter(select);
    if (expected_counter[5] == 0) fail("no codeword spacing was driven");
    events_enabled = 1'b1;
    for (int index = 0; index < 40; index++) begin
      int select;
      select    = $urandom_range(4, 0);
      value_low = expected_counter[select];
      read_register(ADDR_COUNTER + 16'(4 * select), rdata);
      if (rdata < value_low || rdata > expected_counter[select]) begin
        fail($sformatf("counter %0d read %0d outside %0d..%0d", select, rdata, value_low,
                       expected_counter[select]));
      end
    end
    events_enabled = 1'b0;
    release_port;
    repeat (4) @(posedge core_clk);
    for (int select = 0; select < 6; select++) expect_counter(select);
    release_port;
    section_end();

    section_begin("access latency");
    measure(1'b0, ADDR_ID, local_cycles);
    measure(1'b1, ADDR_COMMIT, commit_cycles);
    measure(1'b0, ADDR_COUNTER, read_cycles);
    $display("[regs_tb] local access %0d cfg_clk cycles", local_cycles);
    $display("[regs_tb] commit %0d cfg_clk cycles", commit_cycles);
    $display("[regs_tb] counter read %0d cfg_clk cycles", read_cycles);
    if (local_cycles != 2) fail("a local access takes other than 2 cycles");
    section_end();

    section_begin("long core reset");
    drive_events(3);
    address = 9'($urandom);
    data    = random_word();
    stage_profile(address, data);
    release_port;
    core_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #1;
    expect_register(ADDR_STATUS, 32'd1);
    first = write_count;
    fork
      begin
        repeat (150) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        transfer(1'b1, ADDR_COMMIT, 32'd0, 1'b0, rdata, acked);
        if (core_rst_n !== 1'b1) fail("commit acknowledged while the core was in reset");
        transfer(1'b0, ADDR_COUNTER, 32'd0, 1'b0, rdata, acked);
        if (rdata !== 32'd0) fail("counter not cleared by the core reset");
      end
    join
    check_commit_writes(first, address, data, 1, 1, count);
    expect_register(ADDR_STATUS, 32'd0);
    release_port;
    section_end();

    section_begin("core reset sweep");
    for (int offset = -24; offset <= 60; offset++) begin
      sweep(1, 1'b1, offset);
      sweep(1, 1'b0, offset);
    end
    section_end();

    section_begin("register reset sweep");
    for (int offset = -24; offset <= 60; offset++) begin
      sweep(2, 1'b1, offset);
      sweep(2, 1'b0, offset);
    end
    section_end();

    section_begin("both resets sweep");
    for (int offset = -24; offset <= 60; offset++) begin
      sweep(3, 1'b1, offset);
      sweep(3, 1'b0, offset);
    end
    section_end();

    $display("[regs_tb] %0d profile writes, %0d core cycles", write_count, core_edge);
    $display("[regs_tb] commits cut by a reset: %0d not written, %0d written again", commits_dropped,
             commits_repeated);
    $display("regs_tb: %0d passed, %0d failed", sections_passed, sections_failed);
    if (errors != 0) $finish(1);
    $finish(0);
  end

endmodule
