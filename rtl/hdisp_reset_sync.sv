// ============================================================================
// hdisp_reset_sync.sv  Reset synchronizer and registered distribution
// ============================================================================

module hdisp_reset_sync #(
  parameter int NUM_OUTPUTS = 1
) (
  input  logic                   clk,
  input  logic                   rst_async_n,
  output logic [NUM_OUTPUTS-1:0] rst_n
);

  logic rst_sync_n;

  // Assertion and release both pass the synchronizer, so the domain enters
  // and leaves reset on clock edges and needs no asynchronous flops.
  hdisp_sync u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_sync_n)
  );

  // One leaf per destination, each placed beside the unit it feeds. The
  // leaves hold equal values, so each is kept or synthesis merges them.
  for (genvar leaf = 0; leaf < NUM_OUTPUTS; leaf++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      rst_n[leaf] <= rst_sync_n;
    end
  end

endmodule
