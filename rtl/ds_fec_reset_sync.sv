// Reset synchronizer

module ds_fec_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic reset_n_sync;

  // Sample the pin with plain flops, since no scan flop of the library has an
  // asynchronous reset. The domain enters and leaves reset two edges late.
  ds_fec_sync u_sync (
    .clk      (clk),
    .async_in (reset_n_async),
    .sync_out (reset_n_sync)
  );

  always_ff @(posedge clk) begin
    reset <= !reset_n_sync;
  end

endmodule
