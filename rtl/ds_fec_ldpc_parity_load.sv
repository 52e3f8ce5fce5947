// Parity load rearrangement

module ds_fec_ldpc_parity_load
  import ds_fec_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        start,
  input  logic                        read_valid,
  input  logic [LANES*LLR_BITS-1:0]   read_data,
  output logic                        write_valid,
  output logic [5:0]                  write_block,
  output logic [$clog2(WORDS)-1:0]    write_word,
  output logic [LANES*LLR_BITS-1:0]   write_data
);

  localparam int PARITY_BLOCKS = COLUMNS - INFO_COLUMNS;
  localparam int CHUNK_LANES   = LANES / PARITY_BLOCKS;
  localparam int CELL_BITS     = CHUNK_LANES * LLR_BITS;
  localparam int WORD_BITS     = $clog2(WORDS);
  localparam int POSITION_BITS = $clog2((PARITY_BLOCKS + 1) * WORDS);

  // Stop on lane counts whose parity words do not split into whole chunks
  if (LANES % PARITY_BLOCKS != 0 || LANES * WORDS != BLOCK_BITS || WORDS < 2) begin : g_lanes_check
    $fatal(1, "ds_fec_ldpc_parity_load: LANES must be a multiple of 5 that splits a block into two or more words");
  end

  // Each cell holds the values that one chunk gives one output word. A group written by rows
  // (chunk c in row c, output word i in column i) is read by columns, and the next group is
  // written by columns into the cells those reads free, then read by rows. The two orders
  // alternate, so a back-to-back stream needs no second buffer.
  logic [CELL_BITS-1:0]       store [PARITY_BLOCKS][PARITY_BLOCKS];
  logic [CELL_BITS-1:0]       part [PARITY_BLOCKS];
  logic [PARITY_BLOCKS-1:0]   write_row;
  logic [PARITY_BLOCKS-1:0]   write_column;
  logic [WORD_BITS-1:0]       chanbuf_word;
  logic [PARITY_BLOCKS-1:0]   read_row;
  logic [PARITY_BLOCKS-1:0]   read_column;
  logic [POSITION_BITS-1:0]   position;
  logic [CELL_BITS-1:0]       picked [PARITY_BLOCKS];
  logic                       group_done;

  // Split the input word into the lane positions of each output word
  for (genvar index = 0; index < PARITY_BLOCKS; index++) begin : g_part
    for (genvar slot = 0; slot < CHUNK_LANES; slot++) begin : g_slot
      assign part[index][slot*LLR_BITS +: LLR_BITS] = read_data[(PARITY_BLOCKS*slot + index)*LLR_BITS +: LLR_BITS];
    end
  end

  // Fill the cells
  for (genvar row = 0; row < PARITY_BLOCKS; row++) begin : g_row
    for (genvar column = 0; column < PARITY_BLOCKS; column++) begin : g_column
      always_ff @(posedge clk) begin
        if (read_valid && (write_row[row] || write_column[column])) begin
          store[row][column] <= write_row[row] ? part[column] : part[row];
        end
      end
    end
  end

  // Step through the chunks and the channel-buffer words
  assign group_done = read_valid && (write_row[PARITY_BLOCKS-1] || write_column[PARITY_BLOCKS-1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row    <= PARITY_BLOCKS'(1);
      write_column <= '0;
      chanbuf_word <= '0;
    end else if (start) begin
      // Keep the order of a cut group, because the reads of the group before it can still be running
      write_row    <= (write_column != '0) ? '0 : PARITY_BLOCKS'(1);
      write_column <= (write_column != '0) ? PARITY_BLOCKS'(1) : '0;
      chanbuf_word <= '0;
    end else if (group_done) begin
      write_row    <= write_row[PARITY_BLOCKS-1] ? '0 : PARITY_BLOCKS'(1);
      write_column <= write_row[PARITY_BLOCKS-1] ? PARITY_BLOCKS'(1) : '0;
      chanbuf_word <= (chanbuf_word == WORD_BITS'(WORDS - 1)) ? '0 : chanbuf_word + 1'b1;
    end else if (read_valid) begin
      write_row    <= write_row << 1;
      write_column <= write_column << 1;
    end
  end

  // Start the reads of a finished group, in the order it was written
  always_ff @(posedge clk) begin
    if (reset) begin
      read_row    <= '0;
      read_column <= '0;
    end else if (group_done) begin
      read_row    <= write_row[PARITY_BLOCKS-1] ? PARITY_BLOCKS'(1) : '0;
      read_column <= write_row[PARITY_BLOCKS-1] ? '0 : PARITY_BLOCKS'(1);
    end else begin
      read_row    <= read_row << 1;
      read_column <= read_column << 1;
    end
  end

  // Pick each chunk's cell of the word being read
  always_comb begin
    for (int chunk = 0; chunk < PARITY_BLOCKS; chunk++) begin
      picked[chunk] = '0;
      for (int index = 0; index < PARITY_BLOCKS; index++) begin
        picked[chunk] |= {CELL_BITS{read_row[index]}} & store[chunk][index];
        picked[chunk] |= {CELL_BITS{read_column[index]}} & store[index][chunk];
      end
    end
  end

  // Register the output word and its place in the APP memory
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (read_row | read_column) != '0;
    end
    if (group_done) begin
      position <= POSITION_BITS'(chanbuf_word);
    end else if ((read_row | read_column) != '0) begin
      position <= position + POSITION_BITS'(WORDS);
    end
    write_block <= 6'(INFO_COLUMNS) + 6'(position % PARITY_BLOCKS);
    write_word  <= WORD_BITS'(position / PARITY_BLOCKS);
    for (int chunk = 0; chunk < PARITY_BLOCKS; chunk++) begin
      write_data[chunk*CELL_BITS +: CELL_BITS] <= picked[chunk];
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(start && read_valid))
        else $error("parity load start in the cycle of a read");
    end
  end

endmodule
