// Through-bus stages

module ds_fec_thru (
  input  logic         clk,
  input  logic         thru_in_valid,
  input  logic [255:0] thru_in_data,
  input  logic [15:0]  thru_in_side,
  output logic         thru_out_valid,
  output logic [255:0] thru_out_data,
  output logic [15:0]  thru_out_side
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic [15:0]  stage1_side;
  logic         stage2_valid;
  logic [255:0] stage2_data;
  logic [15:0]  stage2_side;

  // Clock the valid bits every cycle, outside the data's clock gate, so that
  // a word followed by an idle cycle is never repeated. No stage has a reset,
  // because a core reset must neither drop nor repeat a word of the bus.
  always_ff @(posedge clk) begin
    stage1_valid <= thru_in_valid;
    stage2_valid <= stage1_valid;
  end

  // Stage 1, north edge
  always_ff @(posedge clk) begin
    if (thru_in_valid) begin
      stage1_data <= thru_in_data;
      stage1_side <= thru_in_side;
    end
  end

  // Stage 2, south edge
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_data <= stage1_data;
      stage2_side <= stage1_side;
    end
  end

  assign thru_out_valid = stage2_valid;
  assign thru_out_data  = stage2_data;
  assign thru_out_side  = stage2_side;

endmodule
