// MAC output with bit correction

module ds_fec_mac_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [13:0]  info_bits,
  input  logic         success,
  input  logic [3:0]   corrected,
  output logic         active,
  output logic         read_request,
  output logic [6:0]   read_word,
  output logic         read_final,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [127:0] read_data,
  input  logic [3:0]   error_count,
  input  logic [13:0]  error_position,
  output logic         error_pop,
  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [63:0]  mac_data,
  output logic         mac_first,
  output logic         mac_last,
  output logic [3:0]   mac_corrected,
  output logic         mac_failed,
  output logic [13:0]  mac_info_bits,
  output logic         stat_codeword,
  output logic         stat_failed,
  output logic [3:0]   stat_corrected
);

  logic [7:0]  beat;
  logic [7:0]  last_beat;
  logic [5:0]  tail_bits;
  logic [13:0] info;
  logic        decoded;
  logic [3:0]  count;
  logic        word_held;
  logic [63:0] flip;
  logic [63:0] keep;
  logic [63:0] half;
  logic        word_ready;
  logic        last;
  logic        move;
  logic        slice_ready;
  logic [63:0] beat_data;

  assign word_ready = read_valid || word_held;
  assign last = (beat == last_beat);
  assign error_pop = active && decoded && (error_count != 4'd0) && (error_position[13:6] == beat);
  assign move = active && word_ready && !error_pop && slice_ready;
  assign read_final = (read_word == last_beat[7:1]);
  assign half = beat[0] ? read_data[127:64] : read_data[63:0];

  // Clear the bits past K in the last beat, decoding the octet and the bit apart
  logic [7:0] octet_below;
  logic [7:0] octet_equal;
  logic [7:0] bit_below;
  logic [7:0] octet_select;
  logic [7:0] bit_select;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      octet_below[index] = (3'(index) < tail_bits[5:3]);
      octet_equal[index] = (3'(index) == tail_bits[5:3]);
      bit_below[index] = (3'(index) < tail_bits[2:0]);
      octet_select[index] = (3'(index) == error_position[5:3]);
      bit_select[index] = (3'(index) == error_position[2:0]);
    end
    for (int index = 0; index < 64; index++)
      keep[index] = (tail_bits == 6'd0) || octet_below[index / 8] || (octet_equal[index / 8] && bit_below[index % 8]);
  end

  // Step through the beats and fetch a word for every two
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      read_request <= 1'b0;
      word_held <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      read_request <= 1'b1;
      read_word <= '0;
      word_held <= 1'b0;
      beat <= '0;
      last_beat <= 8'((info_bits - 14'd1) >> 6);
      tail_bits <= info_bits[5:0];
      info <= info_bits;
      decoded <= success;
      count <= corrected;
    end else begin
      if (read_grant)
        read_request <= 1'b0;

      if (move) begin
        beat <= beat + 8'd1;
        word_held <= word_ready && !beat[0] && !last;
        if (beat[0] && !last) begin
          read_request <= 1'b1;
          read_word <= read_word + 7'd1;
        end
        if (last)
          active <= 1'b0;
      end else begin
        word_held <= word_ready && active;
      end
    end
  end

  // Collect the flips of the coming beat
  always_ff @(posedge clk) begin
    if (start || move) begin
      flip <= '0;
    end else if (error_pop) begin
      for (int index = 0; index < 64; index++)
        if (octet_select[index / 8] && bit_select[index % 8])
          flip[index] <= 1'b1;
    end
  end

  // Hand each beat to the port slice
  assign beat_data = (half ^ flip) & (last ? keep : {64{1'b1}});

  ds_fec_mac_slice u_slice (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (move),
    .beat_ready     (slice_ready),
    .beat_data      (beat_data),
    .beat_first     (beat == 8'd0),
    .beat_last      (last),
    .beat_corrected ((last && decoded) ? count : 4'd0),
    .beat_failed    (last && !decoded),
    .beat_info_bits (info),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .mac_data       (mac_data),
    .mac_first      (mac_first),
    .mac_last       (mac_last),
    .mac_corrected  (mac_corrected),
    .mac_failed     (mac_failed),
    .mac_info_bits  (mac_info_bits),
    .stat_codeword  (stat_codeword),
    .stat_failed    (stat_failed),
    .stat_corrected (stat_corrected)
  );

endmodule
