// Reset synchronizer

module ds_fec_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n_async,
  output logic [COPIES-1:0] reset
);

  logic reset_n_sync;

  // Sample the pin with plain flops, since no scan flop of the library has an
  // asynchronous reset. The domain enters and leaves reset three edges late.
  ds_fec_sync u_sync (
    .clk      (clk),
    .async_in (reset_n_async),
    .sync_out (reset_n_sync)
  );

  // Drive each unit from its own copy, so that the placer can put every copy
  // beside its loads and no single flop spans the die.
  (* keep *) logic [COPIES-1:0] reset_copy;

  always_ff @(posedge clk) begin
    reset_copy <= {COPIES{!reset_n_sync}};
  end

  assign reset = reset_copy;

endmodule
