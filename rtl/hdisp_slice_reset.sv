// ============================================================================
// hdisp_slice_reset.sv  Reset registers at the slice boundary
// ============================================================================

module hdisp_slice_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic core_rst_n_q,
  output logic ring_rst_n_q
);

  // Both resets arrive synchronous, so one register each keeps every slice at the same depth.
  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

endmodule
