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
  output logic [WORD_BITS-1:0]        write_word,
  output logic [LANES*LLR_BITS-1:0]   write_data
);

  localparam int PARITY_BLOCKS = COLUMNS - INFO_COLUMNS;
  localparam int CELL_LANES    = (LANES + PARITY_BLOCKS - 1) / PARITY_BLOCKS;
  localparam int CELL_BITS     = CELL_LANES * LLR_BITS;
  localparam int POSITION_BITS = $clog2((PARITY_BLOCKS + 1) * WORDS);

  // Output word i takes value 5 k + i of the five channel-buffer words laid end to end into its
  // lane k. Chunk c's values for output word i therefore start at the lane below.
  function automatic int cell_first(int chunk, int index);
    return ((index - LANES * chunk) % PARITY_BLOCKS + PARITY_BLOCKS) % PARITY_BLOCKS;
  endfunction

  function automatic int cell_lanes(int chunk, int index);
    return (LANES - cell_first(chunk, index) + PARITY_BLOCKS - 1) / PARITY_BLOCKS;
  endfunction

  function automatic bit cells_symmetric();
    for (int chunk = 0; chunk < PARITY_BLOCKS; chunk++) begin
      for (int index = 0; index < PARITY_BLOCKS; index++) begin
        if (cell_lanes(chunk, index) != cell_lanes(index, chunk)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Stop on lane counts whose cells cannot be written by rows and by columns alike
  if (!cells_symmetric() || LANES * WORDS != BLOCK_BITS || WORDS < 2) begin : g_lanes_check
    $fatal(1, "ds_fec_ldpc_parity_load: LANES must split a block into two or more words and give cells of equal size across the diagonal");
  end

  // Cell (c, i) holds the values that chunk c gives output word i, 7 or 8 lanes at 36 lanes, and
  // has the size of cell (i, c). A group written by rows (chunk c in row c, output word i in
  // column i) is read by columns, and the next group is written by columns into the cells those
  // reads free, then read by rows. The two orders alternate, so a back-to-back stream needs no
  // second buffer.
  logic [CELL_BITS-1:0]       store [PARITY_BLOCKS][PARITY_BLOCKS];
  logic [CELL_BITS-1:0]       part [PARITY_BLOCKS][PARITY_BLOCKS];
  logic [PARITY_BLOCKS-1:0]   write_row;
  logic [PARITY_BLOCKS-1:0]   write_column;
  logic [WORD_BITS-1:0]       chanbuf_word;
  logic [PARITY_BLOCKS-1:0]   read_row;
  logic [PARITY_BLOCKS-1:0]   read_column;
  logic [POSITION_BITS-1:0]   position;
  logic [LANES-1:0][LLR_BITS-1:0] picked;
  logic                       group_done;

  // Split the input word of each chunk into the lanes of each output word
  for (genvar chunk = 0; chunk < PARITY_BLOCKS; chunk++) begin : g_part
    for (genvar index = 0; index < PARITY_BLOCKS; index++) begin : g_index
      for (genvar slot = 0; slot < CELL_LANES; slot++) begin : g_slot
        if (slot < cell_lanes(chunk, index)) begin : g_used
          localparam int LANE = cell_first(chunk, index) + PARITY_BLOCKS * slot;
          assign part[chunk][index][slot*LLR_BITS +: LLR_BITS] = read_data[LANE*LLR_BITS +: LLR_BITS];
        end else begin : g_unused
          assign part[chunk][index][slot*LLR_BITS +: LLR_BITS] = '0;
        end
      end
    end
  end

  // Fill the cells
  for (genvar row = 0; row < PARITY_BLOCKS; row++) begin : g_row
    for (genvar column = 0; column < PARITY_BLOCKS; column++) begin : g_column
      always_ff @(posedge clk) begin
        if (read_valid && (write_row[row] || write_column[column])) begin
          store[row][column] <= write_row[row] ? part[row][column] : part[column][row];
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

  // Pick each output lane from its chunk's cell, in either order
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick
    logic [PARITY_BLOCKS-1:0][LLR_BITS-1:0] choice;

    for (genvar index = 0; index < PARITY_BLOCKS; index++) begin : g_index
      localparam int VALUE = PARITY_BLOCKS * lane + index;
      localparam int CHUNK = VALUE / LANES;
      localparam int SLOT  = (VALUE % LANES - cell_first(CHUNK, index)) / PARITY_BLOCKS;
      assign choice[index] = ({LLR_BITS{read_row[index]}} & store[CHUNK][index][SLOT*LLR_BITS +: LLR_BITS])
                             | ({LLR_BITS{read_column[index]}} & store[index][CHUNK][SLOT*LLR_BITS +: LLR_BITS]);
    end

    always_comb begin
      picked[lane] = '0;
      for (int index = 0; index < PARITY_BLOCKS; index++) begin
        picked[lane] |= choice[index];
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
    write_data <= picked;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(start && read_valid))
        else $error("parity load start in the cycle of a read");
    end
  end

endmodule
