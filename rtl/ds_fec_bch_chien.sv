// BCH Chien search, four positions a cycle

module ds_fec_bch_chien (
  input  logic              clk,
  input  logic              reset,
  input  logic              clear,
  input  logic [12:0][13:0] coefficient,
  output logic [12:0][13:0] stepped,
  input  logic              evaluate,
  input  logic              info,
  input  logic [13:0]       base,
  input  logic [2:0]        valid_count,
  output logic [3:0]        root_count,
  output logic [3:0]        stored_count,
  output logic [13:0]       head,
  input  logic              pop,
  output logic              idle
);

  logic [12:0][13:0] power1;
  logic [12:0][13:0] power2;
  logic [12:0][13:0] power3;
  logic [3:0][13:0]  sum;

  logic [3:0][13:0]  value;
  logic              value_valid;
  logic              value_info;
  logic [11:0]       value_base;
  logic [3:0]        value_mask;

  logic [3:0]        roots;
  logic              roots_info;
  logic [11:0]       roots_base;

  logic [13:0]       entry [12];

  // Term i at positions p+1, p+2, p+3 and the start of the next cycle
  assign power1[0] = coefficient[0];
  assign power2[0] = coefficient[0];
  assign power3[0] = coefficient[0];
  assign stepped[0] = coefficient[0];

  for (genvar i = 1; i < 13; i++) begin : g_term
    ds_fec_bch_gf_constant #(.POWER (i))     u_power1 (.value (coefficient[i]), .product (power1[i]));
    ds_fec_bch_gf_constant #(.POWER (2 * i)) u_power2 (.value (coefficient[i]), .product (power2[i]));
    ds_fec_bch_gf_constant #(.POWER (i))     u_power3 (.value (power2[i]),      .product (power3[i]));
    ds_fec_bch_gf_constant #(.POWER (2 * i)) u_step   (.value (power2[i]),      .product (stepped[i]));
  end

  always_comb begin
    sum = '0;
    for (int i = 0; i < 13; i++) begin
      sum[0] ^= coefficient[i];
      sum[1] ^= power1[i];
      sum[2] ^= power2[i];
      sum[3] ^= power3[i];
    end
  end

  // Register the four sums
  always_ff @(posedge clk) begin
    if (reset)
      value_valid <= 1'b0;
    else
      value_valid <= evaluate;

    if (evaluate) begin
      value <= sum;
      value_info <= info;
      value_base <= base[13:2];
      for (int k = 0; k < 4; k++)
        value_mask[k] <= (3'(k) < valid_count);
    end
  end

  // Detect the roots
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      roots <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        roots[k] <= value_valid && value_mask[k] && (value[k] == 14'd0);
    end
    roots_info <= value_info;
    roots_base <= value_base;
  end

  // Count every root and keep the information positions in order
  // Keep the stored count in one-hot form as well, so an entry's enable needs
  // no adder and compare behind the count.
  logic [2:0]  preceding [4];
  logic [2:0]  found;
  logic [15:0] stored_mark;
  logic [15:0] slot_mark [4];

  always_comb begin
    found = '0;
    for (int k = 0; k < 4; k++) begin
      preceding[k] = found;
      found = found + 3'(roots[k]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    always_comb begin
      case (preceding[k][1:0])
        2'd0:    slot_mark[k] = stored_mark;
        2'd1:    slot_mark[k] = {stored_mark[14:0], stored_mark[15]};
        2'd2:    slot_mark[k] = {stored_mark[13:0], stored_mark[15:14]};
        default: slot_mark[k] = {stored_mark[12:0], stored_mark[15:13]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      root_count <= '0;
      stored_count <= '0;
      stored_mark <= 16'd1;
    end else begin
      root_count <= root_count + 4'(found);
      if (pop) begin
        stored_count <= stored_count - 4'd1;
        stored_mark <= {stored_mark[0], stored_mark[15:1]};
      end else if (roots_info) begin
        stored_count <= stored_count + 4'(found);
        stored_mark <= {stored_mark, stored_mark} >> (16 - 5'(found));
      end
    end
  end

  for (genvar j = 0; j < 12; j++) begin : g_entry
    always_ff @(posedge clk) begin
      if (pop) begin
        if (j < 11)
          entry[j] <= entry[(j + 1) % 12];
      end else if (roots_info) begin
        for (int k = 0; k < 4; k++)
          if (roots[k] && slot_mark[k][j])
            entry[j] <= {roots_base, 2'(k)};
      end
    end
  end

  assign head = entry[0];
  assign idle = !value_valid && (roots == 4'd0);

endmodule
