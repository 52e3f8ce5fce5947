// Parity load testbench

`timescale 1ns / 1ps

module parity_load_tb;

  import ds_fec_pkg::*;

  localparam int DATA_BITS    = LANES * LLR_BITS;
  localparam int WORD_BITS    = $clog2(WORDS);
  localparam int INPUT_LIMIT  = 1 << 14;
  localparam int GROUP_LIMIT  = INPUT_LIMIT / 5;
  localparam int REPORT_LIMIT = 10;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  start = 1'b0;
  logic                  read_valid = 1'b0;
  logic [DATA_BITS-1:0]  read_data = '0;
  logic                  write_valid;
  logic [5:0]            write_block;
  logic [WORD_BITS-1:0]  write_word;
  logic [DATA_BITS-1:0]  write_data;

  logic [DATA_BITS-1:0]  inputs   [INPUT_LIMIT];
  logic [DATA_BITS-1:0]  expected [INPUT_LIMIT];
  logic [11:0]           place    [INPUT_LIMIT];
  logic [15:0]           sizes    [1024];
  logic [31:0]           counts   [3];
  int                    done_cycle [GROUP_LIMIT];

  int cycle;
  int errors;
  int outputs;
  int groups;
  int in_group;
  int codewords;
  int input_total;
  int output_total;
  int gap_percent;
  int start_each;
  int seed;
  int idle_cycles;
  int longest_gap;

  always #1 clk = ~clk;

  ds_fec_ldpc_parity_load u_parity_load (
    .clk         (clk),
    .reset       (reset),
    .start       (start),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .write_valid (write_valid),
    .write_block (write_block),
    .write_word  (write_word),
    .write_data  (write_data)
  );

  // Note when each group of five inputs completes
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      in_group = 0;
      if (write_valid) begin
        $display("ERROR: cycle %0d: write_valid in reset", cycle);
        errors++;
      end
    end else begin
      if (start)
        in_group = 0;
      if (read_valid) begin
        in_group++;
        if (in_group == 5) begin
          done_cycle[groups] = cycle;
          groups++;
          in_group = 0;
        end
      end
    end
  end

  // Check every output word, its place and its cycle
  always @(posedge clk) begin
    if (!reset && write_valid) begin
      if (outputs >= output_total) begin
        if (errors < REPORT_LIMIT)
          $display("ERROR: cycle %0d: output %0d beyond the %0d expected", cycle, outputs, output_total);
        errors++;
      end else begin
        if (cycle != done_cycle[outputs / 5] + 2 + outputs % 5) begin
          if (errors < REPORT_LIMIT)
            $display("ERROR: cycle %0d: output %0d expected at cycle %0d", cycle, outputs,
                     done_cycle[outputs / 5] + 2 + outputs % 5);
          errors++;
        end
        if ({write_block, 4'(write_word)} != place[outputs] || write_data != expected[outputs]) begin
          if (errors < REPORT_LIMIT) begin
            $display("ERROR: cycle %0d: output %0d at block %0d word %0d, expected %0d word %0d, data %s", cycle,
                     outputs, write_block, write_word, place[outputs][11:4], place[outputs][3:0],
                     write_data == expected[outputs] ? "right" : "wrong");
            for (int lane = 0; lane < LANES; lane++) begin
              if (write_data[lane*LLR_BITS +: LLR_BITS] != expected[outputs][lane*LLR_BITS +: LLR_BITS])
                $display("  lane %0d: %h, expected %h", lane, write_data[lane*LLR_BITS +: LLR_BITS],
                         expected[outputs][lane*LLR_BITS +: LLR_BITS]);
            end
          end
          errors++;
        end
      end
      outputs++;
    end
  end

  // Wait a random number of cycles with junk on the data input
  task automatic idle();
    int gap;
    gap = 0;
    while ($urandom_range(99, 0) < gap_percent && gap < 12) begin
      read_valid = 1'b0;
      read_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
      gap++;
      idle_cycles++;
    end
    if (gap > longest_gap)
      longest_gap = gap;
  endtask

  initial begin
    int next;
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("start=%d", start_each))
      start_each = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh({`CASE, "/read.hex"}, inputs);
    $readmemh({`CASE, "/expected.hex"}, expected);
    $readmemh({`CASE, "/place.hex"}, place);
    $readmemh({`CASE, "/sizes.hex"}, sizes);
    $readmemh({`CASE, "/counts.hex"}, counts);
    codewords = counts[0];
    input_total = counts[1];
    output_total = counts[2];
    if (codewords == 0 || input_total == 0 || output_total == 0 || ^inputs[input_total-1] === 1'bx
        || ^expected[output_total-1] === 1'bx) begin
      $display("FAIL: vectors in %s missing or short", `CASE);
      $fatal(1, "vectors");
    end
    $display("parity_load_tb: %0d lanes, %0d codewords, %0d inputs, gaps %0d%%, start %0d, seed %0d",
             LANES, codewords, input_total, gap_percent, start_each, seed);
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // Send each codeword's parity words, with a start after every cut codeword
    next = 0;
    for (int codeword = 0; codeword < codewords; codeword++) begin
      if (start_each || (codeword > 0 && sizes[codeword-1] != 5 * WORDS)) begin
        read_valid = 1'b0;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
      end
      for (int index = 0; index < sizes[codeword]; index++) begin
        idle();
        read_valid = 1'b1;
        read_data = inputs[next];
        next++;
        @(negedge clk);
      end
      $display("codeword %0d: %0d inputs sent, %0d outputs checked, %0d errors", codeword, sizes[codeword],
               outputs, errors);
    end
    read_valid = 1'b0;
    repeat (12) @(negedge clk);

    // Report
    if (outputs != output_total) begin
      $display("ERROR: %0d outputs, expected %0d", outputs, output_total);
      errors++;
    end
    $display("FIGURE idle_cycles %0d", idle_cycles);
    $display("FIGURE longest_gap %0d", longest_gap);
    if (errors == 0)
      $display("PASS: %0d outputs checked", outputs);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2 * 200_000);
    $display("FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
