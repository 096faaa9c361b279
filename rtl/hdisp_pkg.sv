// ============================================================================
// hdisp_pkg.sv  Sizes shared by every unit
// ============================================================================

package hdisp_pkg;

  // Vector
  localparam int NUM_CONTAINERS = 12;
  localparam int CONTAINER_BITS = 32;
  localparam int META_BITS      = 64;
  localparam int VEC_BITS       = CONTAINER_BITS * NUM_CONTAINERS + META_BITS;
  localparam int SEL_BITS       = $clog2(NUM_CONTAINERS);

  // Header
  localparam int BEAT_BITS      = 512;
  localparam int SIDE_BITS      = 64;
  localparam int HEADER_WORDS   = 32;

  // Slice
  localparam int SLOT_CONTAINERS = 8;
  localparam int SLOT_BITS       = CONTAINER_BITS * SLOT_CONTAINERS + META_BITS;
  localparam int BANK_ROWS       = 64;
  localparam int BANK_MACROS     = 5;
  localparam int SLOT_ID_BITS    = 7;
  localparam int CREDIT_MAX      = 16;
  localparam int NUM_CLASSES     = 16;

  // Top
  localparam int NUM_SLICES      = 8;
  localparam int PARSE_STATES    = 16;
  localparam int PARSE_STEPS     = 4;

  // Scan
  localparam int SLICE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS   = 10;

endpackage
