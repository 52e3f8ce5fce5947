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
  localparam int LAST = 10;

  logic              valid         [1:LAST-1];
  logic              start         [1:LAST-1];
  logic [13:0]       info_bits     [1:LAST-1];
  logic [7:0]        reliability   [1:5];
  logic [2:0]        code_select   [1:2];
  logic              group_slot    [1:2];
  logic [2:0]        axis_bits     [2][3:LAST-1];
  logic [3:0]        count         [3:LAST-1];
  logic [31:0]       group;
  logic [3:0]        code;
  logic              code_used;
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

  // Reduce six rows to two in three levels
  function automatic logic [1:0][23:0] reduce_six(input logic [5:0][23:0] rows);
    logic [1:0][23:0] low;
    logic [1:0][23:0] high;
    logic [1:0][23:0] joined;
    low    = compress(rows[0], rows[1], rows[2]);
    high   = compress(rows[3], rows[4], rows[5]);
    joined = compress(low[0], low[1], high[0]);
    return compress(joined[0], joined[1], high[1]);
  endfunction

  // Reduce eight rows to two in four levels
  function automatic logic [1:0][23:0] reduce_eight(input logic [7:0][23:0] rows);
    logic [1:0][23:0] low;
    logic [1:0][23:0] middle;
    logic [1:0][23:0] high;
    logic [1:0][23:0] joined;
    logic [1:0][23:0] merged;
    low    = compress(rows[0], rows[1], rows[2]);
    middle = compress(rows[3], rows[4], rows[5]);
    high   = compress(middle[1], rows[6], rows[7]);
    joined = compress(low[0], low[1], middle[0]);
    merged = compress(joined[0], joined[1], high[0]);
    return compress(merged[0], merged[1], high[1]);
  endfunction

  // Multiply a remainder by its pair number, index + 1
  function automatic logic [1:0][23:0] weigh(input logic [23:0] remainder,
                                             input logic [4:0]  index);
    logic [5:0][23:0] rows;
    rows[0] = remainder;
    for (int row = 1; row < 6; row++)
      rows[row] = index[row-1] ? remainder << (row - 1) : 24'd0;
    return reduce_six(rows);
  endfunction

  // Multiply a metric by the reliability
  function automatic logic [1:0][23:0] scale(input logic [23:0] metric,
                                             input logic [7:0]  weight);
    logic [7:0][23:0] rows;
    for (int row = 0; row < 8; row++)
      rows[row] = weight[row] ? metric << row : 24'd0;
    return reduce_eight(rows);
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
      for (int stage = 2; stage <= 5; stage++)
        reliability[stage] <= reliability[stage-1];

      code_select[1] <= in_code_select;
      code_select[2] <= code_select[1];
      group_slot[1]  <= in_group_slot;
      group_slot[2]  <= group_slot[1];
    end
  end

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
    logic        [11:0] amplitude;
    logic               sample_negative;

    assign sample = axis == 0 ? in_i : in_q;

    // Hold the sample while its loading is read
    always_ff @(posedge clk) begin
      if (advance)
        sample_hold <= sample;
    end

    // Take the absolute value
    always_ff @(posedge clk) begin
      if (advance) begin
        amplitude       <= sample_hold[11] ? 12'(-sample_hold) : 12'(sample_hold);
        sample_negative <= sample_hold[11];
      end
    end

    // One max-log metric per bit position
    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      localparam int DISTANCE_BITS  = 12 - slot;
      localparam int INDEX_BITS     = slot < 5 ? 5 - slot : 1;
      localparam int REMAINDER_BITS = slot == 0 ? 11 : 12 - slot;
      localparam int METRIC_BITS    = slot == 5 ? 7 : 16 - 2 * slot;
      localparam int PRODUCT_BITS   = METRIC_BITS + 8;

      logic [DISTANCE_BITS-1:0]  distance;
      logic [DISTANCE_BITS-2:0]  distance_held;
      logic [DISTANCE_BITS-2:0]  index_next;
      logic [INDEX_BITS-1:0]     index;
      logic [REMAINDER_BITS-1:0] remainder;
      logic [1:0][23:0]          metric_reduced;
      logic [METRIC_BITS-1:0]    metric_sum;
      logic [METRIC_BITS-1:0]    metric_carry;
      logic [METRIC_BITS-1:0]    metric;
      (* keep *) logic [7:0]     weight;
      logic [1:0][23:0]          product_reduced;
      logic [PRODUCT_BITS-1:0]   product_sum;
      logic [PRODUCT_BITS-1:0]   product_carry;
      logic [PRODUCT_BITS-1:0]   product;
      logic [PRODUCT_BITS-1:0]   product_shifted;
      logic [3:0]                rounded;
      logic [LLR_BITS-1:0]       value;
      logic                      negative [3:8];

      // Fold the amplitude
      // The chain z_j = 2^(11-j) - |z_(j-1)| makes |z_j| the distance from |y|
      // to the nearest odd multiple of 2^(11-j), so each position is taken from
      // the low bits of |y| at once instead of through up to five adders. Its
      // sign differs from the chain's only where |z_j| is 0, which gives LLR 0.
      if (slot == 0) begin : g_first
        always_ff @(posedge clk) begin
          if (advance) begin
            distance    <= amplitude;
            negative[3] <= sample_negative;
          end
        end
      end else begin : g_later
        logic [DISTANCE_BITS-2:0] low;
        logic [DISTANCE_BITS-1:0] distance_next;
        logic                     negative_next;

        assign low           = amplitude[DISTANCE_BITS-2:0];
        assign distance_next = amplitude[DISTANCE_BITS-1] ? {1'b0, low} : DISTANCE_BITS'(1 << (DISTANCE_BITS - 1)) - {1'b0, low};

        if (slot == 1) begin : g_second
          assign negative_next = amplitude[11] | amplitude[10];
        end else begin : g_rest
          assign negative_next = amplitude[DISTANCE_BITS] ~^ amplitude[DISTANCE_BITS-1];
        end

        always_ff @(posedge clk) begin
          if (advance) begin
            distance    <= distance_next;
            negative[3] <= negative_next;
          end
        end
      end

      // Find the nearest level pair
      // The index is taken from the distance held below 2^(11-j), which clips
      // it at the outermost pair for the one distance that reaches the limit.
      assign distance_held = distance[DISTANCE_BITS-2:0] | {(DISTANCE_BITS-1){distance[DISTANCE_BITS-1]}};
      assign index_next    = distance_held >> (4'd12 - 4'(axis_bits[axis][3]));

      always_ff @(posedge clk) begin
        if (advance) begin
          index     <= INDEX_BITS'(index_next);
          remainder <= REMAINDER_BITS'(distance - (DISTANCE_BITS'(index_next) << (4'd11 - 4'(axis_bits[axis][3]))));
        end
      end

      // Weight the remainder by its pair
      // Both multiplies end in carry-save form and their two rows are added in
      // the next stage, to keep a multiply and its carry chain out of one stage.
      assign metric_reduced = weigh(24'(remainder), 5'(index));

      always_ff @(posedge clk) begin
        if (advance) begin
          metric_sum   <= METRIC_BITS'(metric_reduced[0]);
          metric_carry <= METRIC_BITS'(metric_reduced[1]);
          metric       <= metric_sum + metric_carry;
        end
      end

      // Scale by the reliability
      // Each position loads its own copy of the reliability, to keep the
      // multiplier rows off one wide fanout.
      always_ff @(posedge clk) begin
        if (advance)
          weight <= reliability[5];
      end

      assign product_reduced = scale(24'(metric), weight);

      always_ff @(posedge clk) begin
        if (advance) begin
          product_sum   <= PRODUCT_BITS'(product_reduced[0]);
          product_carry <= PRODUCT_BITS'(product_reduced[1]);
          product       <= product_sum + product_carry;
        end
      end

      // Round to nearest and saturate
      // The magnitude (product + 2^(4+m)) >> (5+m) is the product shifted by
      // 4+m, plus one, halved, so a shifted value from 31 up saturates.
      assign product_shifted = product >> (4'd4 + 4'(axis_bits[axis][8]));
      assign rounded         = product_shifted > PRODUCT_BITS'(30) ? 4'd15 : product_shifted[4:1] + 4'(product_shifted[0]);

      always_ff @(posedge clk) begin
        if (advance)
          value <= negative[8] ? -{1'b0, rounded} : {1'b0, rounded};
      end

      // Carry the sign alongside
      always_ff @(posedge clk) begin
        if (advance) begin
          for (int stage = 4; stage <= 8; stage++)
            negative[stage] <= negative[stage-1];
        end
      end

      assign llr[axis][slot] = value;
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
