// LDPC decoder core

module ds_fec_ldpc_core
  import ds_fec_pkg::*;
  import ds_fec_schedule_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        cb_cw_ready,
  input  logic [13:0]                 cb_cw_info_bits,
  output logic                        load_start,
  output logic                        load_read,
  output logic [5:0]                  load_block,
  output logic [WORD_BITS-1:0]        load_word,
  input  logic [LANES*LLR_BITS-1:0]   load_data,
  output logic                        hd_write,
  output logic [7:0]                  hd_address,
  output logic [127:0]                hd_data,
  output logic                        hd_done,
  output logic                        hd_half,
  output logic [13:0]                 hd_info_bits,
  input  logic [1:0]                  hd_busy,
  output logic                        stat_stall,
  output logic                        stat_conflict
);

  localparam int GROUP_LANES     = 4;
  localparam int GROUPS          = LANES / GROUP_LANES;
  localparam int APP_WIDTH       = LANES * APP_BITS;
  localparam int BANK_WIDTH      = 256;
  localparam int LAST_STAGE      = READ_TO_WRITE - 2;
  localparam int ROW_GROUPS      = LAYERS * WORDS;
  localparam int MAGNITUDE_LANES = 128 / RESULT_BITS;
  localparam int MAGNITUDE_WORDS = (LANES + MAGNITUDE_LANES - 1) / MAGNITUDE_LANES;
  localparam int SIGN_WIDTH      = SIGN_GROUPS * LANES;
  localparam int START_WAIT      = 3;
  localparam int PARITY_BLOCKS   = COLUMNS - INFO_COLUMNS;
  localparam int PARITY_WORDS    = PARITY_BLOCKS * WORDS;

  // APP code of an absent bit, outside the saturated range
  localparam logic [APP_BITS-1:0] ABSENT_APP = {1'b1, {(APP_BITS-1){1'b0}}};

  // Stop on a schedule written for another lane count, and on words that overflow the memories
  if (SCHEDULE_LANES != LANES) begin : g_schedule_check
    $fatal(1, "ds_fec_ldpc_core: the schedule package was written for another lane count");
  end
  if (LANES % GROUP_LANES != 0 || APP_WIDTH > BANK_WIDTH || SIGN_GROUPS * LANES > 256 || SIGN_WORDS > 256
      || ROW_GROUPS * MAGNITUDE_WORDS > 256) begin : g_width_check
    $fatal(1, "ds_fec_ldpc_core: LANES does not fit the lane groups or the memory words");
  end

  typedef struct packed {
    logic                 slot;
    logic                 edge_read;
    logic                 write;
    logic                 pair_first;
    logic                 pair_second;
    logic [PAIR_BITS-1:0] pair;
    logic                 mask;
    logic                 output_read;
    logic                 bank;
    logic [7:0]           address;
    logic [5:0]           rotation;
    logic [POSITION_BITS-1:0] position;
    logic                 first;
    logic                 last;
    logic                 first_iteration;
    logic [5:0]           row_group;
    logic [WORD_BITS-1:0] word;
  } command_t;

  typedef struct packed {
    logic       slot;
    logic       write;
    logic       pair_first;
    logic       pair_second;
    logic [PAIR_BITS-1:0] pair;
    logic       mask;
    logic       bank;
    logic [7:0] address;
    logic [POSITION_BITS-1:0] position;
  } tail_t;

  typedef enum logic [1:0] {
    TRANSFER,
    START,
    DECODE,
    DRAIN
  } state_t;

  state_t state;

  // Freeze control and its replicas
  logic [1:0]          freeze_count;
  logic [1:0]          freeze_count_next;
  logic                hazard;
  logic                stall_start;
  command_t            command_candidate;
  logic [3:0]          tail_match;
  logic                advanced;
  logic                tail_frozen;
  logic                write_back_match;
  logic                next_freeze;
  logic                freeze_second;
  logic                advance;
  (* keep *) logic [GROUPS-1:0] freeze_lane;
  (* keep *) logic              freeze_read;
  (* keep *) logic              freeze_control;

  // Pipeline control
  command_t            command;
  command_t            decode_command;
  command_t            output_command;
  command_t [4:0]      stage;
  tail_t [LAST_STAGE:5] tail;
  tail_t               write_stage;
  logic                tail_busy;

  // Lane-group copies of the broadcast controls
  (* keep *) logic [GROUPS-1:0]      read_edge;
  (* keep *) logic [GROUPS-1:0]      read_first_iteration;
  (* keep *) logic [GROUPS-1:0][POSITION_BITS-1:0] read_position;
  (* keep *) logic [GROUPS-1:0]      read_swap;
  (* keep *) logic [GROUPS*3-1:0]    rotation_low;
  (* keep *) logic [GROUPS*3-1:0]    rotation_high;
  (* keep *) logic [GROUPS-1:0]      update_edge;
  (* keep *) logic [GROUPS-1:0]      update_first;
  (* keep *) logic [GROUPS-1:0]      update_last;
  (* keep *) logic [GROUPS-1:0][POSITION_BITS-1:0] update_position;
  (* keep *) logic [GROUPS-1:0][POSITION_BITS-1:0] write_position;
  (* keep *) logic [GROUPS-1:0]      update_pair_first;
  (* keep *) logic [GROUPS-1:0]      write_pair_second;
  (* keep *) logic [GROUPS-1:0][MAX_PAIRS-1:0] pair_capture;
  (* keep *) logic                   read_mask;
  (* keep *) logic                   write_mask;
  (* keep *) logic [GROUPS-1:0][SIGN_GROUPS-1:0] sign_select;
  (* keep *) logic                                reset_sign;

  // Status flags, kept apart from the freeze replicas
  (* keep *) logic     stall_flag;
  (* keep *) logic     conflict_flag;

  // Decode sequencer
  logic                decode_running;
  logic [2:0]          iteration;
  logic [2:0]          layer;
  logic [WORD_BITS-1:0] row_group;
  logic [POSITION_BITS-1:0] position;
  logic [3:0]          gap_left;
  logic                entry_slot;
  logic                entry_idle;
  logic                entry_first_iteration;
  logic [2:0]          entry_layer;
  logic [WORD_BITS-1:0] entry_row_group;
  logic [POSITION_BITS-1:0] entry_position;
  layer_entry_t        entry;
  logic [1:0]          start_count;

  // Transfer sequencer
  logic                output_pending;
  logic                output_started;
  logic                output_done;
  logic [5:0]          output_block;
  logic [WORD_BITS-1:0] output_word;
  logic                output_go;
  logic                output_bank;
  logic                output_start;
  logic                output_ready;
  logic                load_active;
  logic                load_done;
  logic [4:0]          queue_place [2];
  logic [WORD_BITS-1:0] queue_word [2];
  logic [5:0]          queue_block [2];
  logic [1:0]          queue_ready;
  logic                load_pick;
  logic                load_bank;
  logic [13:0]         load_info;
  logic [13:0]         decode_info;
  logic                info_done;
  logic                parity_pick;
  logic [2:0]          parity_chunk;
  logic [WORD_BITS-1:0] parity_word;
  logic                parity_issued;
  logic [5:0]          parity_writes;

  // Output read pipeline
  logic [3:0]          output_valid;
  logic [5:0]          output_stage_block [1:2];
  logic [WORD_BITS-1:0] output_stage_word [1:3];
  column_entry_t       output_entry;
  logic                output_second;
  logic [5:0]          output_lane_shift;
  logic                output_carry;
  logic [5:0]          output_rotation;
  command_t            output_stage3;
  command_t            output_stage4;

  // Load write pipeline
  logic [4:1]          load_valid;
  column_entry_t       output_column;
  column_entry_t       load_column;
  logic [5:0]          load_stage_block;
  logic [WORD_BITS-1:0] load_stage_word;
  logic [5:2]          load_stage_bank;
  logic [5:2]          load_stage_parity;
  logic [7:0]          load_stage_address [2:5];
  logic [LANES*LLR_BITS-1:0] load_capture;
  logic [LANES*LLR_BITS-1:0] load_llr;
  logic [APP_WIDTH-1:0] load_app;
  logic                load_write_bank;
  logic [7:0]          load_write_address;
  logic                parity_read;
  logic                parity_write_valid;
  logic [5:0]          parity_write_block;
  logic [WORD_BITS-1:0] parity_write_word;
  logic [LANES*LLR_BITS-1:0] parity_write_data;
  column_entry_t       parity_column;

  // APP banks
  logic [1:0]          bank_enable;
  logic [1:0]          bank_write;
  logic [7:0]          bank_address [2];
  logic [BANK_WIDTH-1:0] bank_write_data;
  logic [BANK_WIDTH-1:0] bank_read_data [2];
  logic                read_now;
  logic                decode_write;
  logic                load_write;
  logic [1:0]          write_here;
  logic [1:0]          read_here;
  logic [APP_WIDTH-1:0] bank_word;
  logic [APP_WIDTH-1:0] read_data;
  logic [APP_WIDTH-1:0] hold_data;
  (* keep *) logic [GROUPS-1:0] hold_full;
  logic [APP_WIDTH-1:0] rotated;

  // Lanes
  logic [LANES-1:0][APP_BITS-1:0] lane_app;
  logic [LANES-1:0]    lane_sign;
  logic [LANES-1:0][RESULT_BITS-1:0] lane_result;
  logic [LANES-1:0]    lane_sign_old;
  logic [LANES-1:0]    lane_staging_load;
  logic [LANES-1:0][DELTA_BITS-1:0] pair_delta;
  logic [LANES-1:0][DELTA_BITS-1:0] lane_delta;

  // Sign memory streams
  logic [SIGN_WIDTH-1:0] sign_current;
  logic [SIGN_WIDTH-1:0] sign_next;
  logic                sign_next_full;
  logic [2:0]          sign_group;
  logic [7:0]          sign_read_word;
  logic [1:0]          sign_read_stage;
  logic                sign_request;
  logic [255:0]        sign_write_data;
  logic [2:0]          sign_write_group;
  logic [7:0]          sign_write_word;
  logic                sign_enable;
  logic                sign_write;
  logic [7:0]          sign_address;
  logic [255:0]        sign_read_data;
  logic                sign_word_done;

  // Magnitude memory streams
  logic [2:0]          magnitude_write_left;
  logic [2:0]          magnitude_write_index;
  logic [5:0]          magnitude_write_row_group;
  logic [2:0]          magnitude_read_left;
  logic [2:0]          magnitude_read_index;
  logic [5:0]          magnitude_read_row_group;
  logic [5:0]          fetch_row_group;
  logic                fetch_late;
  logic                magnitude_enable;
  logic                magnitude_write;
  logic [7:0]          magnitude_address;
  logic [127:0]        magnitude_write_data;
  logic [127:0]        magnitude_read_data;
  logic [1:0]          magnitude_read_stage;
  logic [2:0]          magnitude_return_index [1:2];
  logic                pipeline_busy;

  // Stall decision

  function automatic logic same_word(input command_t read, input tail_t write);
    return write.write && {write.bank, write.address} == {read.bank, read.address};
  endfunction

  // Compare both possible next reads with both possible last tail stages a cycle early
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_match  <= '0;
      advanced    <= 1'b0;
      tail_frozen <= 1'b0;
    end else begin
      tail_match  <= {same_word(command_candidate, tail[LAST_STAGE]),
                      same_word(command_candidate, tail[LAST_STAGE-1]),
                      same_word(command, tail[LAST_STAGE]),
                      same_word(command, tail[LAST_STAGE-1])};
      advanced    <= advance;
      tail_frozen <= freeze_control;
    end
  end

  assign write_back_match = tail_match[{advanced, tail_frozen}];

  // Compare the next read with the write-backs that miss the read cycle
  always_comb begin
    hazard = 1'b0;
    if (command.edge_read) begin
      if (write_stage.write && write_stage.bank == command.bank) begin
        hazard = 1'b1;
      end
      if (write_back_match) begin
        hazard = 1'b1;
      end
    end
  end

  assign stall_start = hazard && freeze_count <= 2'd1;

  always_comb begin
    if (stall_start) begin
      freeze_count_next = 2'(STALL_CYCLES);
    end else if (freeze_count != 0) begin
      freeze_count_next = freeze_count - 1'b1;
    end else begin
      freeze_count_next = '0;
    end
  end

  assign next_freeze = freeze_count_next != 0;
  assign advance     = !next_freeze;

  assign freeze_second = freeze_count == 2'd1;

  // Feed each replica back on itself so that synthesis cannot merge them. The
  // term equals next_freeze, since a replica is set exactly while freeze_count is not 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      freeze_count   <= '0;
      freeze_lane    <= '0;
      freeze_read    <= 1'b0;
      freeze_control <= 1'b0;
      stall_flag     <= 1'b0;
    end else begin
      freeze_count <= freeze_count_next;
      for (int group = 0; group < GROUPS; group++) begin
        freeze_lane[group] <= stall_start || (freeze_lane[group] && !freeze_second);
      end
      freeze_read    <= stall_start || (freeze_read && !freeze_second);
      freeze_control <= stall_start || (freeze_control && !freeze_second);
      stall_flag     <= next_freeze;
    end
  end

  assign stat_stall    = stall_flag;
  assign stat_conflict = conflict_flag;

  // Controller

  assign pipeline_busy = stage[0].slot || stage[1].slot || stage[2].slot || stage[3].slot || stage[4].slot
                         || tail_busy || write_stage.slot || entry_slot || command.slot;

  assign output_go    = output_started && !output_done;
  assign output_start = state == TRANSFER && output_pending && !output_started && output_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= TRANSFER;
      output_pending <= 1'b0;
      output_started <= 1'b0;
      output_done    <= 1'b0;
      output_block   <= '0;
      output_word    <= '0;
      load_start     <= 1'b0;
      load_active    <= 1'b0;
      load_done      <= 1'b0;
      start_count    <= '0;
      load_info      <= '0;
      decode_info    <= '0;
    end else begin
      load_start <= 1'b0;
      case (state)
        TRANSFER: begin
          // Take the next codeword
          if (!load_active && cb_cw_ready) begin
            load_start  <= 1'b1;
            load_active <= 1'b1;
            load_done   <= 1'b0;
            load_info   <= cb_cw_info_bits;
          end

          // Step the output pass
          if (output_start) begin
            output_started <= 1'b1;
          end
          if (output_go) begin
            if (output_word == WORD_BITS'(WORDS - 1)) begin
              output_word  <= '0;
              output_block <= output_block + 1'b1;
              if (output_block == 6'(INFO_COLUMNS - 1)) begin
                output_done <= 1'b1;
              end
            end else begin
              output_word <= output_word + 1'b1;
            end
          end

          if (load_active && !load_start && parity_writes == 6'(PARITY_WORDS)) begin
            load_done <= 1'b1;
          end

          // Leave once both streams are issued
          if (load_done && (!output_pending || output_done)) begin
            state          <= START;
            start_count    <= 2'(START_WAIT - 1);
            output_pending <= 1'b0;
            load_active    <= 1'b0;
            load_done      <= 1'b0;
            decode_info    <= load_info;
          end
        end

        START: begin
          start_count <= start_count - 1'b1;
          if (start_count == 0) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!decode_running && entry_slot == 1'b0 && advance) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!pipeline_busy) begin
            state          <= TRANSFER;
            output_pending <= 1'b1;
            output_started <= 1'b0;
            output_done    <= 1'b0;
            output_block   <= '0;
            output_word    <= '0;
          end
        end

        default: state <= TRANSFER;
      endcase
    end
  end

  // Decode sequencer

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_running <= 1'b0;
      entry_slot     <= 1'b0;
    end else if (state == START && start_count == 0) begin
      decode_running <= 1'b1;
      iteration      <= '0;
      layer          <= '0;
      row_group      <= '0;
      position       <= '0;
      gap_left       <= layer_gap(3'd0);
    end else if (advance) begin
      entry_slot <= decode_running;
      if (decode_running) begin
        entry_idle            <= gap_left != 0;
        entry_first_iteration <= iteration == 0;
        entry_layer           <= layer;
        entry_row_group       <= row_group;
        entry_position        <= position;
        entry                 <= layer_entry({layer, position});
        if (gap_left != 0) begin
          gap_left <= gap_left - 1'b1;
        end else if (position != POSITION_BITS'(ROW_GROUP_SLOTS - 1)) begin
          position <= position + 1'b1;
        end else begin
          position <= '0;
          if (row_group != WORD_BITS'(WORDS - 1)) begin
            row_group <= row_group + 1'b1;
          end else begin
            row_group <= '0;
            if (layer != 3'(LAYERS - 1)) begin
              layer    <= layer + 1'b1;
              gap_left <= layer_gap(layer + 1'b1);
            end else begin
              layer    <= '0;
              gap_left <= layer_gap(3'd0);
              if (iteration != 3'(ITERATIONS - 1)) begin
                iteration <= iteration + 1'b1;
              end else begin
                decode_running <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // Word, rotation and address of the read. The stored rotation is that of the word's last
  // write-back, whose circulant can change with the row group.
  always_comb begin
    logic [4:0]           word_sum;
    logic                 carry;
    logic                 use_load;
    logic                 second;
    logic                 previous_carry;
    logic [5:0]           base;
    logic [WORD_BITS-1:0] word;

    word_sum       = 5'(entry_row_group) + 5'(entry.word_shift);
    carry          = word_sum >= 5'(WORDS);
    word           = WORD_BITS'(carry ? word_sum - 5'(WORDS) : word_sum);
    use_load       = entry_first_iteration && entry.load_rows[entry_row_group];
    second         = entry.second_rows[entry_row_group];
    previous_carry = !use_load && (word < (second ? entry.previous_word_b : entry.previous_word_a));
    base           = use_load ? entry.lane_shift : second ? entry.rotation_b : entry.rotation_a;

    decode_command                 = '0;
    decode_command.slot            = entry_slot;
    decode_command.edge_read       = entry_slot && !entry_idle && entry.valid;
    decode_command.write           = decode_command.edge_read && !entry.pair_first;
    decode_command.pair_first      = decode_command.edge_read && entry.pair_first;
    decode_command.pair_second     = decode_command.edge_read && entry.pair_second;
    decode_command.pair            = entry.pair;
    decode_command.mask            = decode_command.edge_read && entry.mask
                                     && entry_row_group == WORD_BITS'(MASK_ROW_GROUP);
    decode_command.bank            = entry.bank;
    decode_command.address         = 8'(entry.bank_index * WORDS) + 8'(word);
    decode_command.position        = entry_position;
    decode_command.first           = entry_position == 0;
    decode_command.last            = entry.last;
    decode_command.first_iteration = entry_first_iteration;
    decode_command.row_group       = 6'(entry_layer * WORDS) + 6'(entry_row_group);
    decode_command.word            = word;
    if (carry && !previous_carry) begin
      decode_command.rotation = (base == 6'(LANES - 1)) ? 6'd0 : base + 1'b1;
    end else if (!carry && previous_carry) begin
      decode_command.rotation = (base == 0) ? 6'(LANES - 1) : base - 1'b1;
    end else begin
      decode_command.rotation = base;
    end
  end

  assign command_candidate = output_command.output_read ? output_command : decode_command;

  always_ff @(posedge clk) begin
    if (reset) begin
      command <= '0;
    end else if (advance) begin
      command <= command_candidate;
    end
  end

  // Transfer sequencer: output pass reads and load writes share the banks

  assign output_column = column_entry(output_block);
  assign output_bank   = output_column.bank;
  assign load_column   = column_entry(load_block);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic unread;
      queue_block[bank] = load_queue({bank[0], queue_place[bank]});
      unread = output_pending && !output_done
               && queue_block[bank] < 6'(INFO_COLUMNS)
               && (queue_block[bank] > output_block
                   || (queue_block[bank] == output_block && queue_word[bank] >= output_word));
      queue_ready[bank] = state == TRANSFER && load_active && !load_start && !load_done && !unread
                          && queue_place[bank] != 5'(bank == 0 ? BANK0_QUEUE : BANK1_QUEUE);
    end
    load_pick = 1'b0;
    load_bank = 1'b0;
    if (output_go) begin
      load_pick = queue_ready[!output_bank];
      load_bank = !output_bank;
    end else if (queue_ready[0]) begin
      load_pick = 1'b1;
      load_bank = 1'b0;
    end else if (queue_ready[1]) begin
      load_pick = 1'b1;
      load_bank = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || load_start) begin
      queue_place[0] <= '0;
      queue_place[1] <= '0;
      queue_word[0]  <= '0;
      queue_word[1]  <= '0;
    end else if (load_pick) begin
      if (queue_word[load_bank] == WORD_BITS'(WORDS - 1)) begin
        queue_word[load_bank]  <= '0;
        queue_place[load_bank] <= queue_place[load_bank] + 1'b1;
      end else begin
        queue_word[load_bank] <= queue_word[load_bank] + 1'b1;
      end
    end
  end

  // Read the parity blocks last, five chunks of one channel-buffer word at a time, once the
  // output pass no longer reads the banks
  assign info_done   = queue_place[0] == 5'(BANK0_QUEUE) && queue_place[1] == 5'(BANK1_QUEUE);
  assign parity_pick = state == TRANSFER && load_active && !load_start && info_done && !parity_issued
                       && (!output_pending || output_done);

  always_ff @(posedge clk) begin
    if (reset || load_start) begin
      parity_chunk  <= '0;
      parity_word   <= '0;
      parity_issued <= 1'b0;
      parity_writes <= '0;
    end else begin
      if (parity_pick) begin
        if (parity_chunk == 3'(PARITY_BLOCKS - 1)) begin
          parity_chunk <= '0;
          parity_word  <= parity_word + 1'b1;
          if (parity_word == WORD_BITS'(WORDS - 1)) begin
            parity_issued <= 1'b1;
          end
        end else begin
          parity_chunk <= parity_chunk + 1'b1;
        end
      end
      if (parity_write_valid) begin
        parity_writes <= parity_writes + 1'b1;
      end
    end
  end

  // Issue channel-buffer reads
  always_ff @(posedge clk) begin
    if (reset) begin
      load_read <= 1'b0;
    end else begin
      load_read <= load_pick || parity_pick;
    end
    if (parity_pick) begin
      load_block <= 6'(INFO_COLUMNS) + 6'(parity_chunk);
      load_word  <= parity_word;
    end else if (load_pick) begin
      load_block <= queue_block[load_bank];
      load_word  <= queue_word[load_bank];
    end
  end

  // Carry the load writes to the bank inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[3:1], load_read};
    end
    load_stage_bank[2]    <= load_column.bank;
    load_stage_parity[2]  <= load_block >= 6'(INFO_COLUMNS);
    load_stage_address[2] <= 8'(load_column.bank_index * WORDS) + 8'(load_word);
    for (int index = 3; index <= 5; index++) begin
      load_stage_bank[index]    <= load_stage_bank[index-1];
      load_stage_parity[index]  <= load_stage_parity[index-1];
      load_stage_address[index] <= load_stage_address[index-1];
    end
    load_capture <= load_data;
  end

  // Rearrange the parity chunks into APP words
  assign parity_read = load_valid[4] && load_stage_parity[5];

  ds_fec_ldpc_parity_load u_parity (
    .clk         (clk),
    .reset       (reset),
    .start       (load_start),
    .read_valid  (parity_read),
    .read_data   (load_capture),
    .write_valid (parity_write_valid),
    .write_block (parity_write_block),
    .write_word  (parity_write_word),
    .write_data  (parity_write_data)
  );

  assign parity_column      = column_entry(parity_write_block);
  assign load_write_bank    = parity_write_valid ? parity_column.bank : load_stage_bank[5];
  assign load_write_address = parity_write_valid ? 8'(parity_column.bank_index * WORDS) + 8'(parity_write_word)
                                                 : load_stage_address[5];
  assign load_llr           = parity_write_valid ? parity_write_data : load_capture;

  // Convert channel LLRs to APP values
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LLR_BITS-1:0] llr;
      llr = load_llr[lane*LLR_BITS +: LLR_BITS];
      load_app[lane*APP_BITS +: APP_BITS] = (llr == LLR_ABSENT) ? ABSENT_APP : APP_BITS'($signed(llr));
    end
  end

  // Build the output read commands
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= '0;
    end else begin
      output_valid <= {output_valid[2:0], output_go};
    end
    output_stage_block[1] <= output_block;
    output_stage_word[1]  <= output_word;
    output_stage_block[2] <= output_stage_block[1];
    output_stage_word[2]  <= output_stage_word[1];
    output_entry          <= column_entry(output_stage_block[1]);
    output_stage_word[3]  <= output_stage_word[2];
    output_stage3         <= '0;
    output_stage3.output_read <= output_valid[1];
    output_stage3.bank    <= output_entry.bank;
    output_stage3.address <= 8'(output_entry.bank_index * WORDS) + 8'(output_stage_word[2]);
    output_stage3.rotation <= (output_rotation == 0) ? 6'd0 : 6'(LANES) - output_rotation;
    output_stage3.word    <= output_stage_word[2];
    output_stage4         <= output_stage3;
    output_stage4.output_read <= output_stage3.output_read && output_valid[2];
  end

  // Undo the rotation of the word's last write-back
  assign output_second     = output_entry.second_words[output_stage_word[2]];
  assign output_lane_shift = output_second ? output_entry.lane_shift_b : output_entry.lane_shift_a;
  assign output_carry      = output_stage_word[2] < (output_second ? output_entry.word_shift_b
                                                                       : output_entry.word_shift_a);
  assign output_rotation   = (output_carry && output_lane_shift == 6'(LANES - 1)) ? 6'd0
                             : output_lane_shift + 6'(output_carry);

  always_comb begin
    output_command = output_stage4;
    output_command.output_read = output_stage4.output_read && output_valid[3];
  end

  // APP bank inputs

  assign read_now     = advance && (command.edge_read || command.output_read);
  assign decode_write = write_stage.write;
  assign load_write   = (load_valid[4] && !load_stage_parity[5]) || parity_write_valid;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_here[bank] = (decode_write && write_stage.bank == bank[0])
                         || (load_write && load_write_bank == bank[0]);
      read_here[bank]  = read_now && command.bank == bank[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable   <= '0;
      bank_write    <= '0;
      conflict_flag <= 1'b0;
    end else begin
      bank_enable   <= write_here | read_here;
      bank_write    <= write_here;
      conflict_flag <= |(write_here & read_here);
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (write_here[bank]) begin
        bank_address[bank] <= load_write ? load_write_address : write_stage.address;
      end else if (read_here[bank]) begin
        bank_address[bank] <= command.address;
      end
    end
    if (load_write) begin
      bank_write_data <= BANK_WIDTH'(load_app);
    end else if (decode_write) begin
      bank_write_data <= BANK_WIDTH'(lane_app);
    end
  end

  ds_fec_ldpc_app_bank u_app0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  ds_fec_ldpc_app_bank u_app1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  // Control pipeline

  always_ff @(posedge clk) begin
    if (reset) begin
      stage[0] <= '0;
    end else begin
      stage[0] <= '0;
      if (advance) begin
        stage[0] <= command;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 1; index <= 4; index++) begin
        stage[index] <= '0;
      end
      for (int index = 5; index <= LAST_STAGE; index++) begin
        tail[index] <= '0;
      end
      write_stage <= '0;
    end else begin
      if (!freeze_control) begin
        for (int index = 1; index <= 4; index++) begin
          stage[index] <= stage[index-1];
        end
        tail[5].slot        <= stage[4].slot;
        tail[5].write       <= stage[4].write;
        tail[5].pair_first  <= stage[4].pair_first;
        tail[5].pair_second <= stage[4].pair_second;
        tail[5].pair        <= stage[4].pair;
        tail[5].mask        <= stage[4].mask;
        tail[5].bank        <= stage[4].bank;
        tail[5].address     <= stage[4].address;
        tail[5].position    <= stage[4].position;
        for (int index = 6; index <= LAST_STAGE; index++) begin
          tail[index] <= tail[index-1];
        end
      end
      write_stage <= freeze_control ? '0 : tail[LAST_STAGE];
    end
  end

  // Track the tail's slots a cycle ahead, to keep a wide OR out of the drain decision
  always_ff @(posedge clk) begin
    logic moving;
    logic frozen;
    moving = stage[4].slot;
    frozen = 1'b0;
    for (int index = 5; index < LAST_STAGE; index++) begin
      moving |= tail[index].slot;
      frozen |= tail[index].slot;
    end
    frozen |= tail[LAST_STAGE].slot;
    if (reset) begin
      tail_busy <= 1'b0;
    end else begin
      tail_busy <= freeze_control ? frozen : moving;
    end
  end

  // Copy the controls for each lane group
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (!freeze_lane[group]) begin
        read_edge[group]             <= stage[1].edge_read;
        read_first_iteration[group]  <= stage[1].first_iteration;
        read_position[group]         <= stage[1].position;
        read_swap[group]             <= stage[1].edge_read && stage[1].last;
        rotation_low[group*3 +: 3]   <= stage[1].rotation[2:0];
        rotation_high[group*3 +: 3]  <= stage[2].rotation[5:3];
        update_edge[group]           <= stage[3].edge_read;
        update_first[group]          <= stage[3].first;
        update_last[group]           <= stage[3].last;
        update_position[group]       <= stage[3].position;
        update_pair_first[group]     <= stage[3].pair_first;
        write_position[group]        <= tail[LAST_STAGE-2].position;
        write_pair_second[group]     <= tail[LAST_STAGE-2].pair_second;
        for (int pair = 0; pair < MAX_PAIRS; pair++) begin
          pair_capture[group][pair]  <= tail[LAST_STAGE-1].pair_first && tail[LAST_STAGE-1].pair == PAIR_BITS'(pair);
        end
      end
    end
    if (!freeze_lane[MASK_LANE / GROUP_LANES]) begin
      read_mask  <= stage[1].mask;
      write_mask <= tail[LAST_STAGE-2].mask;
    end
  end

  // Same-word pairs: the lane of a bit in the later read takes the change that the earlier read
  // forms in the lane pair_offset further on, at that read's last adder. A frozen cycle loads the
  // same change again.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pair
    localparam int GROUP = lane / GROUP_LANES;
    logic [MAX_PAIRS-1:0][DELTA_BITS-1:0] offered;
    logic [DELTA_BITS-1:0]                offered_any;

    for (genvar pair = 0; pair < MAX_PAIRS; pair++) begin : g_offset
      localparam int SOURCE = (lane + int'(pair_offset(PAIR_BITS'(pair)))) % LANES;
      if (pair < PAIRS) begin : g_used
        assign offered[pair] = {DELTA_BITS{pair_capture[GROUP][pair]}} & lane_delta[SOURCE];
      end else begin : g_unused
        assign offered[pair] = '0;
      end
    end

    always_comb begin
      offered_any = '0;
      for (int pair = 0; pair < MAX_PAIRS; pair++) begin
        offered_any |= offered[pair];
      end
    end

    always_ff @(posedge clk) begin
      if (pair_capture[GROUP] != 0) begin
        pair_delta[lane] <= offered_any;
      end
    end
  end

  // Read stage and rotator

  assign bank_word = stage[1].bank ? bank_read_data[1][APP_WIDTH-1:0] : bank_read_data[0][APP_WIDTH-1:0];

  // Keep the word that leaves the SRAM in the first frozen cycle
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = group * GROUP_LANES; lane < (group + 1) * GROUP_LANES; lane++) begin
        if (!freeze_read) begin
          read_data[lane*APP_BITS +: APP_BITS] <= hold_full[group] ? hold_data[lane*APP_BITS +: APP_BITS]
                                                  : bank_word[lane*APP_BITS +: APP_BITS];
        end else if (!hold_full[group]) begin
          hold_data[lane*APP_BITS +: APP_BITS] <= bank_word[lane*APP_BITS +: APP_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_full <= '0;
    end else begin
      hold_full <= freeze_lane;
    end
  end

  ds_fec_rotator #(
    .LANES  (LANES),
    .BITS   (APP_BITS),
    .GROUPS (GROUPS)
  ) u_rotator (
    .clk           (clk),
    .enable        (~freeze_lane),
    .data_in       (read_data),
    .rotation_low  (rotation_low),
    .rotation_high (rotation_high),
    .data_out      (rotated)
  );

  // Lanes

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;

    always_comb begin
      lane_sign_old[lane] = 1'b0;
      for (int group = 0; group < SIGN_GROUPS; group++) begin
        lane_sign_old[lane] |= sign_select[GROUP][group] && sign_current[group*LANES + lane];
      end
    end
    assign lane_staging_load[lane] = magnitude_read_stage[1] && magnitude_return_index[2] == 3'(lane / MAGNITUDE_LANES);

    ds_fec_lane u_lane (
      .clk             (clk),
      .enable          (!freeze_lane[GROUP]),
      .sign_old        (lane_sign_old[lane]),
      .edge_read       (read_edge[GROUP]),
      .first_iteration (read_first_iteration[GROUP]),
      .position_read   (read_position[GROUP]),
      .swap_old        (read_swap[GROUP]),
      .mask_read       (lane == MASK_LANE && read_mask),
      .staging_load    (lane_staging_load[lane]),
      .staging_data    (magnitude_read_data[(lane % MAGNITUDE_LANES)*RESULT_BITS +: RESULT_BITS]),
      .app_in          (rotated[lane*APP_BITS +: APP_BITS]),
      .edge_update     (update_edge[GROUP]),
      .first_update    (update_first[GROUP]),
      .last_update     (update_last[GROUP]),
      .pair_first_update (update_pair_first[GROUP]),
      .position_update (update_position[GROUP]),
      .position_write  (write_position[GROUP]),
      .mask_write      (lane == MASK_LANE && write_mask),
      .pair_second_write (write_pair_second[GROUP]),
      .delta_in        (pair_delta[lane]),
      .delta_out       (lane_delta[lane]),
      .app_out         (lane_app[lane]),
      .sign_out        (lane_sign[lane]),
      .result          (lane_result[lane])
    );
  end

  // Sign memory: read ahead of the lanes and written behind them

  // Copy the reset beside the sign memory's control, which sits at the far
  // edge of the decoder. It enters and leaves reset a cycle late, which is
  // harmless because the decoder cannot reach its sign stream that soon.
  always_ff @(posedge clk) begin
    reset_sign <= reset;
  end

  assign sign_word_done = !freeze_control && stage[2].slot && sign_group == 3'(SIGN_GROUPS - 1);

  // Decode the sign group once for each lane group
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (reset_sign || state == START) begin
        sign_select[group] <= SIGN_GROUPS'(1);
      end else if (!freeze_lane[group] && stage[2].slot) begin
        sign_select[group] <= sign_select[group][SIGN_GROUPS-1] ? SIGN_GROUPS'(1)
                              : {sign_select[group][SIGN_GROUPS-2:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_sign || state == START) begin
      sign_group      <= '0;
      sign_next_full  <= 1'b0;
      sign_read_word  <= 8'd1;
      sign_read_stage <= '0;
    end else begin
      if (!freeze_control && stage[2].slot) begin
        sign_group <= sign_word_done ? 3'd0 : sign_group + 1'b1;
      end
      sign_read_stage <= {sign_read_stage[0], sign_request};
      if (sign_request) begin
        sign_read_word <= (sign_read_word == 8'(SIGN_WORDS - 1)) ? 8'd0 : sign_read_word + 1'b1;
      end
      if (sign_word_done) begin
        sign_next_full <= 1'b0;
      end else if (sign_read_stage[1]) begin
        sign_next_full <= 1'b1;
      end
    end
    if (sign_word_done) begin
      sign_current <= sign_next;
    end
    if (sign_read_stage[1]) begin
      sign_next <= sign_read_data[SIGN_WIDTH-1:0];
    end
  end

  assign sign_request = (state == DECODE || state == DRAIN) && !sign_next_full && sign_read_stage == 0
                        && !(write_stage.slot && sign_write_group == 3'(SIGN_GROUPS - 1));

  always_ff @(posedge clk) begin
    if (reset_sign || state == START) begin
      sign_write_group <= '0;
      sign_write_word  <= '0;
      sign_enable      <= 1'b0;
      sign_write       <= 1'b0;
    end else begin
      sign_enable <= 1'b0;
      sign_write  <= 1'b0;
      if (write_stage.slot) begin
        if (sign_write_group == 3'(SIGN_GROUPS - 1)) begin
          sign_write_group <= '0;
          sign_write_word  <= (sign_write_word == 8'(SIGN_WORDS - 1)) ? 8'd0 : sign_write_word + 1'b1;
          sign_enable      <= 1'b1;
          sign_write       <= 1'b1;
          sign_address     <= sign_write_word;
        end else begin
          sign_write_group <= sign_write_group + 1'b1;
        end
      end
      if (sign_request) begin
        sign_enable  <= 1'b1;
        sign_address <= sign_read_word;
      end
    end
    // Write each group through a constant part-select. Yosys writes a variable
    // one out as a select with a negative start, which Verilator simulates wrongly.
    for (int group = 0; group < SIGN_GROUPS; group++) begin
      if (write_stage.slot && sign_write_group == 3'(group)) begin
        sign_write_data[group*LANES +: LANES] <= lane_sign;
      end
    end
  end

  ds_fec_ldpc_sign_memory u_sign (
    .clk        (clk),
    .enable     (sign_enable),
    .write      (sign_write),
    .address    (sign_address),
    .write_data (sign_write_data),
    .read_data  (sign_read_data)
  );

  // Magnitude memory: one row group's minima written after it, the next but one read ahead

  always_ff @(posedge clk) begin
    if (reset || state == START) begin
      magnitude_write_left <= '0;
      magnitude_read_left  <= '0;
      magnitude_read_stage <= '0;
      fetch_row_group      <= 6'd2;
      fetch_late           <= 1'b0;
      magnitude_enable     <= 1'b0;
      magnitude_write      <= 1'b0;
    end else begin
      magnitude_enable <= 1'b0;
      magnitude_write  <= 1'b0;
      magnitude_read_stage <= {magnitude_read_stage[0], 1'b0};

      // Write the minima of a finished row group
      if (!freeze_control && stage[4].edge_read && stage[4].last) begin
        magnitude_write_left      <= 3'(MAGNITUDE_WORDS);
        magnitude_write_index     <= '0;
        magnitude_write_row_group <= stage[4].row_group;
      end else if (magnitude_write_left != 0) begin
        magnitude_write_left  <= magnitude_write_left - 1'b1;
        magnitude_write_index <= magnitude_write_index + 1'b1;
        magnitude_enable      <= 1'b1;
        magnitude_write       <= 1'b1;
        magnitude_address     <= 8'(magnitude_write_row_group * MAGNITUDE_WORDS) + 8'(magnitude_write_index);
      end

      // Fetch the row group after the next one
      if (!freeze_control && stage[2].edge_read && stage[2].last) begin
        if (fetch_late) begin
          magnitude_read_left      <= 3'(MAGNITUDE_WORDS);
          magnitude_read_index     <= '0;
          magnitude_read_row_group <= fetch_row_group;
        end
        if (fetch_row_group == 6'(ROW_GROUPS - 1)) begin
          fetch_row_group <= '0;
          fetch_late      <= 1'b1;
        end else begin
          fetch_row_group <= fetch_row_group + 1'b1;
        end
      end else if (magnitude_read_left != 0 && !(magnitude_write_left != 0)) begin
        magnitude_read_left  <= magnitude_read_left - 1'b1;
        magnitude_read_index <= magnitude_read_index + 1'b1;
        magnitude_enable     <= 1'b1;
        magnitude_address    <= 8'(magnitude_read_row_group * MAGNITUDE_WORDS) + 8'(magnitude_read_index);
        magnitude_read_stage[0] <= 1'b1;
      end
    end
    magnitude_return_index[1] <= magnitude_read_index;
    magnitude_return_index[2] <= magnitude_return_index[1];
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < MAGNITUDE_WORDS; word++) begin
      if (magnitude_write_index == 3'(word)) begin
        magnitude_write_data <= '0;
        for (int slot = 0; slot < MAGNITUDE_LANES; slot++) begin
          if (word * MAGNITUDE_LANES + slot < LANES) begin
            magnitude_write_data[slot*RESULT_BITS +: RESULT_BITS] <= lane_result[word * MAGNITUDE_LANES + slot];
          end
        end
      end
    end
  end

  ds_fec_ldpc_magnitude_memory u_magnitude (
    .clk        (clk),
    .enable     (magnitude_enable),
    .write      (magnitude_write),
    .address    (magnitude_address),
    .write_data (magnitude_write_data),
    .read_data  (magnitude_read_data)
  );

  // Output pass

  ds_fec_output_pass u_output (
    .clk          (clk),
    .reset        (reset),
    .start        (output_start),
    .info_bits    (decode_info),
    .plane_valid  (stage[3].output_read),
    .plane_word   (stage[3].word),
    .plane        (rotated),
    .hd_busy      (hd_busy),
    .ready        (output_ready),
    .hd_write     (hd_write),
    .hd_address   (hd_address),
    .hd_data      (hd_data),
    .hd_done      (hd_done),
    .hd_half      (hd_half),
    .hd_info_bits (hd_info_bits)
  );

  // Checks

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (write_back_match == same_word(command, tail[LAST_STAGE]))
        else $error("early write-back compare disagrees with the tail");
      assert (!(hazard && freeze_count == 2'd1))
        else $error("stall did not end within the write stages");
      assert (!stat_conflict)
        else $error("APP bank conflict");
      assert (!(parity_write_valid && load_valid[4] && !load_stage_parity[5]))
        else $error("parity write in the cycle of an information-block write");
      if (read_now && command.edge_read) begin
        for (int index = 0; index <= 4; index++) begin
          assert (!(stage[index].write && {stage[index].bank, stage[index].address} == {command.bank, command.address}))
            else $error("read of bank %0d word %0d inside the freeze part of its write-back", command.bank, command.address);
        end
        for (int index = 5; index < LAST_STAGE; index++) begin
          assert (!(tail[index].write && {tail[index].bank, tail[index].address} == {command.bank, command.address}))
            else $error("read of bank %0d word %0d inside the freeze part of its write-back", command.bank, command.address);
        end
      end
      if (sign_word_done && (state == DECODE || state == DRAIN)) begin
        assert (sign_next_full)
          else $error("sign word not fetched in time");
      end
    end
  end

endmodule
