// GF(2^14) multiplier

module ds_fec_bch_gf_multiply (
  input  logic [13:0] left,
  input  logic [13:0] right,
  output logic [13:0] product
);

  localparam logic [13:0] REDUCTION = 14'h002B;

  // Reduction of x^degree for degree 14..26
  function automatic logic [13:0] power_of_x(int degree);
    logic [13:0] value = 14'd1;
    for (int step = 0; step < degree; step++)
      value = {value[12:0], 1'b0} ^ (value[13] ? REDUCTION : 14'd0);
    return value;
  endfunction

  function automatic logic [12:0] fold_mask(int row);
    logic [12:0] mask;
    logic [13:0] folded;
    for (int degree = 14; degree < 27; degree++) begin
      folded = power_of_x(degree);
      mask[degree - 14] = folded[row];
    end
    return mask;
  endfunction

  logic [26:0] wide;

  // Form the carry-less product
  for (genvar degree = 0; degree < 27; degree++) begin : g_degree
    localparam int LOW  = (degree > 13) ? degree - 13 : 0;
    localparam int HIGH = (degree < 13) ? degree : 13;
    logic [HIGH-LOW:0] terms;
    for (genvar index = LOW; index <= HIGH; index++) begin : g_term
      assign terms[index - LOW] = left[index] & right[degree - index];
    end
    assign wide[degree] = ^terms;
  end

  // Fold the upper degrees back
  for (genvar row = 0; row < 14; row++) begin : g_row
    localparam logic [12:0] MASK = fold_mask(row);
    assign product[row] = wide[row] ^ (^(wide[26:14] & MASK));
  end

endmodule
