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
  logic [7:0]        reliability   [1:6];
  logic [2:0]        code_select   [1:2];
  logic              group_slot    [1:2];
  logic [2:0]        axis_bits     [2][3:LAST-1];
  logic [3:0]        count         [3:LAST-1];
  logic [31:0]       group;
  logic [3:0]        code;
  logic              code_used;
  logic [LLR_BITS-1:0] llr         [2][6];

  // Scale by the reliability first, then run the recursion on the products:
  // L_j * w = (w << (11 - j)) - |L_(j-1) * w|, so only one multiplier per axis is needed.
  function automatic logic signed [19:0] fold(input logic signed [19:0] previous,
                                              input logic [7:0] weight,
                                              input int step);
    logic signed [19:0] level;
    logic               negative;
    level    = 20'(weight) << (11 - step);
    negative = previous[19];
    return level + (previous ^ {20{~negative}}) + {19'd0, ~negative};
  endfunction

  // Split rounding: shift and carry first, increment and sign second
  // A negative value is taken as its ones' complement, so the half-way carry
  // is the all-ones test of the bits shifted out.
  function automatic logic [7:0] round_first(input logic signed [19:0] value,
                                             input logic [2:0] bits);
    logic        negative;
    logic [19:0] magnitude;
    logic [13:0] shifted;
    logic        low_ones;
    negative  = value[19];
    magnitude = value ^ {20{negative}};
    case (bits)
      3'd3:    begin shifted = 14'(magnitude[19:7]);  low_ones = &magnitude[6:0]; end
      3'd4:    begin shifted = 14'(magnitude[19:8]);  low_ones = &magnitude[7:0]; end
      3'd5:    begin shifted = 14'(magnitude[19:9]);  low_ones = &magnitude[8:0]; end
      3'd6:    begin shifted = 14'(magnitude[19:10]); low_ones = &magnitude[9:0]; end
      default: begin shifted = magnitude[19:6];       low_ones = &magnitude[5:0]; end
    endcase
    return {negative, negative & low_ones, |shifted[13:5], shifted[4:0]};
  endfunction

  function automatic logic [LLR_BITS-1:0] round_last(input logic [7:0] first);
    logic [5:0] sum;
    logic [3:0] magnitude;
    sum       = 6'(first[4:0]) + 6'd1 + 6'(first[6]);
    magnitude = (first[5] | sum[5]) ? 4'd15 : sum[4:1];
    return first[7] ? -{1'b0, magnitude} : {1'b0, magnitude};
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
      for (int stage = 2; stage <= 6; stage++)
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
    logic signed [15:0] product_low;
    logic signed [15:0] product_high;
    logic signed [15:0] product_low_next;
    logic signed [15:0] product_high_next;
    logic signed [19:0] metric      [6];
    logic signed [19:0] metric_hold;
    logic [7:0]         first       [6];
    logic [LLR_BITS-1:0] value      [6][5:9];

    assign sample = axis == 0 ? in_i : in_q;

    // Multiply in two halves
    assign product_low_next  = sample * $signed({1'b0, in_reliability[3:0]});
    assign product_high_next = sample * $signed({1'b0, in_reliability[7:4]});

    always_ff @(posedge clk) begin
      if (advance) begin
        product_low  <= product_low_next;
        product_high <= product_high_next;
      end
    end

    // Run the recursion one step a stage
    always_ff @(posedge clk) begin
      if (advance) begin
        metric[0]   <= 20'(product_low) + (20'(product_high) <<< 4);
        metric_hold <= metric[0];
        metric[1]   <= fold(metric[0], reliability[2], 1);
        for (int step = 2; step < 6; step++)
          metric[step] <= fold(metric[step-1], reliability[step+1], step);
      end
    end

    // Round each metric once its axis size is known
    always_ff @(posedge clk) begin
      if (advance) begin
        first[0] <= round_first(metric_hold, axis_bits[axis][3]);
        first[1] <= round_first(metric[1], axis_bits[axis][3]);
        for (int step = 2; step < 6; step++)
          first[step] <= round_first(metric[step], axis_bits[axis][step+2]);

        value[0][5] <= round_last(first[0]);
        value[1][5] <= round_last(first[1]);
        for (int step = 2; step < 6; step++)
          value[step][step+4] <= round_last(first[step]);

        for (int step = 0; step < 5; step++)
          for (int stage = 6; stage <= 9; stage++)
            if (stage > step + 4)
              value[step][stage] <= value[step][stage-1];
      end
    end

    for (genvar step = 0; step < 6; step++) begin : g_value
      assign llr[axis][step] = value[step][9];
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
