// ============================================================================
// hdisp_slice_writeback.sv  Write-back link and write-back handling
// ============================================================================

module hdisp_slice_writeback
  import hdisp_pkg::*;
#(
  localparam int ROW_BITS = $clog2(BANK_ROWS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Write-back link
  input  logic                    me_wb_valid,
  output logic                    me_wb_ready,
  input  logic [SLOT_ID_BITS-1:0] me_wb_slot,
  input  logic                    me_wb_release,
  input  logic [SLOT_BITS-1:0]    me_wb_data,

  // Scoreboard
  output logic [SLOT_ID_BITS-1:0] wb_slot,
  input  logic                    wb_at_engine,
  output logic                    wb_release,

  // Allocator
  output logic                    wb_request_bank0,
  output logic [1:0]              wb_want,
  output logic [ROW_BITS-1:0]     wb_row,
  output logic [SLOT_BITS-1:0]    wb_data,
  input  logic [1:0]              spine_forced,

  // Credits and status
  output logic                    release_bank,
  output logic                    wb_error
);

  logic                    head_valid;
  logic                    head_release;
  logic                    head_pop;
  logic                    wb_bank;
  logic                    wait_port;

  hdisp_skid #(
    .WIDTH (SLOT_ID_BITS + 1 + SLOT_BITS)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (me_wb_valid),
    .in_ready  (me_wb_ready),
    .in_data   ({me_wb_slot, me_wb_release, me_wb_data}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  ({wb_slot, head_release, wb_data})
  );

  assign wb_bank = wb_slot[SLOT_ID_BITS-1];
  assign wb_row = wb_slot[ROW_BITS-1:0];
  assign release_bank = wb_bank;

  // Bank 0 asked for, known before the slot check
  assign wb_request_bank0 = head_valid & ~head_release & ~wb_bank;

  // Outcome
  assign wb_error = head_valid & ~wb_at_engine;
  assign wb_release = head_valid & wb_at_engine & head_release;
  assign wb_want[0] = head_valid & wb_at_engine & ~head_release & ~wb_bank;
  assign wb_want[1] = head_valid & wb_at_engine & ~head_release & wb_bank;

  // A write that loses its port to the spine stays at the head for one cycle.
  assign wait_port = wb_at_engine & ~head_release & spine_forced[wb_bank];
  assign head_pop = head_valid & ~wait_port;

endmodule
