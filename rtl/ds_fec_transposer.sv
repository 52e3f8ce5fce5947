// Column-block transposer

module ds_fec_transposer
  import ds_fec_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       in_valid,
  input  logic [12*LLR_BITS-1:0]     in_llr,
  input  logic [3:0]                 in_count,
  input  logic                       in_start,
  input  logic [13:0]                in_info_bits,
  output logic                       advance,
  output logic                       advance_next,
  output logic                       write_request,
  output logic [5:0]                 write_block,
  output logic [WORD_BITS-1:0]       write_word,
  output logic [LANES*LLR_BITS-1:0]  write_data,
  output logic [13:0]                write_info_bits,
  input  logic                       write_accept
);

  localparam int          ITEM_BITS   = 12 * LLR_BITS;
  localparam int          LANE_BITS   = WORDS * LLR_BITS;
  localparam int          SLOTS       = 2 * WORDS;
  localparam int          JOINED      = SLOTS + WORDS - 1;
  localparam logic [13:0] PARITY_SENT = 14'(CODE_BITS - BCH_INFO);

  typedef enum logic [1:0] {
    SEGMENT_INFO,
    SEGMENT_ABSENT,
    SEGMENT_PARITY,
    SEGMENT_IDLE
  } segment_t;

  logic                   head_valid;
  logic [ITEM_BITS-1:0]   head_llr;
  logic [3:0]             head_count;
  logic                   head_start;
  logic [13:0]            head_info_bits;
  logic                   tail_valid;
  logic [ITEM_BITS-1:0]   tail_llr;
  logic [3:0]             tail_count;
  logic                   tail_start;
  logic [13:0]            tail_info_bits;
  logic                   deliver;
  logic [1:0]             queue_count_next;
  logic [ITEM_BITS-1:0]   take_ends_llr;
  logic [ITEM_BITS-1:0]   take_limit_llr;
  logic [3:0]             take_ends_count;
  logic [3:0]             take_limit_count;

  segment_t               segment;
  logic [13:0]            remaining;
  logic                   flush;
  logic [13:0]            info_bits;
  logic [13:0]            absent_length;
  logic                   absent_none;

  logic [5:0]             lane;
  logic [5:0]             block;
  logic [5:0]             lanes_left;
  logic [WORD_BITS-1:0]   residue_count;
  logic [LLR_BITS-1:0]    residue [WORDS-1];
  logic [LANE_BITS-1:0]   store [LANES];
  logic [WORD_BITS-1:0]   word;
  logic [WORD_BITS-1:0]   data_select;

  logic                   store_open;
  logic                   last_lane;
  logic                   pad_mode;
  logic [LLR_BITS-1:0]    pad_value;
  logic [4:0]             limit;
  logic [4:0]             count_in;
  logic [4:0]             remaining_low;
  logic [8:0]             block_left;
  logic                   ends;
  logic                   whole;
  logic [13:0]            first_operand;
  logic [13:0]            remaining_minus_first;
  logic [13:0]            remaining_minus_limit;
  logic                   fill_block;
  logic                   fill_ends;

  logic                   pop;
  logic                   head_begin;
  logic                   head_take;
  logic                   flush_set;
  logic                   push;
  logic                   pad;
  logic                   mass_fill;
  logic                   segment_end;

  logic [SLOTS*LLR_BITS-1:0]  slot_bits;
  logic [JOINED*LLR_BITS-1:0] shifted;
  logic [LLR_BITS-1:0]        joined [JOINED];
  logic [1:0]                 lanes_out;
  logic [LANE_BITS-1:0]       lane_first;
  logic [LANE_BITS-1:0]       lane_second;
  logic [1:0]                 lanes_out_ends;
  logic [1:0]                 lanes_out_whole;
  logic [1:0]                 lanes_out_limit;
  logic [WORD_BITS-1:0]       residue_next;
  logic [LANE_BITS-1:0]       even_lane;
  logic [LANE_BITS-1:0]       odd_lane;
  logic [LANE_BITS-1:0]       even_stage;
  logic [LANE_BITS-1:0]       odd_stage;
  logic                       fill_stage;
  logic [LLR_BITS-1:0]        pad_stage;
  logic [LANES-1:0]           lane_write;
  logic [LANE_BITS-1:0]       even_bus;
  logic [LANE_BITS-1:0]       odd_bus;

  // Item queue
  assign deliver          = advance & in_valid;
  assign queue_count_next = 2'(head_valid) + 2'(tail_valid) + 2'(deliver);
  assign advance_next     = pop ? queue_count_next <= 2'd2 : queue_count_next <= 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance    <= 1'b1;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      advance <= advance_next;
      if (pop) begin
        head_valid <= tail_valid | deliver;
        tail_valid <= tail_valid & deliver;
      end else begin
        head_valid <= head_valid | deliver;
        tail_valid <= tail_valid | (head_valid & deliver);
      end
    end
  end

  // Refill the head or take a part of it
  // A taken part is the rest of the segment if the step ends it and the lane
  // limit otherwise. Both shifts are formed ahead of the late step decision,
  // and the refill source depends on tail_valid alone.
  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_llr       <= tail_valid ? tail_llr : in_llr;
      head_count     <= tail_valid ? tail_count : in_count;
      head_start     <= tail_valid ? tail_start : in_start;
      head_info_bits <= tail_valid ? tail_info_bits : in_info_bits;
    end else begin
      if (head_take) begin
        head_llr   <= ends ? take_ends_llr : take_limit_llr;
        head_count <= ends ? take_ends_count : take_limit_count;
      end
      if (head_begin)
        head_start <= 1'b0;
    end

    if (deliver) begin
      tail_llr       <= in_llr;
      tail_count     <= in_count;
      tail_start     <= in_start;
      tail_info_bits <= in_info_bits;
    end
  end

  // Size the next step
  // The three candidates (the rest of the item, the rest of the segment and the
  // lane limit) are compared side by side, and their sums and differences are
  // formed in parallel, to keep the step off a chain of adders.
  assign pad_mode      = flush || segment == SEGMENT_ABSENT;
  assign pad_value     = segment == SEGMENT_ABSENT ? LLR_ABSENT : '0;
  assign block_left    = 9'(lanes_left * WORDS);
  assign count_in      = 5'(head_count);
  assign remaining_low = remaining[13:5] == '0 ? remaining[4:0] : 5'd31;

  always_comb begin
    if (pad_mode)
      limit = (last_lane ? 5'(WORDS) : 5'(2 * WORDS)) - 5'(residue_count);
    else if (last_lane)
      limit = 5'(2 * WORDS - 1) - 5'(residue_count);
    else
      limit = 5'd12;
  end

  assign ends  = remaining_low <= limit && (pad_mode || remaining_low <= count_in);
  assign whole = !pad_mode && count_in <= limit && count_in <= remaining_low;

  // Count the finished lanes of each candidate
  // The store enables hang on this count, so it is taken from the three sums
  // side by side instead of from the selected total.
  function automatic logic [1:0] lanes_of(input logic [4:0] sum);
    return sum >= 5'(2 * WORDS) ? 2'd2 : (sum >= 5'(WORDS) ? 2'd1 : 2'd0);
  endfunction

  function automatic logic [WORD_BITS-1:0] residue_of(input logic [4:0] sum);
    if (sum >= 5'(2 * WORDS))
      return WORD_BITS'(sum - 5'(2 * WORDS));
    else if (sum >= 5'(WORDS))
      return WORD_BITS'(sum - 5'(WORDS));
    else
      return WORD_BITS'(sum);
  endfunction

  assign lanes_out_ends  = lanes_of(5'(residue_count) + remaining_low);
  assign lanes_out_whole = lanes_of(5'(residue_count) + count_in);
  assign lanes_out_limit = lanes_of(5'(residue_count) + limit);

  // Keep what is left beyond the finished lanes, again from the three sums side by side
  always_comb begin
    if (ends)
      residue_next = residue_of(5'(residue_count) + remaining_low);
    else if (whole)
      residue_next = residue_of(5'(residue_count) + count_in);
    else
      residue_next = residue_of(5'(residue_count) + limit);
  end

  assign first_operand         = pad_mode ? 14'(block_left) : 14'(head_count);
  assign remaining_minus_first = remaining - first_operand;
  assign remaining_minus_limit = remaining - 14'(limit);
  assign take_ends_llr         = head_llr >> (LLR_BITS * remaining_low);
  assign take_limit_llr        = head_llr >> (LLR_BITS * limit);
  assign take_ends_count       = head_count - 4'(remaining_low);
  assign take_limit_count      = head_count - 4'(limit);
  assign fill_block            = residue_count == '0 && remaining >= 14'(block_left);
  assign fill_ends             = remaining == 14'(block_left);

  // Choose the step
  // On the last lane of a block at most one lane may complete, so that nothing
  // spills into the next block while the store is written out.
  always_comb begin
    pop        = 1'b0;
    head_begin = 1'b0;
    head_take  = 1'b0;
    flush_set  = 1'b0;
    push       = 1'b0;
    pad        = 1'b0;
    mass_fill  = 1'b0;
    if (store_open) begin
      if (segment == SEGMENT_IDLE) begin
        if (head_valid && head_start)
          head_begin = 1'b1;
        else if (head_valid)
          pop = 1'b1;
      end else if (pad_mode) begin
        if (fill_block) begin
          mass_fill = 1'b1;
        end else begin
          push = 1'b1;
          pad  = 1'b1;
        end
      end else if (head_valid) begin
        if (head_start) begin
          flush_set = 1'b1;
        end else begin
          push = 1'b1;
          if (whole || (segment == SEGMENT_PARITY && ends))
            pop = 1'b1;
          else
            head_take = 1'b1;
        end
      end
    end
  end

  assign segment_end = (push && ends) || (mass_fill && fill_ends);

  // Frame the codeword
  always_ff @(posedge clk) begin
    if (reset) begin
      segment <= SEGMENT_IDLE;
      flush   <= 1'b0;
    end else if (head_begin) begin
      segment <= SEGMENT_INFO;
    end else if (segment_end) begin
      case (segment)
        SEGMENT_INFO: begin
          if (absent_none)
            segment <= SEGMENT_PARITY;
          else
            segment <= SEGMENT_ABSENT;
        end
        SEGMENT_ABSENT: segment <= SEGMENT_PARITY;
        default: begin
          segment <= SEGMENT_IDLE;
          flush   <= 1'b0;
        end
      endcase
    end else if (flush_set) begin
      flush <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_begin) begin
      remaining     <= head_info_bits;
      info_bits     <= head_info_bits;
      absent_length <= 14'(BCH_INFO) - head_info_bits;
      absent_none   <= head_info_bits == 14'(BCH_INFO);
    end else if (segment_end) begin
      remaining <= (segment == SEGMENT_INFO && !absent_none) ? absent_length : PARITY_SENT;
    end else if (mass_fill || (push && whole)) begin
      remaining <= remaining_minus_first;
    end else if (push) begin
      remaining <= remaining_minus_limit;
    end
  end

  assign write_info_bits = info_bits;

  // Line up the new values behind the residue
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pad_mode || slot >= 12)
        slot_bits[LLR_BITS*slot +: LLR_BITS] = pad_value;
      else
        slot_bits[LLR_BITS*slot +: LLR_BITS] = head_llr[LLR_BITS*slot +: LLR_BITS];
    end
  end

  assign shifted = {{((JOINED-SLOTS)*LLR_BITS){1'b0}}, slot_bits} << (LLR_BITS * residue_count);

  always_comb begin
    for (int entry = 0; entry < JOINED; entry++) begin
      if (entry < WORDS - 1 && WORD_BITS'(entry) < residue_count)
        joined[entry] = residue[entry % (WORDS - 1)];
      else
        joined[entry] = shifted[LLR_BITS*entry +: LLR_BITS];
    end
  end

  assign lanes_out = ends ? lanes_out_ends : (whole ? lanes_out_whole : lanes_out_limit);

  always_comb begin
    for (int slot = 0; slot < WORDS; slot++) begin
      lane_first[LLR_BITS*slot +: LLR_BITS]  = joined[slot];
      lane_second[LLR_BITS*slot +: LLR_BITS] = joined[slot + WORDS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      residue_count <= '0;
    end else if (push) begin
      residue_count <= residue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      for (int entry = 0; entry < WORDS - 1; entry++)
        residue[entry] <= joined[entry + WORDS * lanes_out];
    end
  end

  // Stage the lanes and their write enables
  // The store is written one cycle after the step that completes its lanes, so
  // the step logic ends in one enable flop per lane instead of in every store
  // flop. The write-out reads the store no earlier than the cycle after that.
  assign even_lane = lane[0] ? lane_second : lane_first;
  assign odd_lane  = lane[0] ? lane_first : lane_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_write <= '0;
    end else begin
      for (int index = 0; index < LANES; index++)
        lane_write[index] <= (push && lanes_out != 2'd0 && lane == 6'(index))
                             || (push && lanes_out == 2'd2 && lane == 6'(index - 1))
                             || (mass_fill && lane <= 6'(index));
    end
  end

  always_ff @(posedge clk) begin
    even_stage <= even_lane;
    odd_stage  <= odd_lane;
    fill_stage <= mass_fill;
    pad_stage  <= pad_value;
  end

  // Fill the store by lanes
  // Even lanes always take the even bus and odd lanes the odd bus, so a store
  // flop has no data multiplexer.
  assign even_bus = fill_stage ? {WORDS{pad_stage}} : even_stage;
  assign odd_bus  = fill_stage ? {WORDS{pad_stage}} : odd_stage;

  always_ff @(posedge clk) begin
    for (int index = 0; index < LANES; index++) begin
      if (lane_write[index])
        store[index] <= index % 2 == 0 ? even_bus : odd_bus;
    end
  end

  // Track the store position
  // Keep store_open and last_lane as flags beside lanes_left, to take its
  // compares off the step logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane       <= '0;
      lanes_left <= 6'(LANES);
      store_open <= 1'b1;
      last_lane  <= 1'b0;
      block      <= '0;
      word       <= '0;
    end else if (write_accept) begin
      word <= (word == WORD_BITS'(WORDS - 1)) ? '0 : word + 1'b1;
      if (word == WORD_BITS'(WORDS - 1)) begin
        lane       <= '0;
        lanes_left <= 6'(LANES);
        store_open <= 1'b1;
        last_lane  <= 1'b0;
        block      <= block == 6'(COLUMNS-1) ? '0 : block + 6'd1;
      end
    end else if (mass_fill) begin
      lane       <= 6'(LANES);
      lanes_left <= '0;
      store_open <= 1'b0;
      last_lane  <= 1'b0;
    end else if (push) begin
      case (lanes_out)
        2'd1: begin
          lane       <= lane + 6'd1;
          lanes_left <= lanes_left - 6'd1;
          store_open <= lanes_left != 6'd1;
          last_lane  <= lanes_left == 6'd2;
        end
        2'd2: begin
          lane       <= lane + 6'd2;
          lanes_left <= lanes_left - 6'd2;
          store_open <= lanes_left != 6'd2;
          last_lane  <= lanes_left == 6'd3;
        end
        default: ;
      endcase
    end
  end

  // Write the full store out, one word a cycle
  always_ff @(posedge clk) begin
    if (write_accept)
      data_select <= word;
  end

  assign write_request = !store_open;
  assign write_block   = block;
  assign write_word    = word;

  always_comb begin
    for (int index = 0; index < LANES; index++)
      write_data[LLR_BITS*index +: LLR_BITS] = store[index][LLR_BITS*data_select +: LLR_BITS];
  end

endmodule
