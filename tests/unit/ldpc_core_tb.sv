// Decoder core unit testbench

`timescale 1ns / 1ps

module ldpc_core_tb;

  import ds_fec_pkg::*;
  import ds_fec_schedule_pkg::*;

  localparam int MAX_CODEWORDS = 4;
  localparam int HD_WORDS      = 113;
  localparam int MAX_ITEMS     = LAYERS * ROW_GROUP_SLOTS * WORDS;
  localparam int ROW_GROUPS    = LAYERS * WORDS;
  localparam int CODEWORD_WORDS = COLUMNS * WORDS;
  localparam int SNAPSHOTS     = 2 * ROW_GROUPS;
  localparam logic [6:0] ABSENT_APP = 7'h40;

  // Run options
  string case_folder;
  int    codewords;
  int    ready_gap;
  int    busy_cycles;
  int    timeout_cycles;

  logic clk = 1'b0;
  logic reset;
  int   cycle;
  int   errors;

  always #0.5 clk = !clk;

  // Core ports
  logic                      cb_cw_ready;
  logic [13:0]               cb_cw_info_bits;
  logic                      load_start;
  logic                      load_read;
  logic [5:0]                load_block;
  logic [WORD_BITS-1:0]      load_word;
  logic [LANES*LLR_BITS-1:0] load_data;
  logic                      hd_write;
  logic [7:0]                hd_address;
  logic [127:0]              hd_data;
  logic                      hd_done;
  logic                      hd_half;
  logic [13:0]               hd_info_bits;
  logic [1:0]                hd_busy;
  logic                      stat_stall;
  logic                      stat_conflict;

  ds_fec_ldpc_core dut (
    .clk             (clk),
    .reset           (reset),
    .cb_cw_ready     (cb_cw_ready),
    .cb_cw_info_bits (cb_cw_info_bits),
    .load_start      (load_start),
    .load_read       (load_read),
    .load_block      (load_block),
    .load_word       (load_word),
    .load_data       (load_data),
    .hd_write        (hd_write),
    .hd_address      (hd_address),
    .hd_data         (hd_data),
    .hd_done         (hd_done),
    .hd_half         (hd_half),
    .hd_info_bits    (hd_info_bits),
    .hd_busy         (hd_busy),
    .stat_stall      (stat_stall),
    .stat_conflict   (stat_conflict)
  );

  // Vectors
  logic [LANES*LLR_BITS-1:0] llr_memory [MAX_CODEWORDS*CODEWORD_WORDS];
  logic [127:0]              hd_expected [MAX_CODEWORDS*HD_WORDS];
  logic [15:0]               info_expected [MAX_CODEWORDS];
  logic [7:0]                snapshot [SNAPSHOTS][MAX_CODEWORDS*CODE_BITS];
  logic                      have_snapshot [SNAPSHOTS];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle != 0) $fclose(handle);
    return handle != 0;
  endfunction

  // Schedule in read order. The earlier read of a same-word pair writes nothing back.
  int items;
  int write_items;
  int item_column [MAX_ITEMS];
  int item_word [MAX_ITEMS];
  int item_rotation [MAX_ITEMS];
  int item_layer [MAX_ITEMS];
  int item_row_group [MAX_ITEMS];
  int write_item [MAX_ITEMS];

  task automatic build_items();
    int column;
    items       = 0;
    write_items = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int row_group = 0; row_group < WORDS; row_group++) begin
        for (int position = 0; position < ROW_GROUP_SLOTS; position++) begin
          layer_entry_t entry;
          column_entry_t columns;
          entry = layer_entry(8'(layer * 32 + position));
          if (!entry.valid) continue;
          column = -1;
          for (int candidate = 0; candidate < COLUMNS; candidate++) begin
            columns = column_entry(6'(candidate));
            if (columns.bank == entry.bank && columns.bank_index == entry.bank_index) column = candidate;
          end
          item_column[items]    = column;
          item_layer[items]     = layer;
          item_row_group[items] = layer * WORDS + row_group;
          item_word[items]      = (row_group + entry.word_shift) % WORDS;
          item_rotation[items]  = (entry.lane_shift + ((row_group + entry.word_shift >= WORDS) ? 1 : 0)) % LANES;
          if (!entry.pair_first) begin
            write_item[write_items] = items;
            write_items++;
          end
          items++;
        end
      end
    end
    $display("testbench: %0d reads and %0d write-backs an iteration", items, write_items);
  endtask

  // Channel LLR of decoder position (column, word, lane). The channel buffer holds the parity
  // blocks in transmit order, parity bit j in chunk j / 360 at bit j % 360.
  function automatic logic [6:0] load_value(int codeword, int column, int word, int lane);
    logic [4:0] llr;
    int block;
    int bit_index;
    block     = column;
    bit_index = word + WORDS * lane;
    if (column >= INFO_COLUMNS) begin
      int parity;
      parity    = (COLUMNS - INFO_COLUMNS) * bit_index + column - INFO_COLUMNS;
      block     = INFO_COLUMNS + parity / BLOCK_BITS;
      bit_index = parity % BLOCK_BITS;
    end
    llr = llr_memory[codeword*CODEWORD_WORDS + block*WORDS + bit_index % WORDS][(bit_index / WORDS)*LLR_BITS +: LLR_BITS];
    return (llr == LLR_ABSENT) ? ABSENT_APP : {{2{llr[4]}}, llr};
  endfunction

  // APP of a bit after snapshot number, one for each row group (-1: as loaded)
  function automatic logic [6:0] app_value(int codeword, int number, int column, int word, int lane);
    if (number < 0) return load_value(codeword, column, word, lane);
    return snapshot[number][codeword*CODE_BITS + column*BLOCK_BITS + word + WORDS*lane][6:0];
  endfunction

  // Channel buffer model
  int   buffer_codeword;
  int   loading_codeword;
  int   ready_at;
  int   load_reads;
  logic load_seen [CODEWORD_WORDS];
  logic [5:0]           request_block [2];
  logic [WORD_BITS-1:0] request_word [2];
  logic [1:0]           request_valid;

  always_comb begin
    cb_cw_ready     = !reset && buffer_codeword < codewords && cycle >= ready_at;
    cb_cw_info_bits = info_expected[buffer_codeword < codewords ? buffer_codeword : 0][13:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      buffer_codeword  <= 0;
      loading_codeword <= -1;
      ready_at         <= 0;
      request_valid    <= '0;
      load_data        <= 'x;
    end else begin
      if (load_start) begin
        if (!cb_cw_ready) begin
          $error("load_start without a codeword");
          errors++;
        end
        loading_codeword <= buffer_codeword;
        buffer_codeword  <= buffer_codeword + 1;
        ready_at         <= 32'h7fffffff;
        load_reads       <= 0;
        for (int index = 0; index < CODEWORD_WORDS; index++) load_seen[index] = 1'b0;
      end
      if (load_read) begin
        int index;
        index = load_block * WORDS + load_word;
        if (loading_codeword < 0 || load_block >= COLUMNS || load_word >= WORDS || load_seen[index]) begin
          $error("bad channel-buffer read block %0d word %0d", load_block, load_word);
          errors++;
        end else begin
          load_seen[index] = 1'b1;
          if (load_word == WORDS - 1) begin
            for (int word = 0; word < WORDS - 1; word++) begin
              if (!load_seen[load_block * WORDS + word]) begin
                $error("word %0d of block %0d read before word %0d", WORDS - 1, load_block, word);
                errors++;
              end
            end
          end
        end
        load_reads <= load_reads + 1;
        if (load_reads + 1 == CODEWORD_WORDS) ready_at <= cycle + ready_gap;
      end

      // Answer two cycles after the request edge
      request_valid    <= {request_valid[0], load_read};
      request_block[0] <= load_block;
      request_word[0]  <= load_word;
      request_block[1] <= request_block[0];
      request_word[1]  <= request_word[0];
      if (request_valid[1]) begin
        load_data <= llr_memory[loading_codeword*CODEWORD_WORDS + request_block[1]*WORDS + request_word[1]];
      end else begin
        load_data <= 'x;
      end
    end
  end

  // Hard-decision memory and BCH model
  logic [127:0] hd_memory [256];
  int           hd_written [2];
  int           busy_until [2];
  int           done_count;
  int           done_cycle [MAX_CODEWORDS];
  int           start_cycle [MAX_CODEWORDS];
  int           starts;

  always @(posedge clk) begin
    if (reset) begin
      hd_busy       <= '0;
      hd_written[0] <= 0;
      hd_written[1] <= 0;
      done_count    <= 0;
      starts        <= 0;
    end else begin
      if (load_start) begin
        start_cycle[starts] <= cycle;
        starts <= starts + 1;
      end
      for (int half = 0; half < 2; half++) begin
        if (hd_busy[half] && cycle >= busy_until[half]) hd_busy[half] <= 1'b0;
      end
      if (hd_write) begin
        if (hd_busy[hd_address[7]]) begin
          $error("write of half %0d while it is busy", hd_address[7]);
          errors++;
        end
        hd_memory[hd_address] <= hd_data;
        hd_written[hd_address[7]] <= hd_written[hd_address[7]] + 1;
      end
      if (hd_done) begin
        int mismatches;
        mismatches = 0;
        if (hd_half != 1'(done_count)) begin
          $error("codeword %0d written to half %0d", done_count, hd_half);
          errors++;
        end
        if (hd_written[hd_half] != HD_WORDS) begin
          $error("codeword %0d: %0d hard-decision words written", done_count, hd_written[hd_half]);
          errors++;
        end
        for (int word = 0; word < HD_WORDS; word++) begin
          if (hd_memory[{hd_half, 7'(word)}] !== hd_expected[done_count*HD_WORDS + word]) begin
            if (mismatches < 4) begin
              $display("  hd word %0d: got %h expected %h", word, hd_memory[{hd_half, 7'(word)}],
                       hd_expected[done_count*HD_WORDS + word]);
            end
            mismatches++;
          end
        end
        if (hd_info_bits != info_expected[done_count][13:0]) begin
          $error("codeword %0d: K %0d, expected %0d", done_count, hd_info_bits, info_expected[done_count]);
          errors++;
        end
        if (mismatches) begin
          $error("codeword %0d: %0d hard-decision words differ", done_count, mismatches);
          errors++;
        end
        $display("[%0d] codeword %0d done in half %0d, %0d cycles after its load_start, hard decisions %s",
                 cycle, done_count, hd_half, cycle - start_cycle[done_count], mismatches ? "DIFFER" : "match");
        done_cycle[done_count] <= cycle;
        done_count <= done_count + 1;
        hd_written[hd_half] <= 0;
        busy_until[hd_half] <= cycle + busy_cycles;
      end
      if (hd_done) hd_busy[hd_half] <= 1'b1;
    end
  end

  // APP reads and writes against the model
  int   decode_reads;
  int   decode_writes;
  int   load_writes;
  int   output_reads;
  int   read_checks;
  int   write_checks;
  int   stored_rotation [COLUMNS][WORDS];
  logic read_pending;
  logic read_pending_bank;
  int   read_pending_item;
  int   read_codeword;
  int   write_codeword;

  function automatic int item_column_of(int bank, int address);
    column_entry_t columns;
    for (int column = 0; column < COLUMNS; column++) begin
      columns = column_entry(6'(column));
      if (columns.bank == bank && columns.bank_index == address / WORDS) return column;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      decode_reads   = 0;
      decode_writes  = 0;
      load_writes    = 0;
      output_reads   = 0;
      read_checks    <= 0;
      write_checks   <= 0;
      read_pending   <= 1'b0;
      read_codeword  <= 0;
      write_codeword <= 0;
    end else begin
      // Compare the data of last cycle's read
      if (read_pending) begin
        int item;
        int iteration;
        int number;
        int column;
        int word;
        int rotation;
        logic [255:0] data;
        item      = read_pending_item % items;
        iteration = read_pending_item / items;
        column    = item_column[item];
        word      = item_word[item];
        rotation  = stored_rotation[column][word];
        data      = read_pending_bank ? dut.u_app1.read_data : dut.u_app0.read_data;
        number    = iteration * ROW_GROUPS + item_row_group[item] - 1;
        if (number < SNAPSHOTS && (number < 0 || have_snapshot[number])) begin
          int bad;
          bad = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (data[lane*APP_BITS +: APP_BITS] !== app_value(read_codeword, number, column, word, (lane + rotation) % LANES)) bad++;
          end
          if (bad) begin
            $error("codeword %0d iteration %0d row group %0d: read of column %0d word %0d differs in %0d lanes",
                   read_codeword, iteration + 1, item_row_group[item], column, word, bad);
            errors++;
          end
          read_checks <= read_checks + 1;
        end
      end
      read_pending <= 1'b0;

      for (int bank = 0; bank < 2; bank++) begin
        logic enable;
        logic write;
        logic [7:0] address;
        logic [255:0] data;
        enable  = dut.bank_enable[bank];
        write   = dut.bank_write[bank];
        address = dut.bank_address[bank];
        data    = dut.bank_write_data;
        if (enable && write) begin
          if (load_writes < CODEWORD_WORDS) begin
            // Loaded word, stored at rotation 0
            int column;
            int bad;
            column = item_column_of(bank, address);
            bad = 0;
            for (int lane = 0; lane < LANES; lane++) begin
              if (data[lane*APP_BITS +: APP_BITS] !== load_value(write_codeword, column, address % WORDS, lane)) bad++;
            end
            if (bad) begin
              $error("codeword %0d: load of column %0d word %0d differs in %0d lanes", write_codeword, column, address % WORDS, bad);
              errors++;
            end
            stored_rotation[column][address % WORDS] = 0;
            if ($test$plusargs("trace")) $display("[%0d] load write column %0d word %0d bank %0d address %0d", cycle, column, address % WORDS, bank, address);
            load_writes = load_writes + 1;
          end else begin
            int item;
            int iteration;
            int number;
            int column;
            int word;
            item      = write_item[decode_writes % write_items];
            iteration = decode_writes / write_items;
            column    = item_column[item];
            word      = item_word[item];
            number    = iteration * ROW_GROUPS + item_row_group[item];
            if (item_column_of(bank, address) != column || address % WORDS != word) begin
              $error("write %0d went to bank %0d address %0d, expected column %0d word %0d",
                     decode_writes, bank, address, column, word);
              errors++;
            end
            if (number < SNAPSHOTS && have_snapshot[number]) begin
              int bad;
              bad = 0;
              for (int lane = 0; lane < LANES; lane++) begin
                if (data[lane*APP_BITS +: APP_BITS] !== app_value(write_codeword, number, column, word, (lane + item_rotation[item]) % LANES)) begin
                  if (bad < 3) $display("  lane %0d: got %0d expected %0d", lane, $signed(data[lane*APP_BITS +: APP_BITS]),
                                        $signed(app_value(write_codeword, number, column, word, (lane + item_rotation[item]) % LANES)));
                  bad++;
                end
              end
              if (bad) begin
                $error("codeword %0d iteration %0d row group %0d: write of column %0d word %0d differs in %0d lanes",
                       write_codeword, iteration + 1, item_row_group[item], column, word, bad);
                errors++;
              end
              write_checks <= write_checks + 1;
            end
            stored_rotation[column][word] = item_rotation[item];
            decode_writes = decode_writes + 1;
            if (decode_writes == ITERATIONS * write_items) begin
              decode_writes  = 0;
              load_writes    = 0;
              write_codeword <= write_codeword + 1;
            end
          end
        end else if (enable) begin
          if (dut.stage[0].edge_read) begin
            read_pending      <= 1'b1;
            read_pending_bank <= 1'(bank);
            read_pending_item <= decode_reads;
            if ($test$plusargs("trace") && decode_reads < 4) $display("[%0d] decode read %0d bank %0d address %0d", cycle, decode_reads, bank, address);
            decode_reads = decode_reads + 1;
          end else if (dut.stage[0].output_read) begin
            output_reads = output_reads + 1;
            if (output_reads == INFO_COLUMNS * WORDS) begin
              output_reads  = 0;
              decode_reads  = 0;
              read_codeword <= read_codeword + 1;
            end
          end else begin
            $error("APP read with neither a decode nor an output command");
            errors++;
          end
        end
      end
    end
  end

  // Counters
  int stall_cycles;
  int stall_run;
  int longest_stall;
  int conflict_cycles;

  always @(posedge clk) begin
    if (reset) begin
      stall_cycles    <= 0;
      stall_run       <= 0;
      longest_stall   <= 0;
      conflict_cycles <= 0;
    end else begin
      if (stat_stall) begin
        stall_cycles <= stall_cycles + 1;
        stall_run    <= stall_run + 1;
        if (stall_run + 1 > longest_stall) longest_stall <= stall_run + 1;
      end else begin
        stall_run <= 0;
      end
      if (stat_conflict) conflict_cycles <= conflict_cycles + 1;
    end
  end

  always @(posedge clk) cycle <= reset ? 0 : cycle + 1;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) $fatal(1, "give +case=<folder>");
    if (!$value$plusargs("codewords=%d", codewords)) codewords = 1;
    if (!$value$plusargs("gap=%d", ready_gap)) ready_gap = 0;
    if (!$value$plusargs("busy=%d", busy_cycles)) busy_cycles = 300;
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 12000 * (codewords + 1) + codewords * ready_gap;
    if (codewords > MAX_CODEWORDS) $fatal(1, "at most %0d codewords", MAX_CODEWORDS);
    errors = 0;

    // Read the vectors
    for (int index = 0; index < MAX_CODEWORDS; index++) info_expected[index] = 16'(BCH_INFO);
    $readmemh({case_folder, "/llr.hex"}, llr_memory);
    $readmemh({case_folder, "/hd.hex"}, hd_expected);
    if (file_exists({case_folder, "/info_bits.hex"})) $readmemh({case_folder, "/info_bits.hex"}, info_expected);
    for (int number = 0; number < SNAPSHOTS; number++) begin
      string name;
      name = $sformatf("%s/app_r%02d.hex", case_folder, number);
      have_snapshot[number] = file_exists(name);
      if (!have_snapshot[number]) $fatal(1, "%s is missing", name);
      $readmemh(name, snapshot[number]);
    end
    if ($isunknown(llr_memory[(codewords - 1) * CODEWORD_WORDS]) || $isunknown(hd_expected[(codewords - 1) * HD_WORDS]))
      $fatal(1, "%s holds fewer than %0d codewords", case_folder, codewords);
    build_items();
    $display("testbench: case %s, %0d codewords, ready gap %0d, BCH busy %0d cycles",
             case_folder, codewords, ready_gap, busy_cycles);

    reset = 1'b1;
    repeat (5) @(posedge clk);
    reset <= 1'b0;

    // Run until every codeword is out
    while (done_count < codewords && cycle < timeout_cycles) begin
      @(posedge clk);
      if (cycle % 2000 == 0) $display("[%0d] %0d codewords done, %0d APP reads and %0d writes checked",
                                      cycle, done_count, read_checks, write_checks);
    end
    repeat (20) @(posedge clk);

    // Report
    if (done_count < codewords) begin
      $error("timeout: %0d of %0d codewords done after %0d cycles", done_count, codewords, cycle);
      errors++;
    end
    if (conflict_cycles) begin
      $error("%0d bank-conflict cycles", conflict_cycles);
      errors++;
    end
    if (read_checks == 0 || write_checks == 0) begin
      $error("no APP read or write was compared with the model");
      errors++;
    end
    for (int index = 1; index < done_count; index++) begin
      $display("FIGURE codeword_interval %0d", done_cycle[index] - done_cycle[index-1]);
    end
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE longest_stall %0d", longest_stall);
    $display("FIGURE bank_conflicts %0d", conflict_cycles);
    $display("FIGURE app_checks reads %0d writes %0d", read_checks, write_checks);
    if (errors) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "testbench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
