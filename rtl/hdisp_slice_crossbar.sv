// ============================================================================
// hdisp_slice_crossbar.sv  Container crossbar into the slot word
// ============================================================================

module hdisp_slice_crossbar
  import hdisp_pkg::*;
(
  input  logic [VEC_BITS-1:0]  vector,
  input  logic [SEL_BITS-1:0]  selects [SLOT_CONTAINERS],
  output logic [SLOT_BITS-1:0] slot_word
);

  localparam int SEL_VALUES = 2 ** SEL_BITS;

  // Containers, padded with zeros up to the select range
  logic [CONTAINER_BITS-1:0] containers [SEL_VALUES];

  for (genvar i = 0; i < SEL_VALUES; i++) begin : g_container
    if (i < NUM_CONTAINERS) begin : g_used
      assign containers[i] = vector[CONTAINER_BITS*i +: CONTAINER_BITS];
    end else begin : g_zero
      assign containers[i] = '0;
    end
  end

  // Eight NC-to-1 muxes
  for (genvar k = 0; k < SLOT_CONTAINERS; k++) begin : g_mux
    assign slot_word[CONTAINER_BITS*k +: CONTAINER_BITS] = containers[selects[k]];
  end

  assign slot_word[SLOT_BITS-1 -: META_BITS] = vector[VEC_BITS-1 -: META_BITS];

endmodule
