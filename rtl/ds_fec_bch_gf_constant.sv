// GF(2^14) constant multiplier

module ds_fec_bch_gf_constant #(
  parameter int POWER = 1
) (
  input  logic [13:0] value,
  output logic [13:0] product
);

  // Field polynomial x^14 + x^5 + x^3 + x + 1 without its leading term
  localparam logic [13:0] REDUCTION = 14'h002B;
  localparam int ORDER = 16383;

  function automatic logic [13:0] times_alpha(logic [13:0] a);
    return {a[12:0], 1'b0} ^ (a[13] ? REDUCTION : 14'd0);
  endfunction

  function automatic logic [13:0] multiply(logic [13:0] a, logic [13:0] b);
    logic [13:0] sum = '0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (b[bit_index])
        sum ^= a;
      a = times_alpha(a);
    end
    return sum;
  endfunction

  function automatic logic [13:0] alpha_power(int exponent);
    logic [13:0] result = 14'd1;
    logic [13:0] base = 14'd2;
    exponent = ((exponent % ORDER) + ORDER) % ORDER;
    while (exponent != 0) begin
      if (exponent % 2 == 1)
        result = multiply(result, base);
      base = multiply(base, base);
      exponent = exponent / 2;
    end
    return result;
  endfunction

  // Row r of the matrix selects the input bits that feed output bit r
  function automatic logic [13:0] row_mask(int row);
    logic [13:0] mask;
    logic [13:0] column_value;
    for (int column = 0; column < 14; column++) begin
      column_value = alpha_power(POWER + column);
      mask[column] = column_value[row];
    end
    return mask;
  endfunction

  for (genvar row = 0; row < 14; row++) begin : g_row
    localparam logic [13:0] MASK = row_mask(row);
    assign product[row] = ^(value & MASK);
  end

endmodule
