// BCH error locator

module ds_fec_bch_locator (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic [13:0]       syndrome,
  output logic              syndrome_shift,
  input  logic              prepare,
  input  logic              segment,
  input  logic              step,
  input  logic [12:0][13:0] stepped,
  output logic [12:0][13:0] coefficient,
  output logic [4:0]        length,
  output logic              ready
);

  typedef enum logic [2:0] {
    IDLE,
    DELTA,
    UPDATE,
    DONE,
    SCALE
  } state_t;

  state_t state;
  logic [3:0] count;
  logic [3:0] round;

  logic [13:0] locator [13];
  logic [13:0] correction [13];
  logic [13:0] window [13];
  logic [13:0] correction_delay [2];
  logic [13:0] window_delay [2];

  logic [13:0] gamma;
  logic [13:0] discrepancy;
  logic [13:0] captured;
  logic [13:0] captured_square;
  logic [13:0] scaled;
  logic [13:0] corrected;
  logic [13:0] product_locator;
  logic [13:0] product_correction;
  logic        change;
  logic        last_count;
  logic        info_segment;

  logic [13:0] start_parity [16];
  logic [13:0] start_info [16];

  assign last_count = (count == 4'd13);
  assign change = (discrepancy != 14'd0) && ({1'b0, round} >= length);

  // Multiply the locator head by the syndrome or by gamma
  ds_fec_bch_gf_multiply u_multiply_locator (
    .left    (locator[0]),
    .right   ((state == DELTA) ? window[0] : gamma),
    .product (scaled)
  );

  ds_fec_bch_gf_multiply u_multiply_correction (
    .left    (correction[0]),
    .right   (discrepancy),
    .product (corrected)
  );

  ds_fec_bch_gf_square u_square (
    .value  (captured),
    .square (captured_square)
  );

  // Search start powers: parity from position 14232, information from position 0
  for (genvar index = 0; index < 16; index++) begin : g_start
    ds_fec_bch_gf_constant #(
      .POWER (-167 * index)
    ) u_parity (
      .value   (14'd1),
      .product (start_parity[index])
    );

    ds_fec_bch_gf_constant #(
      .POWER (1983 * index)
    ) u_info (
      .value   (14'd1),
      .product (start_info[index])
    );
  end

  // Sequence the rounds
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      count <= '0;
      round <= '0;
    end else if (start) begin
      state <= DELTA;
      count <= '0;
      round <= '0;
    end else begin
      case (state)
        DELTA: begin
          count <= last_count ? 4'd0 : count + 4'd1;
          if (last_count)
            state <= UPDATE;
        end
        UPDATE: begin
          count <= last_count ? 4'd0 : count + 4'd1;
          if (last_count) begin
            round <= round + 4'd1;
            if (round == 4'd11)
              state <= DONE;
            else
              state <= DELTA;
          end
        end
        DONE: begin
          if (prepare) begin
            state <= SCALE;
            count <= '0;
          end
        end
        SCALE: begin
          count <= last_count ? 4'd0 : count + 4'd1;
          if (last_count)
            state <= DONE;
        end
        default: ;
      endcase
    end
  end

  assign ready = (state == DONE);
  assign syndrome_shift = start || (state == DELTA && last_count);

  // Accumulate the discrepancy and keep the products
  always_ff @(posedge clk) begin
    product_locator <= scaled;
    product_correction <= (state == UPDATE) ? corrected : 14'd0;

    if (state == DELTA) begin
      if (count == 4'd0)
        discrepancy <= '0;
      else
        discrepancy <= discrepancy ^ product_locator;
      if (count == round)
        captured <= window[0];
    end
  end

  // Update gamma and the register length
  always_ff @(posedge clk) begin
    if (start) begin
      gamma <= 14'd1;
      length <= '0;
    end else if (state == UPDATE && last_count) begin
      if (change) begin
        gamma <= discrepancy;
        length <= {round, 1'b1} - length;
      end
    end else if (state == DONE && prepare) begin
      gamma <= 14'd1;
    end else if (state == SCALE) begin
      gamma <= info_segment ? start_info[count + 4'd1] : start_parity[count + 4'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DONE && prepare)
      info_segment <= segment;
  end

  // Rotate the locator; the product returns one cycle late, so a pass is 14 shifts
  for (genvar index = 0; index < 13; index++) begin : g_locator
    always_ff @(posedge clk) begin
      if (start) begin
        locator[index] <= (index == 0) ? 14'd1 : 14'd0;
      end else if (state == DELTA && count != 4'd13) begin
        locator[index] <= locator[(index + 1) % 13];
      end else if (state == UPDATE || state == SCALE) begin
        locator[index] <= (index == 12) ? product_locator ^ product_correction : locator[(index + 1) % 13];
      end else if (state == DONE && step) begin
        locator[index] <= stepped[index];
      end
    end
    assign coefficient[index] = locator[index];
  end

  // Shift the correction by x^2, through two delay stages
  for (genvar index = 0; index < 13; index++) begin : g_correction
    always_ff @(posedge clk) begin
      if (start)
        correction[index] <= (index == 1) ? 14'd1 : 14'd0;
      else if (state == UPDATE && count != 4'd13)
        correction[index] <= (index == 12) ? correction_delay[1] : correction[(index + 1) % 13];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DELTA && last_count) begin
      correction_delay[0] <= '0;
      correction_delay[1] <= '0;
    end else if (state == UPDATE && count != 4'd13) begin
      correction_delay[0] <= change ? locator[0] : correction[0];
      correction_delay[1] <= correction_delay[0];
    end
  end

  // Slide the syndrome window by two, bringing in S(2r+3) and S(2r+2)
  for (genvar index = 0; index < 13; index++) begin : g_window
    always_ff @(posedge clk) begin
      if (start)
        window[index] <= (index == 0) ? syndrome : 14'd0;
      else if (state == DELTA && count != 4'd13)
        window[index] <= window[(index + 1) % 13];
      else if (state == UPDATE && count != 4'd13)
        window[index] <= (index == 12) ? window_delay[1] : window[(index + 1) % 13];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DELTA && last_count) begin
      window_delay[0] <= captured_square;
      window_delay[1] <= syndrome;
    end else if (state == UPDATE && count != 4'd13) begin
      window_delay[0] <= window[0];
      window_delay[1] <= window_delay[0];
    end
  end

endmodule
