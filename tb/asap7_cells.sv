// ============================================================================
// asap7_cells.sv  Simulation models of the kit cells the RTL names
// ============================================================================

// Integrated clock gate; the enable latch is open while CLK is low. Every
// drive and threshold flavour has the same function: the RTL names ICGx1 at
// RVT, the top's clock tree uses ICGx5 for the split copies of its big
// gates, and the swap stage sets some of those to LVT or SLVT where their
// clock pins would exceed the slew limit.
`define HDISP_ICG_MODEL(NAME)        \
  module NAME (                      \
    output logic GCLK,               \
    input  logic ENA,                \
    input  logic SE,                 \
    input  logic CLK                 \
  );                                 \
    logic enable;                    \
    always_latch                     \
      if (!CLK) enable = ENA | SE;   \
    assign GCLK = CLK & enable;      \
  endmodule

`HDISP_ICG_MODEL(ICGx1_ASAP7_75t_R)
`HDISP_ICG_MODEL(ICGx5_ASAP7_75t_R)
`HDISP_ICG_MODEL(ICGx5_ASAP7_75t_L)
`HDISP_ICG_MODEL(ICGx5_ASAP7_75t_SL)

`undef HDISP_ICG_MODEL
