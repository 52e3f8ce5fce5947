// Reset synchronizer

module ds_fec_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n_async,
  output logic [COPIES-1:0] reset,
  output logic              reset_early
);

  logic reset_n_sync;

  // Sample the pin with plain flops, since no scan flop of the library has an
  // asynchronous reset. The domain enters and leaves reset three edges late.
  ds_fec_sync u_sync (
    .clk      (clk),
    .async_in (reset_n_async),
    .sync_out (reset_n_sync)
  );

  // Close a port one edge ahead of the copies. A port flop cleared only by
  // its copy loads its open value at the edge at which the domain enters
  // reset, and would then take a transfer at the next edge.
  assign reset_early = !reset_n_sync;

  // Drive each unit from its own copy, so that the placer can put every copy
  // beside its loads and no single flop spans the die. Each copy is a register
  // of its own with a keep attribute, because synthesis merges the bits of one
  // wide register that share an input.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) logic reset_copy;

    always_ff @(posedge clk) begin
      reset_copy <= !reset_n_sync;
    end

    assign reset[copy] = reset_copy;
  end

endmodule
