// ============================================================================
// asap7_cells.sv  Simulation models of the kit cells the RTL names
// ============================================================================

// Integrated clock gate; the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule

// The same gate at a higher drive, which the top's clock tree uses for the
// split copies of its big gates
module ICGx5_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
