// Simulation model of fakeram7_256x32 with a plain write

module fakeram7_256x32 (
  output reg  [32-1:0] rd_out,
  input       [7:0]    addr_in,
  input                we_in,
  input       [32-1:0] wd_in,
  input                clk,
  input                ce_in
);

  reg [32-1:0] mem [0:255];
  reg [32-1:0] noise;
  integer index;

  // A single-port macro need not keep its output, so rd_out is unknown after a write or an idle
  // cycle. Where the simulator has no X, the random noise takes its place.
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      for (index = 0; index < 32; index = index + 32)
        noise[index +: 32] = $urandom;
      rd_out <= {32{1'bx}} ^ noise;
    end
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

endmodule
