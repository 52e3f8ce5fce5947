// Decoder lane

module ds_fec_lane
  import ds_fec_pkg::*;
  import ds_fec_schedule_pkg::*;
(
  input  logic                clk,
  input  logic                enable,
  input  logic                sign_old,
  input  logic                edge_read,
  input  logic                first_iteration,
  input  logic [POSITION_BITS-1:0] position_read,
  input  logic                swap_old,
  input  logic                mask_read,
  input  logic                staging_load,
  input  logic [RESULT_BITS-1:0] staging_data,
  input  logic [APP_BITS-1:0] app_in,
  input  logic                edge_update,
  input  logic                first_update,
  input  logic                last_update,
  input  logic                pair_first_update,
  input  logic [POSITION_BITS-1:0] position_update,
  input  logic [POSITION_BITS-1:0] position_write,
  input  logic                mask_write,
  input  logic                pair_second_write,
  input  logic [DELTA_BITS-1:0] delta_in,
  output logic [DELTA_BITS-1:0] delta_out,
  output logic [APP_BITS-1:0] app_out,
  output logic                sign_out,
  output logic [RESULT_BITS-1:0] result
);

  localparam int DELAY = ROW_GROUP_SLOTS + 1;

  logic [POSITION_BITS-1:0]    staging_index;
  logic [MAG_BITS-1:0]         staging_magnitude2;
  logic [MAG_BITS-1:0]         staging_magnitude1;
  logic [POSITION_BITS-1:0]    old_index;
  logic [MAG_BITS-1:0]         old_magnitude2;
  logic [MAG_BITS-1:0]         old_magnitude1;
  logic signed [MAG_BITS:0]    old_plus1;
  logic signed [MAG_BITS:0]    old_plus2;
  logic signed [MAG_BITS:0]    old_minus1;
  logic signed [MAG_BITS:0]    old_minus2;
  logic                        old_match;
  logic signed [MAG_BITS:0]    old_message;
  logic signed [MAG_BITS:0]    read_message;
  logic                        mask_stage;
  logic signed [Q_BITS-1:0]    q_next;
  logic signed [Q_BITS-1:0]    q_value;
  (* keep *) logic             q_negative;
  logic                        absent_next;
  logic                        absent;
  logic                        neutral;
  logic                        masked;
  logic                        negative_live;
  logic [5:0]                  old_negated;
  logic [APP_BITS-1:0]         pair_base;
  logic [Q_BITS-2:0]           folded;
  logic                        saturated;
  logic [MAG_BITS-1:0]         magnitude;
  logic [MAG_BITS-1:0]         magnitude_offset;
  logic                        below1;
  logic                        below2;
  logic [MAG_BITS-1:0]         minimum1;
  logic [MAG_BITS-1:0]         minimum2;
  logic [POSITION_BITS-1:0]    minimum_index;
  logic                        parity;
  logic [MAG_BITS-1:0]         next_minimum1;
  logic [MAG_BITS-1:0]         next_minimum2;
  logic [POSITION_BITS-1:0]    next_index;
  logic                        next_parity;
  logic [MAG_BITS-1:0]         next_offset1;
  logic [MAG_BITS-1:0]         next_offset2;
  logic [MAG_BITS-1:0]         result_magnitude1;
  logic [MAG_BITS-1:0]         result_magnitude2;
  logic [POSITION_BITS-1:0]    result_index;
  logic                        result_parity;
  logic [DELAY:1][Q_BITS-1:0]  delay;
  logic                        marker;
  logic [MAG_BITS-1:0]         new_magnitude;
  logic                        new_negative;
  logic                        write_negative;
  logic signed [MAG_BITS:0]    write_message;
  logic signed [Q_BITS-1:0]    sum;

  function automatic logic [MAG_BITS-1:0] offset(input logic [MAG_BITS-1:0] value);
    return (value == 0) ? '0 : value - 1'b1;
  endfunction

  // Hold the previous iteration's messages of the row group
  always_ff @(posedge clk) begin
    if (staging_load) begin
      {staging_index, staging_magnitude2, staging_magnitude1} <= staging_data;
    end
    if (enable && swap_old) begin
      old_index      <= staging_index;
      old_magnitude2 <= staging_magnitude2;
      old_magnitude1 <= staging_magnitude1;
    end
  end

  // Negate both old magnitudes ahead of the position compare
  assign old_plus1  = $signed({1'b0, old_magnitude1});
  assign old_plus2  = $signed({1'b0, old_magnitude2});
  assign old_minus1 = -old_plus1;
  assign old_minus2 = -old_plus2;

  // Form the old message of the edge
  assign old_match = position_read == old_index;

  always_comb begin
    if (first_iteration || !edge_read || mask_read) begin
      old_message = '0;
    end else if (old_match) begin
      old_message = sign_old ? old_minus2 : old_plus2;
    end else begin
      old_message = sign_old ? old_minus1 : old_plus1;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      read_message <= old_message;
      mask_stage   <= mask_read;
    end
  end

  // Subtract it from the rotated APP value
  assign q_next      = $signed({app_in[APP_BITS-1], app_in}) - Q_BITS'(read_message);
  assign absent_next = app_in == {1'b1, {(APP_BITS-1){1'b0}}};

  // Form 64 - R_old for the earlier read of a pair
  assign old_negated = 6'(-read_message);

  // Copy the sign of Q for the minimum search, since the delay line also loads q_value
  always_ff @(posedge clk) begin
    if (enable) begin
      q_value    <= q_next;
      q_negative <= q_next[Q_BITS-1];
      absent     <= absent_next;
      neutral    <= absent_next || mask_stage;
      masked     <= mask_stage;
      pair_base  <= {!old_negated[5], old_negated};
    end
  end

  // Saturate |Q| to 15. The ones' complement of a negative Q is |Q| - 1.
  // A neutral edge enters as +15. The Q of an absent bit (-64 - R_old) saturates anyway, so only
  // the missing edge is forced, which keeps the other lanes' minimum path as it was.
  assign folded        = q_value[Q_BITS-2:0] ^ {(Q_BITS-1){q_negative}};
  assign saturated     = folded[Q_BITS-2:MAG_BITS] != 0 || masked;
  assign negative_live = q_negative && !neutral;
  assign magnitude = (saturated || (q_negative && folded[MAG_BITS-1:0] == 4'd15)) ? 4'd15
                     : folded[MAG_BITS-1:0] + MAG_BITS'(q_negative);

  // Offset the magnitude beside the compare
  always_comb begin
    if (saturated || (q_negative && folded[MAG_BITS-1:0] >= 4'd14)) begin
      magnitude_offset = 4'd14;
    end else if (q_negative) begin
      magnitude_offset = folded[MAG_BITS-1:0];
    end else begin
      magnitude_offset = offset(folded[MAG_BITS-1:0]);
    end
  end

  // Track both minima, their position and the sign product
  assign below1 = magnitude < minimum1;
  assign below2 = magnitude < minimum2;

  always_comb begin
    next_minimum1 = minimum1;
    next_minimum2 = minimum2;
    next_index    = minimum_index;
    next_parity   = parity ^ negative_live;
    next_offset1  = offset(minimum1);
    next_offset2  = offset(minimum2);
    if (first_update) begin
      next_minimum1 = magnitude;
      next_minimum2 = 4'd15;
      next_index    = position_update;
      next_parity   = negative_live;
      next_offset1  = magnitude_offset;
      next_offset2  = 4'd14;
    end else if (below1) begin
      next_minimum1 = magnitude;
      next_minimum2 = minimum1;
      next_index    = position_update;
      next_offset1  = magnitude_offset;
      next_offset2  = offset(minimum1);
    end else if (below2) begin
      next_minimum2 = magnitude;
      next_offset2  = magnitude_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && edge_update) begin
      minimum1      <= next_minimum1;
      minimum2      <= next_minimum2;
      minimum_index <= next_index;
      parity        <= next_parity;
      if (last_update) begin
        result_magnitude1 <= next_offset1;
        result_magnitude2 <= next_offset2;
        result_index      <= next_index;
        result_parity     <= next_parity;
      end
    end
  end

  assign result = {result_index, result_magnitude2, result_magnitude1};

  // Delay Q until the row group's messages are final. An absent bit goes down as the marker -128, and
  // the earlier read of a pair as +-64 - R_old with the sign of its Q, so that the adder gives its change.
  always_ff @(posedge clk) begin
    if (enable) begin
      if (absent) begin
        delay[1] <= {1'b1, {(Q_BITS-1){1'b0}}};
      end else if (pair_first_update) begin
        delay[1] <= {q_value[Q_BITS-1], pair_base};
      end else begin
        delay[1] <= q_value;
      end
      for (int stage = 2; stage < DELAY; stage++) begin
        delay[stage] <= delay[stage-1];
      end
    end
  end

  // Add the earlier read's change to the later read of a pair
  always_ff @(posedge clk) begin
    if (enable) begin
      delay[DELAY] <= delay[DELAY-1] + (pair_second_write ? Q_BITS'($signed(delta_in)) : '0);
      marker       <= delay[DELAY-1] == {1'b1, {(Q_BITS-1){1'b0}}};
    end
  end

  // Form the new message in two's complement, one cycle ahead of the adder
  assign new_magnitude = (position_write == result_index) ? result_magnitude2 : result_magnitude1;
  assign new_negative  = result_parity ^ delay[DELAY-1][Q_BITS-1];

  always_ff @(posedge clk) begin
    if (enable) begin
      write_negative <= new_negative;
      if (mask_write) begin
        write_message <= '0;
      end else begin
        write_message <= new_negative ? -$signed({1'b0, new_magnitude}) : $signed({1'b0, new_magnitude});
      end
    end
  end

  // Add it and saturate the APP value. For the earlier read of a pair the low bits of the sum are
  // R_new - R_old, which the core takes from delta_out.
  assign sum       = $signed(delay[DELAY]) + Q_BITS'(write_message);
  assign delta_out = sum[DELTA_BITS-1:0];

  always_ff @(posedge clk) begin
    if (marker) begin
      app_out <= {1'b1, {(APP_BITS-1){1'b0}}};
    end else if (sum > 63) begin
      app_out <= 7'sd63;
    end else if (sum < -63) begin
      app_out <= -7'sd63;
    end else begin
      app_out <= sum[APP_BITS-1:0];
    end
    sign_out <= write_negative;
  end

endmodule
