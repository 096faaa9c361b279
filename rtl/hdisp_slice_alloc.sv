// ============================================================================
// hdisp_slice_alloc.sv  Slot allocator and bank write registers
// ============================================================================

module hdisp_slice_alloc
  import hdisp_pkg::*;
#(
  localparam int ROW_BITS = $clog2(BANK_ROWS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Input register and slot word
  input  logic                   vector_valid,
  input  logic                   vector_recirc,
  input  logic [SLOT_BITS-1:0]   slot_word,

  // Credits
  input  logic                   new_available,
  input  logic                   rec_available,
  input  logic [1:0]             promised_nonzero,
  output logic                   arrive_valid,
  output logic                   arrive_bank,
  output logic                   spine_error,

  // Scoreboard
  input  logic [2*BANK_ROWS-1:0] free_map,
  output logic [2*BANK_ROWS-1:0] alloc_mask,

  // Write-back request
  input  logic                   wb_request_bank0,
  input  logic [1:0]             wb_want,
  input  logic [ROW_BITS-1:0]    wb_row,
  input  logic [SLOT_BITS-1:0]   wb_data,
  output logic [1:0]             spine_forced,
  output logic                   wb_write,

  // Bank write port
  output logic [1:0]             write_enable,
  output logic [ROW_BITS-1:0]    write_row [2],
  output logic [SLOT_BITS-1:0]   write_data [2],
  output logic                   write_spine_bank
);

  localparam int MACRO_BITS = SLOT_BITS / BANK_MACROS;

  logic                  credit_ok;
  logic                  spine_bank;
  logic [1:0]            spine_write;
  logic [1:0]            wb_write_bank;
  logic [BANK_ROWS-1:0]  first_mask [2];
  logic [ROW_BITS-1:0]   first_row [2];
  logic [SLOT_BITS-1:0]  spine_word;
  logic [SLOT_BITS-1:0]  wb_word;

  // Credit check
  assign credit_ok = vector_recirc ? rec_available : new_available;
  assign arrive_valid = vector_valid & credit_ok;
  assign spine_error = vector_valid & ~credit_ok;

  // Lowest free row of each bank
  for (genvar b = 0; b < 2; b++) begin : g_search
    hdisp_slice_first_free #(
      .ROWS (BANK_ROWS)
    ) u_first_free (
      .free_rows  (free_map[BANK_ROWS*b +: BANK_ROWS]),
      .first_mask (first_mask[b]),
      .first_row  (first_row[b])
    );
  end

  // Bank choice
  // With promises in both banks the spine avoids the bank that the write-back at the head asks for.
  // The request is taken before the slot check, which keeps the check off this path.
  assign spine_bank = (promised_nonzero[0] & promised_nonzero[1]) ? wb_request_bank0 : ~promised_nonzero[0];
  assign arrive_bank = spine_bank;

  assign spine_write[0] = arrive_valid & ~spine_bank;
  assign spine_write[1] = arrive_valid & spine_bank;

  // The spine takes bank b whatever the write-back wants when the other bank holds no promise.
  assign spine_forced[0] = arrive_valid & ~promised_nonzero[1];
  assign spine_forced[1] = arrive_valid & ~promised_nonzero[0];

  assign wb_write_bank = wb_want & ~spine_forced;
  assign wb_write = |wb_write_bank;

  // Mark busy
  assign alloc_mask[BANK_ROWS-1:0] = spine_write[0] ? first_mask[0] : '0;
  assign alloc_mask[2*BANK_ROWS-1:BANK_ROWS] = spine_write[1] ? first_mask[1] : '0;

  // Write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= spine_write | wb_write_bank;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_row
    always_ff @(posedge clk) begin
      write_row[b] <= spine_write[b] ? first_row[b] : wb_row;
    end
  end

  always_ff @(posedge clk) begin
    spine_word <= slot_word;
    wb_word <= wb_data;
  end

  // Write data, chosen at each macro
  // Every macro has its own copy of the bank choice and a mux beside its pins, so that no select net spans
  // the slice. The copies are equal and are kept apart in synthesis.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < BANK_MACROS; m++) begin : g_macro
      logic take_spine;

      (* keep *)
      always_ff @(posedge clk) begin
        take_spine <= spine_write[b];
      end

      assign write_data[b][MACRO_BITS*m +: MACRO_BITS] = take_spine ? spine_word[MACRO_BITS*m +: MACRO_BITS]
                                                                    : wb_word[MACRO_BITS*m +: MACRO_BITS];
    end
  end

  always_ff @(posedge clk) begin
    write_spine_bank <= spine_bank;
  end

endmodule
