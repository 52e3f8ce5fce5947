// BCH unit testbench

`timescale 1ns / 1ps

module bch_unit_tb;

  localparam int MAX_CODEWORDS = 200;
  localparam int MAX_BEATS = 30000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         hd_write = 1'b0;
  logic [7:0]   hd_address = '0;
  logic [127:0] hd_data = '0;
  logic         hd_done = 1'b0;
  logic         hd_half = 1'b0;
  logic [13:0]  hd_info_bits = '0;
  logic [1:0]   hd_busy;
  logic         mac_valid;
  logic         mac_ready = 1'b0;
  logic [63:0]  mac_data;
  logic         mac_first;
  logic         mac_last;
  logic [3:0]   mac_corrected;
  logic         mac_failed;
  logic         stat_codeword;
  logic         stat_failed;
  logic [3:0]   stat_corrected;

  always #0.4444 clk = !clk;

  ds_fec_bch u_bch (
    .clk            (clk),
    .reset          (reset),
    .hd_write       (hd_write),
    .hd_address     (hd_address),
    .hd_data        (hd_data),
    .hd_done        (hd_done),
    .hd_half        (hd_half),
    .hd_info_bits   (hd_info_bits),
    .hd_busy        (hd_busy),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .mac_data       (mac_data),
    .mac_first      (mac_first),
    .mac_last       (mac_last),
    .mac_corrected  (mac_corrected),
    .mac_failed     (mac_failed),
    .stat_codeword  (stat_codeword),
    .stat_failed    (stat_failed),
    .stat_corrected (stat_corrected)
  );

  // Vectors from the runner
  logic [127:0] hd_words [MAX_CODEWORDS * 113];
  logic [31:0]  codeword_info [MAX_CODEWORDS];
  logic [71:0]  expected [MAX_BEATS];
  int           codeword_beats [MAX_CODEWORDS];
  int           codewords;
  int           beats;
  int           ready_percent;
  int           write_percent;
  int           gap;
  int           reset_codeword;
  int           reset_beat;
  string        directory;

  int  errors = 0;
  int  beat_index = 0;
  int  received_codewords = 0;
  int  stat_codewords = 0;
  int  stat_failures = 0;
  int  stat_sum = 0;
  int  expected_failures = 0;
  int  expected_sum = 0;
  longint cycle = 0;
  longint done_cycle [MAX_CODEWORDS];
  longint worst_latency = 0;
  longint total_latency = 0;
  int  beat_in_codeword = 0;
  int  output_codeword = 0;
  bit  reset_done = 1'b0;
  bit  in_reset_skip = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Show progress and stop a hung run
  always @(posedge clk) begin
    if (cycle % 100000 == 0 && cycle != 0) begin
      $display("  cycle %0d, %0d beats checked, state %0d", cycle, beat_index, u_bch.state);
      $fflush;
    end
    if (cycle > 5000000) begin
      $display("FAIL bch unit: no end after %0d cycles", cycle);
      $finish;
    end
  end

  function automatic int percent();
    return $urandom_range(99, 0);
  endfunction

  // Check one accepted beat against the expected stream
  task automatic check_beat();
    logic [71:0] got;
    got = {2'b0, mac_first, mac_last, mac_failed, mac_corrected, 1'b0, mac_data};
    if (beat_index >= beats) begin
      $display("ERROR: beat past the expected stream: %h", got);
      errors++;
      return;
    end
    if (got !== expected[beat_index]) begin
      if (errors < 20)
        $display("ERROR: codeword %0d beat %0d: got %h expected %h", output_codeword, beat_in_codeword, got,
                 expected[beat_index]);
      errors++;
    end
    beat_index++;
    beat_in_codeword++;
    if (mac_last) begin
      longint latency = cycle - done_cycle[output_codeword];
      if (latency > worst_latency)
        worst_latency = latency;
      total_latency += latency;
      received_codewords++;
      if (received_codewords % 10 == 0 || received_codewords == codewords)
        $display("  %0d codewords out, last latency %0d cycles", received_codewords, latency);
      output_codeword++;
      beat_in_codeword = 0;
    end
  endtask

  // MAC side: random ready, hold check, compare
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [71:0]  last_beat;

  always @(posedge clk) begin
    if (!reset) begin
      if (last_valid && !last_ready && !in_reset_skip) begin
        if (!mac_valid || {mac_first, mac_last, mac_failed, mac_corrected, mac_data} !== last_beat) begin
          $display("ERROR: beat changed while mac_ready was low");
          errors++;
        end
      end
      if (mac_valid && mac_ready) begin
        if (in_reset_skip && !mac_first) begin
          $display("ERROR: beat of a dropped codeword after reset");
          errors++;
        end else begin
          in_reset_skip = 1'b0;
          check_beat();
        end
      end
      if (stat_codeword) begin
        stat_codewords++;
        stat_failures += stat_failed;
        stat_sum += stat_corrected;
      end
    end
    last_valid <= mac_valid && !reset;
    last_ready <= mac_ready;
    last_beat <= {mac_first, mac_last, mac_failed, mac_corrected, mac_data};
    mac_ready <= (percent() < ready_percent);
  end

  // Core side: write a codeword into a free half, then signal done
  task automatic send_codeword(int index, bit half);
    while (hd_busy[half])
      @(posedge clk);
    for (int word = 0; word < 113; word++) begin
      while (percent() >= write_percent) begin
        hd_write <= 1'b0;
        @(posedge clk);
      end
      hd_write <= 1'b1;
      hd_address <= {half, 7'(word)};
      hd_data <= hd_words[index * 113 + word];
      @(posedge clk);
    end
    hd_write <= 1'b0;
    hd_done <= 1'b1;
    hd_half <= half;
    hd_info_bits <= codeword_info[index][13:0];
    @(posedge clk);
    done_cycle[index] = cycle - 1;
    hd_done <= 1'b0;
    repeat (gap) @(posedge clk);
  endtask

  // Assert reset in the middle of a codeword's output
  task automatic reset_in_output();
    wait (output_codeword == reset_codeword && beat_in_codeword >= reset_beat);
    @(posedge clk);
    $display("  reset at beat %0d of codeword %0d", beat_in_codeword, output_codeword);
    reset <= 1'b1;
    repeat (10) @(posedge clk);
    in_reset_skip = 1'b1;
    beat_index = 0;
    for (int n = 0; n <= reset_codeword; n++)
      beat_index += codeword_beats[n];
    output_codeword = reset_codeword + 1;
    beat_in_codeword = 0;
    reset <= 1'b0;
    reset_done = 1'b1;
  endtask

  initial begin
    int file;
    int status;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("ERROR: +vectors=<directory> missing");
      $finish;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("write=%d", write_percent)) write_percent = 40;
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (!$value$plusargs("reset_codeword=%d", reset_codeword)) reset_codeword = -1;
    if (!$value$plusargs("reset_beat=%d", reset_beat)) reset_beat = 100;

    file = $fopen({directory, "/info.txt"}, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s/info.txt", directory);
      $finish;
    end
    status = $fscanf(file, "%d %d", codewords, beats);
    for (int n = 0; n < codewords; n++)
      status = $fscanf(file, "%d %d", codeword_info[n], codeword_beats[n]);
    $fclose(file);
    $readmemh({directory, "/hd.hex"}, hd_words);
    $readmemh({directory, "/mac.hex"}, expected);
    for (int n = 0; n < codewords; n++) begin
      if (codeword_info[n] == 0 || codeword_info[n] > 14232)
        codeword_info[n] = 14232;
    end
    $fflush;
    $display("bch unit: %0d codewords, %0d beats, ready %0d%%, write %0d%%, gap %0d", codewords, beats,
             ready_percent, write_percent, gap);

    repeat (12) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    fork
      if (reset_codeword >= 0)
        reset_in_output();
    join_none

    // Half 0 after reset, then alternate
    begin
      bit half = 1'b0;
      for (int n = 0; n < codewords; n++) begin
        if (reset_codeword >= 0 && n == reset_codeword + 1) begin
          wait (reset_done);
          half = 1'b0;
        end
        send_codeword(n, half);
        half = !half;
      end
    end

    fork
      wait (beat_index >= beats);
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR: timeout, %0d of %0d beats", beat_index, beats);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);

    if (stat_codewords != received_codewords) begin
      $display("ERROR: stat_codeword counted %0d, MAC took %0d", stat_codewords, received_codewords);
      errors++;
    end
    $display("  stat: %0d codewords, %0d failed, %0d corrected bits", stat_codewords, stat_failures, stat_sum);
    if (received_codewords > 0)
      $display("FIGURE bch_latency_worst %0d", worst_latency);
    if (received_codewords > 0)
      $display("FIGURE bch_latency_mean %0d", total_latency / received_codewords);
    if (errors == 0)
      $display("PASS bch unit");
    else
      $display("FAIL bch unit: %0d errors", errors);
    $finish;
  end

endmodule
