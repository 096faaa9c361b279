// ============================================================================
// hdisp_slice_scoreboard.sv  Slot states and free map
// ============================================================================

module hdisp_slice_scoreboard
  import hdisp_pkg::*;
#(
  localparam int SLOTS    = 2 * BANK_ROWS,
  localparam int ROW_BITS = $clog2(BANK_ROWS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Allocation, one-hot
  input  logic [SLOTS-1:0]        alloc_mask,

  // Macro write edge
  input  logic [1:0]              write_enable,
  input  logic [ROW_BITS-1:0]     write_row [2],

  // Read link
  input  logic                    link_valid,
  input  logic                    link_ready,
  input  logic [SLOT_ID_BITS-1:0] link_slot,

  // Write-back
  input  logic [SLOT_ID_BITS-1:0] wb_slot,
  input  logic                    wb_write,
  input  logic                    wb_release,
  output logic                    wb_at_engine,

  // Registered, so the row search starts at a flop
  output logic [SLOTS-1:0]        free_map
);

  typedef enum logic [1:0] {
    SLOT_FREE    = 2'b00,
    SLOT_WRITING = 2'b01,
    SLOT_QUEUED  = 2'b10,
    SLOT_ENGINE  = 2'b11
  } slot_state_t;

  slot_state_t      state [SLOTS];
  logic [SLOTS-1:0] at_engine;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int BANK = slot / BANK_ROWS;
    localparam int ROW  = slot % BANK_ROWS;

    logic        written;
    logic        offered;
    logic        wb_hit;
    logic        released;
    slot_state_t state_kept;
    slot_state_t state_taken;

    assign written = write_enable[BANK] & (write_row[BANK] == ROW_BITS'(ROW));
    assign offered = link_valid & (link_slot == SLOT_ID_BITS'(slot));
    assign wb_hit = wb_slot == SLOT_ID_BITS'(slot);
    assign released = wb_release & wb_hit;

    // The events of one cycle always hit different slots, because each needs a different state.
    // The next state is formed with and without a transfer, so that me_rd_ready selects last.
    always_comb begin
      if (alloc_mask[slot] || (wb_write && wb_hit)) begin
        state_kept = SLOT_WRITING;
        state_taken = SLOT_WRITING;
      end else if (written) begin
        state_kept = SLOT_QUEUED;
        state_taken = SLOT_QUEUED;
      end else if (released) begin
        state_kept = SLOT_FREE;
        state_taken = SLOT_ENGINE;
      end else begin
        state_kept = state[slot];
        state_taken = SLOT_ENGINE;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[slot] <= SLOT_FREE;
      end else if (offered && link_ready) begin
        state[slot] <= state_taken;
      end else begin
        state[slot] <= state_kept;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map[slot] <= 1'b1;
      end else begin
        free_map[slot] <= (free_map[slot] & ~alloc_mask[slot]) | released;
      end
    end
    assign at_engine[slot] = state[slot] == SLOT_ENGINE;
  end

  assign wb_at_engine = at_engine[wb_slot];

endmodule
