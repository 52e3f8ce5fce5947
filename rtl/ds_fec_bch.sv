// BCH decoder unit

module ds_fec_bch (
  input  logic         clk,
  input  logic         reset,
  input  logic         hd_write,
  input  logic [7:0]   hd_address,
  input  logic [127:0] hd_data,
  input  logic         hd_done,
  input  logic         hd_half,
  input  logic [13:0]  hd_info_bits,
  output logic [1:0]   hd_busy,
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

  import ds_fec_pkg::*;

  localparam logic [13:0] FULL_INFO = 14'(BCH_INFO);
  localparam logic [6:0]  LAST_WORD = 7'((BCH_INFO + BCH_PARITY - 1) / 128);
  localparam logic [5:0]  PARITY_GROUPS = 6'(BCH_PARITY / 4);

  typedef enum logic [3:0] {
    IDLE,
    SYNDROME,
    LOCATE,
    SCALE_PARITY,
    PARITY,
    SCALE_INFO,
    INFO,
    DRAIN,
    OUTPUT
  } state_t;

  state_t state;
  logic        half;
  logic [13:0] stored_info [2];
  logic [13:0] info_bits;

  logic         read_request;
  logic [7:0]   read_address;
  logic         read_grant;
  logic         read_valid;
  logic [127:0] read_data;

  logic        syndrome_request;
  logic [6:0]  syndrome_word;
  logic [6:0]  consume_word;
  logic [2:0]  slice;
  logic        word_held;
  logic        word_ready;
  logic        syndrome_step;
  logic        last_slice;
  logic        syndrome_shift;
  logic [13:0] first_syndrome;

  logic              locator_start;
  logic              locator_ready;
  logic              prepare;
  logic              segment;
  logic              search_step;
  logic [12:0][13:0] coefficient;
  logic [12:0][13:0] stepped;
  logic [4:0]        length;

  logic        evaluate;
  logic [13:0] position;
  logic [13:0] remaining;
  logic [5:0]  group;
  logic [2:0]  valid_count;
  logic [3:0]  root_count;
  logic [3:0]  stored_count;
  logic [13:0] error_position;
  logic        error_pop;
  logic        chien_idle;

  logic        output_start;
  logic        output_active;
  logic        output_request;
  logic [6:0]  output_word;
  logic        output_final;
  logic        success;

  // Track both halves of the memory
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (reset)
        hd_busy[h] <= 1'b0;
      else if (hd_done && hd_half == 1'(h))
        hd_busy[h] <= 1'b1;
      else if (state == OUTPUT && read_grant && output_final && half == 1'(h))
        hd_busy[h] <= 1'b0;
    end

    if (hd_done)
      stored_info[hd_half] <= hd_info_bits;

    if (reset)
      half <= 1'b0;
    else if (state == OUTPUT && read_grant && output_final)
      half <= !half;
  end

  ds_fec_hd_mem u_hd (
    .clk          (clk),
    .reset        (reset),
    .hd_write     (hd_write),
    .hd_address   (hd_address),
    .hd_data      (hd_data),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  assign read_request = (state == SYNDROME) ? syndrome_request : output_request;
  assign read_address = {half, (state == SYNDROME) ? syndrome_word : output_word};

  // Sequence one codeword
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      locator_start <= 1'b0;
    end else begin
      locator_start <= 1'b0;
      case (state)
        IDLE:
          if (hd_busy[half])
            state <= SYNDROME;
        SYNDROME:
          if (syndrome_step && last_slice && consume_word == LAST_WORD) begin
            state <= LOCATE;
            locator_start <= 1'b1;
          end
        LOCATE:
          if (prepare)
            state <= SCALE_PARITY;
        SCALE_PARITY:
          if (locator_ready)
            state <= PARITY;
        PARITY:
          if (prepare)
            state <= SCALE_INFO;
        SCALE_INFO:
          if (locator_ready)
            state <= INFO;
        INFO:
          if (remaining <= 14'd4)
            state <= DRAIN;
        DRAIN:
          if (chien_idle)
            state <= OUTPUT;
        OUTPUT:
          if (!output_active)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Take K, reading 0 or more than 14232 as 14232
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (stored_info[half] == 14'd0 || stored_info[half] > FULL_INFO)
        info_bits <= FULL_INFO;
      else
        info_bits <= stored_info[half];
    end
  end

  // Fetch the words for the syndromes, one ahead
  assign word_ready = read_valid || word_held;
  assign syndrome_step = (state == SYNDROME) && word_ready;
  assign last_slice = (consume_word == LAST_WORD) ? (slice == 3'd3) : (slice == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      syndrome_request <= 1'b0;
      word_held <= 1'b0;
    end else if (state == IDLE) begin
      syndrome_request <= hd_busy[half];
      syndrome_word <= '0;
      consume_word <= '0;
      slice <= '0;
      word_held <= 1'b0;
    end else if (state == SYNDROME) begin
      if (read_grant)
        syndrome_request <= 1'b0;
      if (read_grant)
        syndrome_word <= syndrome_word + 7'd1;
      if (syndrome_step) begin
        slice <= last_slice ? 3'd0 : slice + 3'd1;
        if (last_slice)
          consume_word <= consume_word + 7'd1;
        if (slice == 3'd5 && consume_word != LAST_WORD)
          syndrome_request <= 1'b1;
      end
      word_held <= word_ready && !(syndrome_step && last_slice);
    end else begin
      word_held <= 1'b0;
    end
  end

  ds_fec_bch_syndrome u_syndrome (
    .clk   (clk),
    .clear (state == IDLE),
    .step  (syndrome_step),
    .word  (read_data),
    .slice (slice),
    .shift (syndrome_shift),
    .first (first_syndrome)
  );

  // Find the locator and step it through the search
  assign prepare = (state == LOCATE && locator_ready && !locator_start)
                || (state == PARITY && group == PARITY_GROUPS - 6'd1);
  assign segment = (state == PARITY);
  assign search_step = (state == PARITY) || (state == INFO);

  ds_fec_bch_locator u_locator (
    .clk            (clk),
    .reset          (reset),
    .start          (locator_start),
    .syndrome       (first_syndrome),
    .syndrome_shift (syndrome_shift),
    .prepare        (prepare),
    .segment        (segment),
    .step           (search_step),
    .stepped        (stepped),
    .coefficient    (coefficient),
    .length         (length),
    .ready          (locator_ready)
  );

  // Search the parity positions, then positions 0..K-1
  always_ff @(posedge clk) begin
    if (state == SCALE_PARITY)
      group <= '0;
    else if (state == PARITY)
      group <= group + 6'd1;

    if (state == SCALE_INFO) begin
      position <= '0;
      remaining <= info_bits;
    end else if (state == INFO) begin
      position <= position + 14'd4;
      remaining <= remaining - 14'd4;
    end
  end

  assign evaluate = (state == PARITY) || (state == INFO);
  assign valid_count = (state == INFO && remaining < 14'd4) ? remaining[2:0] : 3'd4;

  ds_fec_bch_chien u_chien (
    .clk          (clk),
    .reset        (reset),
    .clear        (state == IDLE),
    .coefficient  (coefficient),
    .stepped      (stepped),
    .evaluate     (evaluate),
    .info         (state == INFO),
    .base         (position),
    .valid_count  (valid_count),
    .root_count   (root_count),
    .stored_count (stored_count),
    .head         (error_position),
    .pop          (error_pop),
    .idle         (chien_idle)
  );

  // Accept the correction when the roots match the register length
  assign success = (length <= 5'd12) && (root_count == length[3:0]);
  assign output_start = (state == DRAIN) && chien_idle;

  ds_fec_mac_out u_mac_out (
    .clk            (clk),
    .reset          (reset),
    .start          (output_start),
    .info_bits      (info_bits),
    .success        (success),
    .corrected      (length[3:0]),
    .active         (output_active),
    .read_request   (output_request),
    .read_word      (output_word),
    .read_final     (output_final),
    .read_grant     (read_grant && state == OUTPUT),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .error_count    (stored_count),
    .error_position (error_position),
    .error_pop      (error_pop),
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
