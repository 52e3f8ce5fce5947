// Subcarrier demapper

module ds_fec_demapper
  import ds_fec_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      advance,
  input  logic                      in_valid,
  input  logic signed [11:0]        in_i,
  input  logic signed [11:0]        in_q,
  input  logic [7:0]                in_reliability,
  input  logic [2:0]                in_code_select,
  input  logic                      in_start,
  input  logic [13:0]               in_info_bits,
  input  logic                      in_group_slot,
  input  logic [1:0][31:0]          profile_groups,
  output logic                      out_valid,
  output logic [12*LLR_BITS-1:0]    out_llr,
  output logic [3:0]                out_count,
  output logic                      out_start,
  output logic [13:0]               out_info_bits
);

  // Stage numbers follow the input register (stage 0)
  localparam int LAST = 7;

  // Products are kept exactly below 2^15 and flagged above
  localparam int PRODUCT_BITS = 15;

  logic              valid         [1:LAST-1];
  logic              start         [1:LAST-1];
  logic [13:0]       info_bits     [1:LAST-1];
  logic [7:0]        reliability   [1:4];
  logic [2:0]        code_select   [1:2];
  logic              group_slot    [1:2];
  logic [2:0]        axis_bits     [2][3:LAST-1];
  logic [3:0]        count         [3:LAST-1];
  logic [31:0]       group;
  logic [3:0]        code;
  logic              code_used;
  logic [9:0]        reliability_triple;
  logic [LLR_BITS-1:0] llr         [2][6];

  // Add three rows into a sum row and a carry row
  function automatic logic [1:0][23:0] compress(input logic [23:0] first,
                                                input logic [23:0] second,
                                                input logic [23:0] third);
    logic [1:0][23:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // Recode a pair number into radix-4 digits of -2 to 2, as {negative, two, one}
  // The top digit takes the top bit as well, which is set only when the bits
  // below it are clear, so it stays within 0 to 2 and is never negative.
  function automatic logic [2:0][2:0] recode(input logic [5:0] number, input int digits);
    logic [2:0][2:0] result;
    logic [6:0]      bits;
    logic            high;
    logic            middle;
    logic            low;
    bits   = {number, 1'b0};
    result = '0;
    for (int digit = 0; digit < digits; digit++) begin
      high   = bits[2*digit+2];
      middle = bits[2*digit+1];
      low    = bits[2*digit];
      if (digit == digits - 1)
        result[digit] = {1'b0, high | (middle & low), middle ^ low};
      else
        result[digit] = {high & ~(middle & low), (high & ~middle & ~low) | (~high & middle & low), middle ^ low};
    end
    return result;
  endfunction

  // Multiply a remainder by its recoded pair number
  // A negative digit inverts its row, and the one that completes the two's
  // complement goes into a free low column of the next row. The sum is taken
  // modulo 2^16, which holds every metric.
  function automatic logic [15:0] weigh(input logic [15:0]     remainder,
                                        input logic [2:0][2:0] digits,
                                        input int              count);
    logic [2:0][23:0] rows;
    logic [15:0]      magnitude;
    logic [1:0][23:0] reduced;
    for (int digit = 0; digit < 3; digit++) begin
      magnitude   = digits[digit][0] ? remainder : digits[digit][1] ? remainder << 1 : 16'd0;
      rows[digit] = 24'((digits[digit][2] ? ~magnitude : magnitude) << (2 * digit));
    end
    rows[1][0] = digits[0][2];
    rows[2][2] = digits[1][2];
    case (count)
      1:       reduced = {24'd0, rows[0]};
      2:       reduced = {rows[1], rows[0]};
      default: reduced = compress(rows[0], rows[1], rows[2]);
    endcase
    return 16'(reduced[0] + reduced[1]);
  endfunction

  // Add three truncated rows, flagging a carry out of the top column
  function automatic logic [2:0][PRODUCT_BITS-1:0] compress_top(input logic [PRODUCT_BITS-1:0] first,
                                                                input logic [PRODUCT_BITS-1:0] second,
                                                                input logic [PRODUCT_BITS-1:0] third);
    logic [PRODUCT_BITS-1:0]   majority;
    logic [2:0][PRODUCT_BITS-1:0] result;
    majority  = (first & second) | (first & third) | (second & third);
    result[0] = first ^ second ^ third;
    result[1] = majority << 1;
    result[2] = PRODUCT_BITS'(majority[PRODUCT_BITS-1]);
    return result;
  endfunction

  // Reduce four to eight truncated rows to two, with the carry flags ORed
  // Each size has its own order, because one order for all sizes would add
  // half-adder levels on the empty rows.
  function automatic logic [2:0][PRODUCT_BITS-1:0] reduce(input logic [7:0][PRODUCT_BITS-1:0] rows,
                                                          input int                           count);
    logic [2:0][PRODUCT_BITS-1:0] first;
    logic [2:0][PRODUCT_BITS-1:0] second;
    logic [2:0][PRODUCT_BITS-1:0] third;
    logic [2:0][PRODUCT_BITS-1:0] fourth;
    logic [2:0][PRODUCT_BITS-1:0] fifth;
    logic [2:0][PRODUCT_BITS-1:0] sixth;
    case (count)
      4: begin
        first  = compress_top(rows[0], rows[1], rows[2]);
        second = compress_top(first[0], first[1], rows[3]);
        return {first[2] | second[2], second[1], second[0]};
      end
      5: begin
        first  = compress_top(rows[0], rows[1], rows[2]);
        second = compress_top(first[0], first[1], rows[3]);
        third  = compress_top(second[0], second[1], rows[4]);
        return {first[2] | second[2] | third[2], third[1], third[0]};
      end
      6: begin
        first  = compress_top(rows[0], rows[1], rows[2]);
        second = compress_top(rows[3], rows[4], rows[5]);
        third  = compress_top(first[0], first[1], second[0]);
        fourth = compress_top(third[0], third[1], second[1]);
        return {first[2] | second[2] | third[2] | fourth[2], fourth[1], fourth[0]};
      end
      7: begin
        first  = compress_top(rows[0], rows[1], rows[2]);
        second = compress_top(rows[3], rows[4], rows[5]);
        third  = compress_top(first[0], first[1], second[0]);
        fourth = compress_top(third[0], third[1], second[1]);
        fifth  = compress_top(fourth[0], fourth[1], rows[6]);
        return {first[2] | second[2] | third[2] | fourth[2] | fifth[2], fifth[1], fifth[0]};
      end
      default: begin
        first  = compress_top(rows[0], rows[1], rows[2]);
        second = compress_top(rows[3], rows[4], rows[5]);
        third  = compress_top(first[0], first[1], second[0]);
        fourth = compress_top(second[1], rows[6], rows[7]);
        fifth  = compress_top(third[0], third[1], fourth[0]);
        sixth  = compress_top(fifth[0], fifth[1], fourth[1]);
        return {first[2] | second[2] | third[2] | fourth[2] | fifth[2] | sixth[2], sixth[1], sixth[0]};
      end
    endcase
  endfunction

  // Multiply a metric by the scaled reliability
  // Each pair of metric bits selects 0, w, 2w or 3w of the axis's weight w.
  // Every row is nonnegative, so any bit that would land at 2^15 or above
  // marks the product as at least 2^15. Those bits are only ORed into the
  // flag, which is returned above the 15 exact product bits.
  function automatic logic [PRODUCT_BITS:0] scale(input logic [15:0] metric,
                                                  input logic [11:0] weight,
                                                  input logic [13:0] weight_triple,
                                                  input int          count);
    logic [7:0][PRODUCT_BITS-1:0] rows;
    logic [2:0][PRODUCT_BITS-1:0] reduced;
    logic [PRODUCT_BITS:0]        total;
    logic [13:0]                  multiple;
    logic                         over;
    over = 1'b0;
    for (int row = 0; row < 8; row++) begin
      case (metric[2*row +: 2])
        2'd1:    multiple = 14'(weight);
        2'd2:    multiple = 14'(weight) << 1;
        2'd3:    multiple = weight_triple;
        default: multiple = '0;
      endcase
      rows[row] = PRODUCT_BITS'(30'(multiple) << (2 * row));
      over      = over | |(30'(multiple) << (2 * row) >> PRODUCT_BITS);
    end
    reduced = reduce(rows, count);
    total   = (PRODUCT_BITS + 1)'(reduced[0]) + (PRODUCT_BITS + 1)'(reduced[1]);
    over    = over | reduced[2][0] | total[PRODUCT_BITS];
    return {over, total[PRODUCT_BITS-1:0]};
  endfunction

  // Control pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage < LAST; stage++)
        valid[stage] <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      valid[1] <= in_valid;
      valid[2] <= valid[1];
      valid[3] <= valid[2] & (code_used | start[2]);
      for (int stage = 4; stage < LAST; stage++)
        valid[stage] <= valid[stage-1];
      out_valid <= valid[LAST-1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      start[1]     <= in_start;
      info_bits[1] <= (in_info_bits == 14'd0 || in_info_bits > 14'(BCH_INFO)) ? 14'(BCH_INFO) : in_info_bits;
      for (int stage = 2; stage < LAST; stage++) begin
        start[stage]     <= start[stage-1];
        info_bits[stage] <= info_bits[stage-1];
      end
      out_start     <= start[LAST-1];
      out_info_bits <= info_bits[LAST-1];

      reliability[1] <= in_reliability;
      for (int stage = 2; stage <= 4; stage++)
        reliability[stage] <= reliability[stage-1];

      code_select[1] <= in_code_select;
      code_select[2] <= code_select[1];
      group_slot[1]  <= in_group_slot;
      group_slot[2]  <= group_slot[1];
    end
  end

  // Triple the reliability for both axes
  assign reliability_triple = 10'(reliability[4]) + (10'(reliability[4]) << 1);

  // Decode the loading
  assign group     = group_slot[2] ? profile_groups[1] : profile_groups[0];
  assign code      = group[4*code_select[2] +: 4];
  assign code_used = code >= 4'd4 && code <= 4'd12;

  always_ff @(posedge clk) begin
    if (advance) begin
      axis_bits[0][3] <= 3'((code + 4'd1) >> 1);
      axis_bits[1][3] <= 3'(code >> 1);
      count[3]        <= code_used ? code : 4'd0;
      for (int stage = 4; stage < LAST; stage++) begin
        axis_bits[0][stage] <= axis_bits[0][stage-1];
        axis_bits[1][stage] <= axis_bits[1][stage-1];
      end
      for (int stage = 4; stage < LAST; stage++)
        count[stage] <= count[stage-1];
      out_count <= count[LAST-1];
    end
  end

  // Axis datapaths
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [11:0] sample;
    logic signed [11:0] sample_hold;
    logic        [11:0] amplitude       [2:3];
    logic               sample_negative [2:3];
    logic [11:0]        weight_next;
    logic [13:1]        weight_triple_next;

    assign sample = axis == 0 ? in_i : in_q;

    // Hold the sample while its loading is read
    always_ff @(posedge clk) begin
      if (advance)
        sample_hold <= sample;
    end

    // Take the absolute value
    always_ff @(posedge clk) begin
      if (advance) begin
        amplitude[2]       <= sample_hold[11] ? 12'(-sample_hold) : 12'(sample_hold);
        sample_negative[2] <= sample_hold[11];
        amplitude[3]       <= amplitude[2];
        sample_negative[3] <= sample_negative[2];
      end
    end

    // Scale the reliability for this axis
    // The weight w is r 2^(6-m), which moves the rounding point of
    // |L| r / 2^(5+m) to product bit 10 for every axis size. Bit 0 of 3w is
    // bit 0 of w, so it is not held twice.
    always_comb begin
      weight_next        = 12'(reliability[4]);
      weight_triple_next = 13'(reliability_triple[9:1]);
      for (int bits = 2; bits <= 6; bits++) begin
        if (axis_bits[axis][4] == 3'(bits)) begin
          weight_next        = 12'(reliability[4]) << (6 - bits);
          weight_triple_next = 13'(14'(reliability_triple) << (6 - bits) >> 1);
        end
      end
    end

    // Load one weight copy for each two positions
    // Each copy feeds only its positions' multiplier rows, to keep them off
    // one wide fanout. Position j serves axes of more than j bits only, whose
    // weight has at most 13 - j bits.
    for (genvar pair = 0; pair < 3; pair++) begin : g_pair
      localparam int WEIGHT_BITS = pair == 0 ? 12 : 13 - 2 * pair;

      (* keep *) logic [WEIGHT_BITS-1:0] weight;
      (* keep *) logic [WEIGHT_BITS+1:1] weight_triple;

      always_ff @(posedge clk) begin
        if (advance) begin
          weight        <= weight_next[WEIGHT_BITS-1:0];
          weight_triple <= weight_triple_next[WEIGHT_BITS+1:1];
        end
      end
    end

    // One max-log metric per bit position
    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      localparam int DISTANCE_BITS  = 12 - slot;
      localparam int INDEX_BITS     = slot < 5 ? 5 - slot : 1;
      localparam int DIGITS         = (INDEX_BITS + 2) / 2;
      localparam int REMAINDER_BITS = slot == 0 ? 11 : 12 - slot;
      localparam int METRIC_BITS    = slot == 5 ? 7 : 16 - 2 * slot;
      localparam int ROWS           = (METRIC_BITS + 1) / 2;

      logic [DISTANCE_BITS-1:0]  distance;
      logic [DISTANCE_BITS-2:0]  distance_held;
      logic [INDEX_BITS-1:0]     index_next;
      logic [REMAINDER_BITS-1:0] remainder_next;
      logic [2:0][2:0]           pair_digits;
      logic [REMAINDER_BITS-1:0] remainder;
      logic [METRIC_BITS-1:0]    metric;
      logic [PRODUCT_BITS:0]     product;
      logic [4:0]                quotient;
      logic                      overflow;
      logic [3:0]                rounded;
      logic                      negative [4:6];

      // Fold the amplitude
      // The chain z_j = 2^(11-j) - |z_(j-1)| makes |z_j| the distance from |y|
      // to the nearest odd multiple of 2^(11-j), so each position is taken from
      // the low bits of |y| at once instead of through up to five adders. Its
      // sign differs from the chain's only where |z_j| is 0, which gives LLR 0.
      if (slot == 0) begin : g_first
        assign distance = amplitude[3];

        always_ff @(posedge clk) begin
          if (advance)
            negative[4] <= sample_negative[3];
        end
      end else begin : g_later
        logic [DISTANCE_BITS-2:0] low;
        logic                     negative_next;

        assign low      = amplitude[3][DISTANCE_BITS-2:0];
        assign distance = amplitude[3][DISTANCE_BITS-1] ? {1'b0, low} : DISTANCE_BITS'(1 << (DISTANCE_BITS - 1)) - {1'b0, low};

        if (slot == 1) begin : g_second
          assign negative_next = amplitude[3][11] | amplitude[3][10];
        end else begin : g_rest
          assign negative_next = amplitude[3][DISTANCE_BITS] ~^ amplitude[3][DISTANCE_BITS-1];
        end

        always_ff @(posedge clk) begin
          if (advance)
            negative[4] <= negative_next;
        end
      end

      // Find the nearest level pair
      // The index is taken from the distance held below 2^(11-j), which clips
      // it at the outermost pair for the one distance that reaches the limit.
      // Only the axis sizes that have this position are decoded.
      assign distance_held = distance[DISTANCE_BITS-2:0] | {(DISTANCE_BITS-1){distance[DISTANCE_BITS-1]}};

      always_comb begin
        index_next     = '0;
        remainder_next = '0;
        for (int bits = slot + 1; bits <= 6; bits++) begin
          if (axis_bits[axis][3] == 3'(bits)) begin
            index_next     = INDEX_BITS'(distance_held >> (12 - bits));
            remainder_next = REMAINDER_BITS'(distance - (DISTANCE_BITS'(index_next) << (11 - bits)));
          end
        end
      end

      // Recode the pair number, index + 1
      always_ff @(posedge clk) begin
        if (advance) begin
          pair_digits <= recode(6'(index_next) + 6'd1, DIGITS);
          remainder   <= remainder_next;
        end
      end

      // Weight the remainder by its pair number
      always_ff @(posedge clk) begin
        if (advance)
          metric <= METRIC_BITS'(weigh(16'(remainder), pair_digits, DIGITS));
      end

      // Scale by the reliability
      assign product = scale(16'(metric), 12'(g_pair[slot/2].weight), 14'({g_pair[slot/2].weight_triple, g_pair[slot/2].weight[0]}), ROWS);

      always_ff @(posedge clk) begin
        if (advance) begin
          quotient <= product[PRODUCT_BITS-1:10];
          overflow <= product[PRODUCT_BITS];
        end
      end

      // Carry the sign alongside
      always_ff @(posedge clk) begin
        if (advance) begin
          for (int stage = 5; stage <= 6; stage++)
            negative[stage] <= negative[stage-1];
        end
      end

      // Round, saturate and apply the sign
      // The magnitude is product bits 10 and up, plus one, halved, so it
      // saturates from 31 up.
      assign rounded         = overflow || &quotient ? 4'd15 : quotient[4:1] + 4'(quotient[0]);
      assign llr[axis][slot] = negative[6] ? -{1'b0, rounded} : {1'b0, rounded};
    end
  end

  // Pack the I bits, then the Q bits
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int slot = 0; slot < 12; slot++) begin
        out_llr[LLR_BITS*slot +: LLR_BITS] <= '0;
        for (int bits = 2; bits <= 6; bits++) begin
          if (axis_bits[0][LAST-1] == 3'(bits)) begin
            if (slot < bits)
              out_llr[LLR_BITS*slot +: LLR_BITS] <= llr[0][slot % 6];
            else if (slot - bits < 6)
              out_llr[LLR_BITS*slot +: LLR_BITS] <= llr[1][(slot - bits) % 6];
          end
        end
      end
    end
  end

endmodule
