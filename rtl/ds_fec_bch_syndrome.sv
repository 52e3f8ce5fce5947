// BCH odd syndromes

module ds_fec_bch_syndrome (
  input  logic         clk,
  input  logic         clear,
  input  logic         step,
  input  logic [127:0] word,
  input  logic [2:0]   slice,
  input  logic         shift,
  output logic [13:0]  first
);

  logic [15:0] bits;
  logic [13:0] syndrome [12];

  // Select 16 bits, bit 0 is the lowest position
  assign bits = word[16*slice +: 16];

  for (genvar j = 0; j < 12; j++) begin : g_syndrome
    localparam int ROOT = 2 * j + 1;

    logic [13:0] column [16];
    logic [13:0] carried;
    logic [13:0] added;

    // Carry the sum 16 positions on
    ds_fec_bch_gf_constant #(
      .POWER (16 * ROOT)
    ) u_carry (
      .value   (syndrome[j]),
      .product (carried)
    );

    // Weigh the new bits, the lowest position has the highest power
    for (genvar k = 0; k < 16; k++) begin : g_column
      ds_fec_bch_gf_constant #(
        .POWER (ROOT * (15 - k))
      ) u_column (
        .value   (14'd1),
        .product (column[k])
      );
    end

    for (genvar row = 0; row < 14; row++) begin : g_row
      logic [15:0] mask;
      for (genvar k = 0; k < 16; k++) begin : g_bit
        assign mask[k] = column[k][row];
      end
      assign added[row] = ^(bits & mask);
    end

    always_ff @(posedge clk) begin
      if (clear)
        syndrome[j] <= '0;
      else if (step)
        syndrome[j] <= carried ^ added;
      else if (shift)
        syndrome[j] <= (j == 11) ? 14'd0 : syndrome[(j + 1) % 12];
    end
  end

  assign first = syndrome[0];

endmodule
