// Hard-decision output pass

module ds_fec_output_pass
  import ds_fec_pkg::*;
  import ds_fec_schedule_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 start,
  input  logic [13:0]          info_bits,
  input  logic                 plane_valid,
  input  logic [WORD_BITS-1:0] plane_word,
  input  logic [LANES*APP_BITS-1:0] plane,
  input  logic [1:0]           hd_busy,
  output logic                 ready,
  output logic                 hd_write,
  output logic [7:0]           hd_address,
  output logic [127:0]         hd_data,
  output logic                 hd_done,
  output logic                 hd_half,
  output logic [13:0]          hd_info_bits
);

  localparam int BLOCK_BYTES   = BLOCK_BITS / 8;
  localparam int PENDING_BYTES = BLOCK_BYTES + 15;
  localparam int PENDING_WIDTH = PENDING_BYTES * 8;
  localparam int HD_WORDS      = (LDPC_INFO + 127) / 128;

  logic [BLOCK_BITS-1:0]      block;
  logic                       merge;
  logic [3:0]                 offset;
  logic [PENDING_WIDTH-1:0]   pending;
  logic [PENDING_WIDTH-1:0]   shifted;
  logic [5:0]                 count;
  logic [5:0]                 count_next;
  logic [5:0]                 blocks;
  logic [6:0]                 words;
  logic                       half;
  logic                       flush_next;
  logic                       write_next;

  assign ready = !hd_busy[half];

  // Collect the hard decisions of a block in natural order. An absent bit (-64) reads as 0.
  always_ff @(posedge clk) begin
    for (int word = 0; word < WORDS; word++) begin
      if (plane_valid && plane_word == WORD_BITS'(word)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          block[word + WORDS*lane] <= plane[lane*APP_BITS + APP_BITS - 1]
                                      && plane[lane*APP_BITS +: APP_BITS-1] != 0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge <= 1'b0;
    end else begin
      merge <= plane_valid && plane_word == WORD_BITS'(WORDS - 1);
    end
  end

  // Shift the block to the byte where the previous one ended
  always_comb begin
    shifted = PENDING_WIDTH'(block);
    for (int stage = 0; stage < 4; stage++) begin
      if (offset[stage]) begin
        shifted = shifted << (8 << stage);
      end
    end
  end

  // Count pending bytes and decide the next write
  always_comb begin
    count_next = count;
    if (merge) begin
      count_next = count_next + 6'(BLOCK_BYTES);
    end
    if (hd_write) begin
      count_next = (count_next > 16) ? count_next - 6'd16 : 6'd0;
    end
    flush_next = (blocks + 6'(merge)) == 6'(INFO_COLUMNS);
    write_next = (count_next >= 16) || (flush_next && count_next != 0);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending <= '0;
    end else if (hd_write) begin
      pending <= pending >> 128;
    end else if (merge) begin
      pending <= pending | shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count        <= '0;
      offset       <= '0;
      blocks       <= 6'(INFO_COLUMNS);
      words        <= '0;
      half         <= 1'b0;
      hd_write     <= 1'b0;
      hd_done      <= 1'b0;
      hd_half      <= 1'b0;
      hd_info_bits <= '0;
    end else begin
      hd_done <= 1'b0;
      if (start) begin
        count        <= '0;
        offset       <= '0;
        blocks       <= '0;
        words        <= '0;
        hd_write     <= 1'b0;
        hd_half      <= half;
        hd_info_bits <= info_bits;
      end else begin
        count    <= count_next;
        hd_write <= write_next;
        if (merge) begin
          offset <= offset + 4'(BLOCK_BYTES % 16);
          blocks <= blocks + 1'b1;
        end
        if (hd_write) begin
          words <= words + 1'b1;
          if (words == 7'(HD_WORDS - 1)) begin
            hd_done <= 1'b1;
            half    <= !half;
          end
        end
      end
    end
  end

  assign hd_address = {hd_half, words};
  assign hd_data    = pending[127:0];

  // Check that a merge never meets a pending write
  always_ff @(posedge clk) begin
    if (!reset && merge) begin
      assert (!hd_write && count < 16)
        else $error("output pass merged a block while a word was pending");
    end
  end

endmodule
