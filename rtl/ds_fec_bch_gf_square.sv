// GF(2^14) squarer

module ds_fec_bch_gf_square (
  input  logic [13:0] value,
  output logic [13:0] square
);

  logic [13:0] column [14];

  // Square of x^c is alpha^2c
  for (genvar index = 0; index < 14; index++) begin : g_column
    ds_fec_bch_gf_constant #(
      .POWER (2 * index)
    ) u_column (
      .value   (14'd1),
      .product (column[index])
    );
  end

  always_comb begin
    square = '0;
    for (int index = 0; index < 14; index++)
      if (value[index])
        square ^= column[index];
  end

endmodule
