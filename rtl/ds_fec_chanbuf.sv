// Channel LLR buffer

module ds_fec_chanbuf
  import ds_fec_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       write_request,
  input  logic [5:0]                 write_block,
  input  logic [WORD_BITS-1:0]       write_word,
  input  logic [LANES*LLR_BITS-1:0]  write_data,
  input  logic [13:0]                write_info_bits,
  output logic                       write_accept,
  output logic                       cb_cw_ready,
  output logic [13:0]                cb_cw_info_bits,
  input  logic                       load_start,
  input  logic                       load_read,
  input  logic [5:0]                 load_block,
  input  logic [WORD_BITS-1:0]       load_word,
  output logic [LANES*LLR_BITS-1:0]  load_data
);

  localparam int DATA_BITS = LANES * LLR_BITS;

  // Stop on words that overflow the macros
  if (DATA_BITS > 256 || (COLUMNS + 1) / 2 * WORDS > 256) begin : g_size_check
    $fatal(1, "ds_fec_chanbuf: the channel LLRs of a codeword do not fit two 256x256 macros");
  end

  logic [COLUMNS-1:0] occupied;
  logic               block_free;
  logic               read_even;
  logic               read_odd;
  logic               write_even;
  logic               write_odd;
  logic               even_enable;
  logic               even_write;
  logic [7:0]         even_address;
  logic               odd_enable;
  logic               odd_write;
  logic [7:0]         odd_address;
  logic [7:0]         write_address;
  logic [7:0]         load_address;
  logic [255:0]       ram_write_data;
  logic [255:0]       even_data;
  logic [255:0]       odd_data;
  logic               read_issued;
  logic               issued_odd;
  logic               return_valid;
  logic               return_odd;
  logic               last_write;

  // Look up the block being filled
  // The lookup is one cycle old. That is safe because the block changes at least one
  // cycle before its first write request, and a stale value can only read as occupied.
  always_ff @(posedge clk) begin
    block_free <= ~occupied[write_block];
  end

  // Give the load priority
  assign read_even    = load_read & ~load_block[0];
  assign read_odd     = load_read & load_block[0];
  assign write_accept = write_request & block_free & (write_block[0] ? ~read_odd : ~read_even);
  assign write_even   = write_accept & ~write_block[0];
  assign write_odd    = write_accept & write_block[0];

  // Place block c at word (c / 2) * WORDS of its macro
  assign write_address = 8'(write_block[5:1] * WORDS) + 8'(write_word);
  assign load_address  = 8'(load_block[5:1] * WORDS) + 8'(load_word);

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      even_enable <= 1'b0;
      even_write  <= 1'b0;
      odd_enable  <= 1'b0;
      odd_write   <= 1'b0;
    end else begin
      even_enable <= read_even | write_even;
      even_write  <= write_even;
      odd_enable  <= read_odd | write_odd;
      odd_write   <= write_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (read_even | write_even)
      even_address <= write_even ? write_address : load_address;
    if (read_odd | write_odd)
      odd_address <= write_odd ? write_address : load_address;
  end

  // Write data comes straight from the transposer, which holds it for the write cycle
  assign ram_write_data = {{(256-DATA_BITS){1'b0}}, write_data};

  ds_fec_sram_256x256 u_ram_even (
    .clk        (clk),
    .enable     (even_enable),
    .write      (even_write),
    .address    (even_address),
    .write_data (ram_write_data),
    .read_data  (even_data)
  );

  ds_fec_sram_256x256 u_ram_odd (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (odd_write),
    .address    (odd_address),
    .write_data (ram_write_data),
    .read_data  (odd_data)
  );

  // Return the load data two cycles after the request
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued  <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_issued  <= load_read;
      return_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read)
      issued_odd <= load_block[0];
    if (read_issued)
      return_odd <= issued_odd;
    if (return_valid)
      load_data <= return_odd ? odd_data[DATA_BITS-1:0] : even_data[DATA_BITS-1:0];
  end

  // Track blocks that hold data not yet loaded
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      for (int block = 0; block < COLUMNS; block++) begin
        if (load_read && load_word == WORD_BITS'(WORDS - 1) && load_block == 6'(block))
          occupied[block] <= 1'b0;
        else if (write_accept && write_word == WORD_BITS'(WORDS - 1) && write_block == 6'(block))
          occupied[block] <= 1'b1;
      end
    end
  end

  // Announce a complete codeword
  always_ff @(posedge clk) begin
    if (reset) begin
      last_write  <= 1'b0;
      cb_cw_ready <= 1'b0;
    end else begin
      last_write <= write_accept && write_word == WORD_BITS'(WORDS - 1) && write_block == 6'(COLUMNS-1);
      if (last_write)
        cb_cw_ready <= 1'b1;
      else if (load_start)
        cb_cw_ready <= 1'b0;
    end
  end

  // Take K with the delayed last write
  // The store only reopens at the last accept, so the next codeword's K can
  // reach write_info_bits one edge after it at the earliest.
  always_ff @(posedge clk) begin
    if (reset)
      cb_cw_info_bits <= '0;
    else if (last_write)
      cb_cw_info_bits <= write_info_bits;
  end

endmodule
