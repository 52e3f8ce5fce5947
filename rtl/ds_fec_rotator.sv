// Circulant rotator

module ds_fec_rotator #(
  parameter int LANES  = 36,
  parameter int BITS   = 7,
  parameter int GROUPS = 9
) (
  input  logic                    clk,
  input  logic [GROUPS-1:0]       enable,
  input  logic [LANES*BITS-1:0]   data_in,
  input  logic [GROUPS*3-1:0]     rotation_low,
  input  logic [GROUPS*3-1:0]     rotation_high,
  output logic [LANES*BITS-1:0]   data_out
);

  localparam int GROUP_LANES = LANES / GROUPS;

  logic [BITS-1:0] by1 [LANES];
  logic [BITS-1:0] by2 [LANES];
  logic [BITS-1:0] by4 [LANES];
  logic [BITS-1:0] middle [LANES];
  logic [BITS-1:0] by8 [LANES];
  logic [BITS-1:0] by16 [LANES];
  logic [BITS-1:0] by32 [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;

    // Rotate by 1, 2 and 4 lanes
    assign by1[lane] = rotation_low[GROUP*3] ? data_in[((lane + 1) % LANES)*BITS +: BITS] : data_in[lane*BITS +: BITS];
    assign by2[lane] = rotation_low[GROUP*3 + 1] ? by1[(lane + 2) % LANES] : by1[lane];
    assign by4[lane] = rotation_low[GROUP*3 + 2] ? by2[(lane + 4) % LANES] : by2[lane];

    always_ff @(posedge clk) begin
      if (enable[GROUP]) begin
        middle[lane] <= by4[lane];
      end
    end

    // Rotate by 8, 16 and 32 lanes
    assign by8[lane]  = rotation_high[GROUP*3] ? middle[(lane + 8) % LANES] : middle[lane];
    assign by16[lane] = rotation_high[GROUP*3 + 1] ? by8[(lane + 16) % LANES] : by8[lane];
    assign by32[lane] = rotation_high[GROUP*3 + 2] ? by16[(lane + 32) % LANES] : by16[lane];
    assign data_out[lane*BITS +: BITS] = by32[lane];
  end

endmodule
