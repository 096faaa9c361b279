// ============================================================================
// hdisp_slice.sv  Slice partition of the header dispatcher
// ============================================================================

module hdisp_slice
  import hdisp_pkg::*;
(
  input  logic                         clk,
  input  logic                         ring_clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,

  // Spine
  input  logic                         sp_valid,
  input  logic                         sp_recirc,
  input  logic [VEC_BITS-1:0]          sp_vec,
  output logic                         crd_new,
  output logic                         crd_rec,

  // Read link
  output logic                         me_rd_valid,
  input  logic                         me_rd_ready,
  output logic [SLOT_ID_BITS-1:0]      me_rd_slot,
  output logic [SLOT_BITS-1:0]         me_rd_data,

  // Write-back link
  input  logic                         me_wb_valid,
  output logic                         me_wb_ready,
  input  logic [SLOT_ID_BITS-1:0]      me_wb_slot,
  input  logic                         me_wb_release,
  input  logic [SLOT_BITS-1:0]         me_wb_data,

  // Ring
  input  logic                         ring_in_valid,
  input  logic [7:0]                   ring_in_data,
  output logic                         ring_out_valid,
  output logic [7:0]                   ring_out_data,

  // Scan, stitched after synthesis
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int ROW_BITS   = $clog2(BANK_ROWS);
  localparam int COUNT_BITS = $clog2(BANK_ROWS + 1);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ring_node_rst_n;

  hdisp_slice_reset u_reset (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .core_rst_n_q (core_rst_n),
    .ring_rst_n_q (ring_node_rst_n)
  );

  // ==========================================================================
  // Spine input, class table and crossbar
  // ==========================================================================

  logic                vector_valid;
  logic                vector_recirc;
  logic [VEC_BITS-1:0] vector;
  logic [SEL_BITS-1:0] selects [SLOT_CONTAINERS];
  logic [SLOT_BITS-1:0] slot_word;
  logic                table_write;
  logic [4:0]          table_word;
  logic [31:0]         table_rdata;
  logic [15:0]         reg_addr;
  logic [31:0]         reg_wdata;

  hdisp_slice_input u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sp_valid      (sp_valid),
    .sp_recirc     (sp_recirc),
    .sp_vec        (sp_vec),
    .vector_valid  (vector_valid),
    .vector_recirc (vector_recirc),
    .vector        (vector)
  );

  // The table is read in the spine cycle, from the class bits at the pins.
  hdisp_slice_class_table u_class_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (table_write),
    .write_word   (table_word),
    .write_data   (reg_wdata),
    .read_word    (reg_addr[4:0]),
    .read_data    (table_rdata),
    .spine_class  (sp_vec[VEC_BITS-META_BITS +: 4]),
    .selects      (selects)
  );

  hdisp_slice_crossbar u_crossbar (
    .vector    (vector),
    .selects   (selects),
    .slot_word (slot_word)
  );

  // ==========================================================================
  // Allocator, credits and scoreboard
  // ==========================================================================

  logic                    new_available;
  logic                    rec_available;
  logic [1:0]              promised_nonzero;
  logic                    arrive_valid;
  logic                    arrive_bank;
  logic                    spine_error;
  logic [2*BANK_ROWS-1:0]  free_map;
  logic [2*BANK_ROWS-1:0]  alloc_mask;
  logic                    wb_request_bank0;
  logic [1:0]              wb_want;
  logic [ROW_BITS-1:0]     wb_row;
  logic [SLOT_BITS-1:0]    wb_data;
  logic [1:0]              spine_forced;
  logic                    wb_write;
  logic [1:0]              write_enable;
  logic [ROW_BITS-1:0]     write_row [2];
  logic [SLOT_BITS-1:0]    write_data [2];
  logic                    write_spine_bank;
  logic [COUNT_BITS-1:0]   unpromised [2];
  logic [COUNT_BITS-1:0]   promised [2];
  logic [SLOT_ID_BITS-1:0] wb_slot;
  logic                    wb_at_engine;
  logic                    wb_release;
  logic                    release_bank;
  logic                    wb_error;

  hdisp_slice_alloc u_alloc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .vector_valid     (vector_valid),
    .vector_recirc    (vector_recirc),
    .slot_word        (slot_word),
    .new_available    (new_available),
    .rec_available    (rec_available),
    .promised_nonzero (promised_nonzero),
    .arrive_valid     (arrive_valid),
    .arrive_bank      (arrive_bank),
    .spine_error      (spine_error),
    .free_map         (free_map),
    .alloc_mask       (alloc_mask),
    .wb_request_bank0 (wb_request_bank0),
    .wb_want          (wb_want),
    .wb_row           (wb_row),
    .wb_data          (wb_data),
    .spine_forced     (spine_forced),
    .wb_write         (wb_write),
    .write_enable     (write_enable),
    .write_row        (write_row),
    .write_data       (write_data),
    .write_spine_bank (write_spine_bank)
  );

  hdisp_slice_credit u_credit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .arrive_valid     (arrive_valid),
    .arrive_recirc    (vector_recirc),
    .arrive_bank      (arrive_bank),
    .release_valid    (wb_release),
    .release_bank     (release_bank),
    .new_available    (new_available),
    .rec_available    (rec_available),
    .promised_nonzero (promised_nonzero),
    .crd_new          (crd_new),
    .crd_rec          (crd_rec),
    .unpromised       (unpromised),
    .promised         (promised)
  );

  hdisp_slice_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .alloc_mask     (alloc_mask),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .link_valid     (me_rd_valid),
    .link_ready     (me_rd_ready),
    .link_slot      (me_rd_slot),
    .wb_slot        (wb_slot),
    .wb_write       (wb_write),
    .wb_release     (wb_release),
    .wb_at_engine   (wb_at_engine),
    .free_map       (free_map)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic                    head_valid;
  logic [SLOT_ID_BITS-1:0] head_slot;
  logic                    head_taken;
  logic [1:0]              read_enable;
  logic [SLOT_BITS-1:0]    bank_data [2];

  assign read_enable[0] = head_valid & ~head_slot[SLOT_ID_BITS-1];
  assign read_enable[1] = head_valid & head_slot[SLOT_ID_BITS-1];

  hdisp_sram_64x64 u_bank0_col0 (
    .clk          (clk),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_data   (write_data[0][64*0 +: 64]),
    .read_enable  (read_enable[0]),
    .read_row     (head_slot[ROW_BITS-1:0]),
    .read_data    (bank_data[0][64*0 +: 64])
  );

  hdisp_sram_64x64 u_bank0_col1 (
    .clk          (clk),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_data   (write_data[0][64*1 +: 64]),
    .read_enable  (read_enable[0]),
    .read_row     (head_slot[ROW_BITS-1:0]),
    .read_data    (bank_data[0][64*1 +: 64])
  );

  hdisp_sram_64x64 u_bank0_col2 (
    .clk          (clk),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_data   (write_data[0][64*2 +: 64]),
    .read_enable  (read_enable[0]),
    .read_row     (head_slot[ROW_BITS-1:0]),
    .read_data    (bank_data[0][64*2 +: 64])
  );

  hdisp_sram_64x64 u_bank0_col3 (
    .clk          (clk),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_data   (write_data[0][64*3 +: 64]),
    .read_enable  (read_enable[0]),
    .read_row     (head_slot[ROW_BITS-1:0]),
    .read_data    (bank_data[0][64*3 +: 64])
  );

  hdisp_sram_64x64 u_bank0_col4 (
    .clk          (clk),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_data   (write_data[0][64*4 +: 64]),
    .read_enable  (read_enable[0]),
    .read_row     (head_slot[ROW_BITS-1:0]),
    .read_data    (bank_data[0][64*4 +: 64])
  );

  hdisp_sram_64x64 u_bank1_col0 (
    .clk          (clk),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_data   (write_data[1][64*0 +: 64]),
    .read_enable  (read_enable[1]),
    .read_row     (head_slot[ROW_BITS-1:0]),
    .read_data    (bank_data[1][64*0 +: 64])
  );

  hdisp_sram_64x64 u_bank1_col1 (
    .clk          (clk),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_data   (write_data[1][64*1 +: 64]),
    .read_enable  (read_enable[1]),
    .read_row     (head_slot[ROW_BITS-1:0]),
    .read_data    (bank_data[1][64*1 +: 64])
  );

  hdisp_sram_64x64 u_bank1_col2 (
    .clk          (clk),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_data   (write_data[1][64*2 +: 64]),
    .read_enable  (read_enable[1]),
    .read_row     (head_slot[ROW_BITS-1:0]),
    .read_data    (bank_data[1][64*2 +: 64])
  );

  hdisp_sram_64x64 u_bank1_col3 (
    .clk          (clk),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_data   (write_data[1][64*3 +: 64]),
    .read_enable  (read_enable[1]),
    .read_row     (head_slot[ROW_BITS-1:0]),
    .read_data    (bank_data[1][64*3 +: 64])
  );

  hdisp_sram_64x64 u_bank1_col4 (
    .clk          (clk),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_data   (write_data[1][64*4 +: 64]),
    .read_enable  (read_enable[1]),
    .read_row     (head_slot[ROW_BITS-1:0]),
    .read_data    (bank_data[1][64*4 +: 64])
  );

  // ==========================================================================
  // Match-engine links
  // ==========================================================================

  hdisp_slice_read_queue u_read_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .write_enable     (write_enable),
    .write_row        (write_row),
    .write_spine_bank (write_spine_bank),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_taken       (head_taken)
  );

  hdisp_slice_read_link u_read_link (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_taken     (head_taken),
    .bank_data      (bank_data),
    .me_rd_valid    (me_rd_valid),
    .me_rd_ready    (me_rd_ready),
    .me_rd_slot     (me_rd_slot),
    .me_rd_data     (me_rd_data)
  );

  hdisp_slice_writeback u_writeback (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .me_wb_valid   (me_wb_valid),
    .me_wb_ready   (me_wb_ready),
    .me_wb_slot    (me_wb_slot),
    .me_wb_release (me_wb_release),
    .me_wb_data    (me_wb_data),
    .wb_slot       (wb_slot),
    .wb_at_engine  (wb_at_engine),
    .wb_release    (wb_release),
    .wb_request_bank0 (wb_request_bank0),
    .wb_want       (wb_want),
    .wb_row        (wb_row),
    .wb_data       (wb_data),
    .spine_forced  (spine_forced),
    .release_bank  (release_bank),
    .wb_error      (wb_error)
  );

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  logic        reg_write;
  logic [31:0] reg_rdata;
  logic        reg_addr_ok;

  // Reads have no side effect in the slice, so the read strobe is left open.
  hdisp_ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_node_rst_n),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .reg_write   (reg_write),
    .reg_read    (),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_addr_ok (reg_addr_ok)
  );

  hdisp_slice_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_addr_ok (reg_addr_ok),
    .table_write (table_write),
    .table_word  (table_word),
    .table_rdata (table_rdata),
    .wb_error    (wb_error),
    .spine_error (spine_error),
    .unpromised  (unpromised),
    .promised    (promised)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis, which replaces these ports.
  assign scan_out = '0;

endmodule
