// Top-level wiring testbench for the register port and the through bus

`timescale 1ps / 1ps

module top_tb;

  localparam int CORE_PERIOD = 890;
  localparam int CFG_PERIOD  = 5000;
  localparam int CYCLES      = 6000;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         thru_in_valid = 1'b0;
  logic [255:0] thru_in_data = '0;
  logic [15:0]  thru_in_side = '0;
  logic         thru_out_valid;
  logic [255:0] thru_out_data;
  logic [15:0]  thru_out_side;
  logic [15:0]  scan_out;
  logic         sc_ready;
  logic         mac_valid;
  logic [63:0]  mac_data;
  logic         mac_first;
  logic         mac_last;
  logic [3:0]   mac_corrected;
  logic         mac_failed;

  int errors = 0;
  int seed;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

  ds_fec u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .sc_valid        (1'b0),
    .sc_ready        (sc_ready),
    .sc_i            (12'd0),
    .sc_q            (12'd0),
    .sc_reliability  (8'd0),
    .sc_profile      (2'd0),
    .sc_index        (13'd0),
    .sc_cw_start     (1'b0),
    .sc_cw_info_bits (14'd0),
    .mac_valid       (mac_valid),
    .mac_ready       (1'b1),
    .mac_data        (mac_data),
    .mac_first       (mac_first),
    .mac_last        (mac_last),
    .mac_corrected   (mac_corrected),
    .mac_failed      (mac_failed),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .thru_in_valid   (thru_in_valid),
    .thru_in_data    (thru_in_data),
    .thru_in_side    (thru_in_side),
    .thru_out_valid  (thru_out_valid),
    .thru_out_data   (thru_out_data),
    .thru_out_side   (thru_out_side),
    .scan_enable     (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors > 20) begin
      $display("FAIL top_tb: too many errors");
      $finish(1);
    end
  endtask

  // Through-bus scoreboard, two edges of latency whatever the resets do
  logic         history_valid [CYCLES + 8];
  logic [255:0] history_data [CYCLES + 8];
  logic [15:0]  history_side [CYCLES + 8];
  int           cycle = 0;
  int           words_in = 0;
  int           words_out = 0;
  logic         streaming = 1'b0;

  always @(posedge core_clk) begin
    if (streaming) begin
      #1;
      history_valid[cycle] = cycle < CYCLES && $urandom_range(3, 0) != 0;
      history_data[cycle]  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, cycle};
      history_side[cycle]  = 16'($urandom);
      thru_in_valid = history_valid[cycle];
      thru_in_data  = history_data[cycle];
      thru_in_side  = history_side[cycle];
      if (thru_in_valid) words_in++;
      cycle++;
    end
  end

  always @(negedge core_clk) begin
    if (scan_out !== 16'd0) fail("scan_out not tied low");
    if (streaming && cycle >= 3) begin
      if (thru_out_valid !== history_valid[cycle - 3]) begin
        fail($sformatf("thru_out_valid %b in cycle %0d", thru_out_valid, cycle));
      end else if (thru_out_valid && (thru_out_data !== history_data[cycle - 3] ||
                                      thru_out_side !== history_side[cycle - 3])) begin
        fail($sformatf("through-bus word wrong in cycle %0d", cycle));
      end
      if (thru_out_valid === 1'b1) words_out++;
    end
  end

  // Register master
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int   cycles;
    logic acked;
    cycles    = 0;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    acked = 1'b0;
    while (!acked) begin
      @(negedge cfg_clk);
      acked = cfg_ack === 1'b1;
      rdata = cfg_rdata;
      @(posedge cfg_clk);
      #1;
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("no cfg_ack for address %h", address));
        break;
      end
    end
    cfg_req = 1'b0;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected);
    logic [31:0] rdata;
    transfer(1'b0, address, 32'd0, rdata);
    if ((rdata & mask) !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", address, rdata, expected));
    end
  endtask

  initial begin
    logic [31:0] rdata;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("[top_tb] seed %0d", seed);
    void'($urandom(seed));

    $display("[top_tb] power-up reset");
    #(20 * CFG_PERIOD);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    #(10 * CFG_PERIOD);
    @(posedge cfg_clk);
    #1;

    $display("[top_tb] register port");
    expect_register(16'h0000, 32'hFFFF_FFFF, 32'h0FEC_0001);
    expect_register(16'h0004, 32'h0000_0001, 32'd0);
    transfer(1'b0, 16'h0080, 32'd0, rdata);
    transfer(1'b1, 16'h0010, 32'h0000_0005, rdata);
    transfer(1'b1, 16'h0020, 32'h0000_0000, rdata);
    transfer(1'b1, 16'h0040, 32'd0, rdata);
    $display("[top_tb] commit through the input unit done");

    $display("[top_tb] status in a core reset");
    core_rst_n = 1'b0;
    #(10 * CFG_PERIOD);
    @(posedge cfg_clk);
    #1;
    expect_register(16'h0004, 32'h0000_0001, 32'd1);
    core_rst_n = 1'b1;
    #(10 * CFG_PERIOD);
    expect_register(16'h0004, 32'h0000_0001, 32'd0);

    $display("[top_tb] through bus across resets");
    streaming = 1'b1;
    fork
      begin
        repeat (6) begin
          #($urandom_range(400, 50) * CORE_PERIOD);
          core_rst_n = 1'b0;
          #(8 * CORE_PERIOD);
          core_rst_n = 1'b1;
        end
      end
      begin
        repeat (2) begin
          #($urandom_range(400, 50) * CORE_PERIOD);
          cfg_rst_n = 1'b0;
          #(8 * CFG_PERIOD);
          cfg_rst_n = 1'b1;
        end
      end
    join
    wait (cycle >= CYCLES + 4);
    streaming = 1'b0;
    @(negedge core_clk);
    thru_in_valid = 1'b0;

    $display("[top_tb] %0d through-bus words in, %0d out over %0d cycles", words_in, words_out, cycle);
    if (words_out != words_in) fail("through-bus word count differs");
    $display("top_tb: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $finish(1);
    $finish(0);
  end

endmodule
