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
  input  logic [5:0]          position_read,
  input  logic                swap_old,
  input  logic                staging_load,
  input  logic [13:0]         staging_data,
  input  logic [APP_BITS-1:0] app_in,
  input  logic                edge_update,
  input  logic                first_update,
  input  logic                last_update,
  input  logic [5:0]          position_update,
  input  logic [5:0]          position_write,
  output logic [APP_BITS-1:0] app_out,
  output logic                sign_out,
  output logic [13:0]         result
);

  localparam int DELAY = ROW_GROUP_SLOTS + 1;

  logic [5:0]                  staging_index;
  logic [MAG_BITS-1:0]         staging_magnitude2;
  logic [MAG_BITS-1:0]         staging_magnitude1;
  logic [5:0]                  old_index;
  logic [MAG_BITS-1:0]         old_magnitude2;
  logic [MAG_BITS-1:0]         old_magnitude1;
  logic [MAG_BITS-1:0]         old_magnitude;
  logic signed [MAG_BITS:0]    old_message;
  logic signed [MAG_BITS:0]    read_message;
  logic signed [Q_BITS-1:0]    q_next;
  logic signed [Q_BITS-1:0]    q_value;
  logic [Q_BITS-1:0]           q_absolute;
  logic [MAG_BITS-1:0]         magnitude;
  logic                        negative;
  logic [MAG_BITS-1:0]         minimum1;
  logic [MAG_BITS-1:0]         minimum2;
  logic [5:0]                  minimum_index;
  logic                        parity;
  logic [MAG_BITS-1:0]         next_minimum1;
  logic [MAG_BITS-1:0]         next_minimum2;
  logic [5:0]                  next_index;
  logic                        next_parity;
  logic [MAG_BITS-1:0]         result_magnitude1;
  logic [MAG_BITS-1:0]         result_magnitude2;
  logic [5:0]                  result_index;
  logic                        result_parity;
  logic [DELAY:1][Q_BITS-1:0]  delay;
  logic [MAG_BITS-1:0]         write_magnitude;
  logic                        write_negative;
  logic signed [Q_BITS-1:0]    write_message;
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

  // Form the old message of the edge
  always_comb begin
    old_magnitude = (position_read == old_index) ? old_magnitude2 : old_magnitude1;
    if (first_iteration || !edge_read) begin
      old_message = '0;
    end else if (sign_old) begin
      old_message = -$signed({1'b0, old_magnitude});
    end else begin
      old_message = $signed({1'b0, old_magnitude});
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      read_message <= old_message;
    end
  end

  // Subtract it from the rotated APP value
  assign q_next = $signed({app_in[APP_BITS-1], app_in}) - Q_BITS'(read_message);

  always_ff @(posedge clk) begin
    if (enable) begin
      q_value <= q_next;
    end
  end

  // Track both minima, their position and the sign product
  assign negative   = q_value[Q_BITS-1];
  assign q_absolute = negative ? -q_value : q_value;
  assign magnitude  = (q_absolute > 15) ? 4'd15 : q_absolute[MAG_BITS-1:0];

  always_comb begin
    next_minimum1 = minimum1;
    next_minimum2 = minimum2;
    next_index    = minimum_index;
    next_parity   = parity ^ negative;
    if (first_update) begin
      next_minimum1 = magnitude;
      next_minimum2 = 4'd15;
      next_index    = position_update;
      next_parity   = negative;
    end else if (magnitude < minimum1) begin
      next_minimum1 = magnitude;
      next_minimum2 = minimum1;
      next_index    = position_update;
    end else if (magnitude < minimum2) begin
      next_minimum2 = magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && edge_update) begin
      minimum1      <= next_minimum1;
      minimum2      <= next_minimum2;
      minimum_index <= next_index;
      parity        <= next_parity;
      if (last_update) begin
        result_magnitude1 <= offset(next_minimum1);
        result_magnitude2 <= offset(next_minimum2);
        result_index      <= next_index;
        result_parity     <= next_parity;
      end
    end
  end

  assign result = {result_index, result_magnitude2, result_magnitude1};

  // Delay Q until the row group's messages are final
  always_ff @(posedge clk) begin
    if (enable) begin
      delay[1] <= q_value;
      for (int stage = 2; stage <= DELAY; stage++) begin
        delay[stage] <= delay[stage-1];
      end
    end
  end

  // Form the new message
  always_ff @(posedge clk) begin
    if (enable) begin
      write_magnitude <= (position_write == result_index) ? result_magnitude2 : result_magnitude1;
      write_negative  <= result_parity ^ delay[DELAY-1][Q_BITS-1];
    end
  end

  // Add it and saturate the APP value
  assign write_message = write_negative ? -$signed({4'b0, write_magnitude}) : $signed({4'b0, write_magnitude});
  assign sum           = $signed(delay[DELAY]) + write_message;

  always_ff @(posedge clk) begin
    if (sum > 63) begin
      app_out <= 7'sd63;
    end else if (sum < -63) begin
      app_out <= -7'sd63;
    end else begin
      app_out <= sum[APP_BITS-1:0];
    end
    sign_out <= write_negative;
  end

endmodule
