// ============================================================================
// hdisp_top.sv  Header dispatcher top level
// ============================================================================

module hdisp_top
  import hdisp_pkg::*;
  import hdisp_parser_pkg::*;
(
  // Clocks and resets
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,

  // Header beats
  input  logic                          hdr_valid,
  output logic                          hdr_ready,
  input  logic                          hdr_last,
  input  logic [BEAT_BITS-1:0]          hdr_data,
  input  logic [SIDE_BITS-1:0]          hdr_side,

  // Recirculation
  input  logic                          recirc_valid,
  output logic                          recirc_ready,
  input  logic [VEC_BITS-1:0]           recirc_vec,

  // Match engine 0
  output logic                          me0_rd_valid,
  input  logic                          me0_rd_ready,
  output logic [SLOT_ID_BITS-1:0]       me0_rd_slot,
  output logic [SLOT_BITS-1:0]          me0_rd_data,
  input  logic                          me0_wb_valid,
  output logic                          me0_wb_ready,
  input  logic [SLOT_ID_BITS-1:0]       me0_wb_slot,
  input  logic                          me0_wb_release,
  input  logic [SLOT_BITS-1:0]          me0_wb_data,
  // Match engine 1
  output logic                          me1_rd_valid,
  input  logic                          me1_rd_ready,
  output logic [SLOT_ID_BITS-1:0]       me1_rd_slot,
  output logic [SLOT_BITS-1:0]          me1_rd_data,
  input  logic                          me1_wb_valid,
  output logic                          me1_wb_ready,
  input  logic [SLOT_ID_BITS-1:0]       me1_wb_slot,
  input  logic                          me1_wb_release,
  input  logic [SLOT_BITS-1:0]          me1_wb_data,
  // Match engine 2
  output logic                          me2_rd_valid,
  input  logic                          me2_rd_ready,
  output logic [SLOT_ID_BITS-1:0]       me2_rd_slot,
  output logic [SLOT_BITS-1:0]          me2_rd_data,
  input  logic                          me2_wb_valid,
  output logic                          me2_wb_ready,
  input  logic [SLOT_ID_BITS-1:0]       me2_wb_slot,
  input  logic                          me2_wb_release,
  input  logic [SLOT_BITS-1:0]          me2_wb_data,
  // Match engine 3
  output logic                          me3_rd_valid,
  input  logic                          me3_rd_ready,
  output logic [SLOT_ID_BITS-1:0]       me3_rd_slot,
  output logic [SLOT_BITS-1:0]          me3_rd_data,
  input  logic                          me3_wb_valid,
  output logic                          me3_wb_ready,
  input  logic [SLOT_ID_BITS-1:0]       me3_wb_slot,
  input  logic                          me3_wb_release,
  input  logic [SLOT_BITS-1:0]          me3_wb_data,
  // Match engine 4
  output logic                          me4_rd_valid,
  input  logic                          me4_rd_ready,
  output logic [SLOT_ID_BITS-1:0]       me4_rd_slot,
  output logic [SLOT_BITS-1:0]          me4_rd_data,
  input  logic                          me4_wb_valid,
  output logic                          me4_wb_ready,
  input  logic [SLOT_ID_BITS-1:0]       me4_wb_slot,
  input  logic                          me4_wb_release,
  input  logic [SLOT_BITS-1:0]          me4_wb_data,
  // Match engine 5
  output logic                          me5_rd_valid,
  input  logic                          me5_rd_ready,
  output logic [SLOT_ID_BITS-1:0]       me5_rd_slot,
  output logic [SLOT_BITS-1:0]          me5_rd_data,
  input  logic                          me5_wb_valid,
  output logic                          me5_wb_ready,
  input  logic [SLOT_ID_BITS-1:0]       me5_wb_slot,
  input  logic                          me5_wb_release,
  input  logic [SLOT_BITS-1:0]          me5_wb_data,
  // Match engine 6
  output logic                          me6_rd_valid,
  input  logic                          me6_rd_ready,
  output logic [SLOT_ID_BITS-1:0]       me6_rd_slot,
  output logic [SLOT_BITS-1:0]          me6_rd_data,
  input  logic                          me6_wb_valid,
  output logic                          me6_wb_ready,
  input  logic [SLOT_ID_BITS-1:0]       me6_wb_slot,
  input  logic                          me6_wb_release,
  input  logic [SLOT_BITS-1:0]          me6_wb_data,
  // Match engine 7
  output logic                          me7_rd_valid,
  input  logic                          me7_rd_ready,
  output logic [SLOT_ID_BITS-1:0]       me7_rd_slot,
  output logic [SLOT_BITS-1:0]          me7_rd_data,
  input  logic                          me7_wb_valid,
  output logic                          me7_wb_ready,
  input  logic [SLOT_ID_BITS-1:0]       me7_wb_slot,
  input  logic                          me7_wb_release,
  input  logic [SLOT_BITS-1:0]          me7_wb_data,
  // Ring
  input  logic                          ring_in_valid,
  input  logic [7:0]                    ring_in_data,
  output logic                          ring_out_valid,
  output logic [7:0]                    ring_out_data,

  // Scan, stitched after synthesis
  input  logic                          scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each slice registers its resets once more at its boundary, so the top's
  // own leaves pass one more register to leave reset on the same edge.
  localparam int TOP_LEAVES = 4;
  localparam int LEAF_PARSER = NUM_SLICES;
  localparam int LEAF_MERGE  = NUM_SLICES + 1;
  localparam int LEAF_REGS   = NUM_SLICES + 2;
  localparam int LEAF_SKID   = NUM_SLICES + 3;

  logic [NUM_SLICES+TOP_LEAVES-1:0] core_leaf_n;
  logic [NUM_SLICES:0]              ring_leaf_n;
  logic [NUM_SLICES-1:0]            slice_rst_n;
  logic [NUM_SLICES-1:0]            slice_ring_rst_n;
  logic                             parser_rst_n;
  logic                             merge_rst_n;
  logic                             skid_leaf_n;
  logic                             regs_rst_n;
  logic                             node_ring_rst_n;

  hdisp_reset_sync #(
    .NUM_OUTPUTS (NUM_SLICES + TOP_LEAVES)
  ) u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_n       (core_leaf_n)
  );

  hdisp_reset_sync #(
    .NUM_OUTPUTS (NUM_SLICES + 1)
  ) u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .rst_n       (ring_leaf_n)
  );

  assign slice_rst_n      = core_leaf_n[NUM_SLICES-1:0];
  assign slice_ring_rst_n = ring_leaf_n[NUM_SLICES-1:0];

  // The skid buffer registers its leaf inside itself, at the east end, so
  // that the leaf's wire crosses the die in a cycle of its own. The leaf's
  // net is named here so that its register keeps a name of the west region.
  assign skid_leaf_n = core_leaf_n[LEAF_SKID];

  always_ff @(posedge clk) begin
    parser_rst_n <= core_leaf_n[LEAF_PARSER];
    merge_rst_n  <= core_leaf_n[LEAF_MERGE];
    regs_rst_n   <= core_leaf_n[LEAF_REGS];
  end

  always_ff @(posedge ring_clk) begin
    node_ring_rst_n <= ring_leaf_n[NUM_SLICES];
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  // Pin register, top node, slices 0 to 7, output register
  logic                       ring_pin_valid;
  logic [7:0]                 ring_pin_data;
  logic [NUM_SLICES:0]        ring_valid;
  logic [NUM_SLICES:0][7:0]   ring_data;

  // The pin register has no reset, so the top node sees a frame that is
  // still arriving when the ring reset ends and drops it whole.
  always_ff @(posedge ring_clk) begin
    if (!node_ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_valid[NUM_SLICES];
    ring_pin_valid <= ring_in_valid;
    ring_pin_data  <= ring_in_data;
    ring_out_data <= ring_data[NUM_SLICES];
  end

  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_addr_ok;

  // Reads have no side effect at the top.
  logic        unused_read;

  hdisp_ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (node_ring_rst_n),
    .clk         (clk),
    .core_rst_n  (regs_rst_n),
    .in_valid    (ring_pin_valid),
    .in_data     (ring_pin_data),
    .out_valid   (ring_valid[0]),
    .out_data    (ring_data[0]),
    .reg_write   (reg_write),
    .reg_read    (unused_read),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_addr_ok (reg_addr_ok)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                            run_next;
  logic                            run_write;
  logic                            run_value;
  logic                            discard_event;
  logic                            protocol_event;
  parse_entry_t [PARSE_STATES-1:0] entries;

  hdisp_top_regs u_regs (
    .clk            (clk),
    .rst_n          (regs_rst_n),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_addr_ok    (reg_addr_ok),
    .run_next       (run_next),
    .run_write      (run_write),
    .run_value      (run_value),
    .discard_event  (discard_event),
    .protocol_event (protocol_event),
    .entries        (entries)
  );

  // ==========================================================================
  // Parser
  // ==========================================================================

  logic                new_done;
  logic [VEC_BITS-1:0] new_vec;
  logic                new_pop;

  hdisp_parser u_parser (
    .clk            (clk),
    .rst_n          (parser_rst_n),
    .scan_en        (scan_en),
    .run_next       (run_next),
    .entries        (entries),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_last       (hdr_last),
    .hdr_data       (hdr_data),
    .hdr_side       (hdr_side),
    .out_done       (new_done),
    .out_vec        (new_vec),
    .out_take       (new_pop),
    .discard_event  (discard_event),
    .protocol_event (protocol_event)
  );

  // ==========================================================================
  // Recirculation and merge
  // ==========================================================================

  // One east credit for each entry of the west buffer
  localparam int RECIRC_ENTRIES = 3;

  logic                  hop_valid;
  logic [VEC_BITS-1:0]   hop_vec;
  logic                  hop_credit;
  logic                  rec_valid;
  logic [VEC_BITS-1:0]   rec_vec;
  logic                  rec_pop;
  logic [NUM_SLICES-1:0] crd_new;
  logic [NUM_SLICES-1:0] crd_rec;
  logic                  sp_valid;
  logic                  sp_recirc;
  logic [VEC_BITS-1:0]   sp_vec;

  // East end: pin registers, recirc_ready, launch register and credit count
  hdisp_top_skid #(
    .WIDTH   (VEC_BITS),
    .CREDITS (RECIRC_ENTRIES)
  ) u_recirc_skid (
    .clk        (clk),
    .rst_leaf_n (skid_leaf_n),
    .scan_en    (scan_en),
    .run_write  (run_write),
    .run_value  (run_value),
    .in_valid   (recirc_valid),
    .in_ready   (recirc_ready),
    .in_data    (recirc_vec),
    .hop_valid  (hop_valid),
    .hop_vec    (hop_vec),
    .hop_credit (hop_credit)
  );

  // West end, beside the merge arbiter
  hdisp_top_recirc_buffer #(
    .WIDTH   (VEC_BITS),
    .ENTRIES (RECIRC_ENTRIES)
  ) u_recirc_buffer (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .hop_valid  (hop_valid),
    .hop_vec    (hop_vec),
    .hop_credit (hop_credit),
    .out_valid  (rec_valid),
    .out_data   (rec_vec),
    .out_take   (rec_pop)
  );

  hdisp_merge u_merge (
    .clk       (clk),
    .rst_n     (merge_rst_n),
    .scan_en   (scan_en),
    .crd_new   (crd_new),
    .crd_rec   (crd_rec),
    .new_done  (new_done),
    .new_vec   (new_vec),
    .new_pop   (new_pop),
    .rec_valid (rec_valid),
    .rec_vec   (rec_vec),
    .rec_pop   (rec_pop),
    .sp_valid  (sp_valid),
    .sp_recirc (sp_recirc),
    .sp_vec    (sp_vec)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [NUM_SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  hdisp_slice u_slice0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[0]),
    .ring_rst_n     (slice_ring_rst_n[0]),
    .sp_valid       (sp_valid),
    .sp_recirc      (sp_recirc),
    .sp_vec         (sp_vec),
    .crd_new        (crd_new[0]),
    .crd_rec        (crd_rec[0]),
    .me_rd_valid    (me0_rd_valid),
    .me_rd_ready    (me0_rd_ready),
    .me_rd_slot     (me0_rd_slot),
    .me_rd_data     (me0_rd_data),
    .me_wb_valid    (me0_wb_valid),
    .me_wb_ready    (me0_wb_ready),
    .me_wb_slot     (me0_wb_slot),
    .me_wb_release  (me0_wb_release),
    .me_wb_data     (me0_wb_data),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[0])
  );

  hdisp_slice u_slice1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[1]),
    .ring_rst_n     (slice_ring_rst_n[1]),
    .sp_valid       (sp_valid),
    .sp_recirc      (sp_recirc),
    .sp_vec         (sp_vec),
    .crd_new        (crd_new[1]),
    .crd_rec        (crd_rec[1]),
    .me_rd_valid    (me1_rd_valid),
    .me_rd_ready    (me1_rd_ready),
    .me_rd_slot     (me1_rd_slot),
    .me_rd_data     (me1_rd_data),
    .me_wb_valid    (me1_wb_valid),
    .me_wb_ready    (me1_wb_ready),
    .me_wb_slot     (me1_wb_slot),
    .me_wb_release  (me1_wb_release),
    .me_wb_data     (me1_wb_data),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[1])
  );

  hdisp_slice u_slice2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[2]),
    .ring_rst_n     (slice_ring_rst_n[2]),
    .sp_valid       (sp_valid),
    .sp_recirc      (sp_recirc),
    .sp_vec         (sp_vec),
    .crd_new        (crd_new[2]),
    .crd_rec        (crd_rec[2]),
    .me_rd_valid    (me2_rd_valid),
    .me_rd_ready    (me2_rd_ready),
    .me_rd_slot     (me2_rd_slot),
    .me_rd_data     (me2_rd_data),
    .me_wb_valid    (me2_wb_valid),
    .me_wb_ready    (me2_wb_ready),
    .me_wb_slot     (me2_wb_slot),
    .me_wb_release  (me2_wb_release),
    .me_wb_data     (me2_wb_data),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[2])
  );

  hdisp_slice u_slice3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[3]),
    .ring_rst_n     (slice_ring_rst_n[3]),
    .sp_valid       (sp_valid),
    .sp_recirc      (sp_recirc),
    .sp_vec         (sp_vec),
    .crd_new        (crd_new[3]),
    .crd_rec        (crd_rec[3]),
    .me_rd_valid    (me3_rd_valid),
    .me_rd_ready    (me3_rd_ready),
    .me_rd_slot     (me3_rd_slot),
    .me_rd_data     (me3_rd_data),
    .me_wb_valid    (me3_wb_valid),
    .me_wb_ready    (me3_wb_ready),
    .me_wb_slot     (me3_wb_slot),
    .me_wb_release  (me3_wb_release),
    .me_wb_data     (me3_wb_data),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[3])
  );

  hdisp_slice u_slice4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[4]),
    .ring_rst_n     (slice_ring_rst_n[4]),
    .sp_valid       (sp_valid),
    .sp_recirc      (sp_recirc),
    .sp_vec         (sp_vec),
    .crd_new        (crd_new[4]),
    .crd_rec        (crd_rec[4]),
    .me_rd_valid    (me4_rd_valid),
    .me_rd_ready    (me4_rd_ready),
    .me_rd_slot     (me4_rd_slot),
    .me_rd_data     (me4_rd_data),
    .me_wb_valid    (me4_wb_valid),
    .me_wb_ready    (me4_wb_ready),
    .me_wb_slot     (me4_wb_slot),
    .me_wb_release  (me4_wb_release),
    .me_wb_data     (me4_wb_data),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[4])
  );

  hdisp_slice u_slice5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[5]),
    .ring_rst_n     (slice_ring_rst_n[5]),
    .sp_valid       (sp_valid),
    .sp_recirc      (sp_recirc),
    .sp_vec         (sp_vec),
    .crd_new        (crd_new[5]),
    .crd_rec        (crd_rec[5]),
    .me_rd_valid    (me5_rd_valid),
    .me_rd_ready    (me5_rd_ready),
    .me_rd_slot     (me5_rd_slot),
    .me_rd_data     (me5_rd_data),
    .me_wb_valid    (me5_wb_valid),
    .me_wb_ready    (me5_wb_ready),
    .me_wb_slot     (me5_wb_slot),
    .me_wb_release  (me5_wb_release),
    .me_wb_data     (me5_wb_data),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[5])
  );

  hdisp_slice u_slice6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[6]),
    .ring_rst_n     (slice_ring_rst_n[6]),
    .sp_valid       (sp_valid),
    .sp_recirc      (sp_recirc),
    .sp_vec         (sp_vec),
    .crd_new        (crd_new[6]),
    .crd_rec        (crd_rec[6]),
    .me_rd_valid    (me6_rd_valid),
    .me_rd_ready    (me6_rd_ready),
    .me_rd_slot     (me6_rd_slot),
    .me_rd_data     (me6_rd_data),
    .me_wb_valid    (me6_wb_valid),
    .me_wb_ready    (me6_wb_ready),
    .me_wb_slot     (me6_wb_slot),
    .me_wb_release  (me6_wb_release),
    .me_wb_data     (me6_wb_data),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[6])
  );

  hdisp_slice u_slice7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[7]),
    .ring_rst_n     (slice_ring_rst_n[7]),
    .sp_valid       (sp_valid),
    .sp_recirc      (sp_recirc),
    .sp_vec         (sp_vec),
    .crd_new        (crd_new[7]),
    .crd_rec        (crd_rec[7]),
    .me_rd_valid    (me7_rd_valid),
    .me_rd_ready    (me7_rd_ready),
    .me_rd_slot     (me7_rd_slot),
    .me_rd_data     (me7_rd_data),
    .me_wb_valid    (me7_wb_valid),
    .me_wb_ready    (me7_wb_ready),
    .me_wb_slot     (me7_wb_slot),
    .me_wb_release  (me7_wb_release),
    .me_wb_data     (me7_wb_data),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (slice_scan_out[7])
  );
  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = ^{scan_in, slice_scan_out};
  assign scan_out    = '0;

endmodule
