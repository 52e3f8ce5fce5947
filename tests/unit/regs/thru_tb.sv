// Through-bus testbench

`timescale 1ps / 1ps

module thru_tb;

  localparam int PERIOD = 890;
  localparam int CYCLES = 20000;

  logic         clk = 1'b0;
  logic         thru_in_valid = 1'b0;
  logic [255:0] thru_in_data = '0;
  logic [15:0]  thru_in_side = '0;
  logic         thru_out_valid;
  logic [255:0] thru_out_data;
  logic [15:0]  thru_out_side;

  logic         history_valid [CYCLES];
  logic [255:0] history_data [CYCLES];
  logic [15:0]  history_side [CYCLES];
  int           cycle = 0;
  int           words_in = 0;
  int           words_out = 0;
  int           errors = 0;
  int           seed;
  int           mode;

  always #(PERIOD / 2) clk = !clk;

  ds_fec_thru u_thru (
    .clk            (clk),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_in_side   (thru_in_side),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .thru_out_side  (thru_out_side)
  );

  // Compare every output with the input two edges earlier
  // The drive loop has already counted the current cycle at the falling edge.
  always @(negedge clk) begin
    if (cycle >= 3) begin
      if (thru_out_valid !== history_valid[cycle - 3]) begin
        errors++;
        $display("ERROR cycle %0d: thru_out_valid %b, expected %b", cycle, thru_out_valid,
                 history_valid[cycle - 3]);
      end else if (thru_out_valid && (thru_out_data !== history_data[cycle - 3] ||
                                      thru_out_side !== history_side[cycle - 3])) begin
        errors++;
        $display("ERROR cycle %0d: word %h/%h, expected %h/%h", cycle, thru_out_data[31:0],
                 thru_out_side, history_data[cycle - 3][31:0], history_side[cycle - 3]);
      end
      if (thru_out_valid === 1'b1) words_out++;
    end
    if (errors > 20) begin
      $display("FAIL thru_tb: too many errors");
      $finish(1);
    end
  end

  // Drive one numbered word
  task automatic drive(input logic valid);
    history_valid[cycle] = valid;
    history_data[cycle]  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, cycle};
    history_side[cycle]  = 16'($urandom);
    thru_in_valid = valid;
    thru_in_data  = valid ? history_data[cycle] : {8{$urandom}};
    thru_in_side  = valid ? history_side[cycle] : 16'($urandom);
    if (valid) words_in++;
  endtask

  initial begin
    int passed;
    int failed;
    int section_errors;
    logic valid;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("[thru_tb] seed %0d", seed);
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    section_errors = 0;

    // Let the unreset valid flops settle
    repeat (3) begin
      @(posedge clk);
      #1;
      drive(1'b0);
      cycle++;
    end

    // Change the valid pattern every 1000 cycles
    for (int block = 0; block < CYCLES / 1000 - 1; block++) begin
      mode = block % 5;
      $display("[thru_tb] block %0d, pattern %0d", block, mode);
      for (int index = 0; index < 1000; index++) begin
        case (mode)
          0: valid = $urandom_range(1, 0);
          1: valid = 1'b1;
          2: valid = index % 7 == 3;
          3: valid = $urandom_range(9, 0) == 0;
          default: valid = index % 2 == 0;
        endcase
        @(posedge clk);
        #1;
        drive(valid);
        cycle++;
      end
      if (errors == section_errors) passed++;
      else failed++;
      section_errors = errors;
    end

    // Flush the stages
    repeat (4) begin
      @(posedge clk);
      #1;
      drive(1'b0);
      cycle++;
    end
    @(negedge clk);

    if (words_out != words_in) begin
      errors++;
      failed++;
      $display("ERROR %0d words in, %0d words out", words_in, words_out);
    end
    $display("[thru_tb] %0d words in %0d cycles", words_in, cycle);
    $display("thru_tb: %0d passed, %0d failed", passed, failed);
    if (errors != 0) $finish(1);
    $finish(0);
  end

endmodule
