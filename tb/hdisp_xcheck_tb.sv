// ============================================================================
// hdisp_xcheck_tb.sv  Four-state reset and idle check of hdisp_top
// ============================================================================

`timescale 1ns/1ps

module hdisp_xcheck_tb;

  import hdisp_pkg::*;

  localparam int CORE_HOLD   = 20;
  localparam int RING_HOLD   = 10;
  localparam int SETTLE      = 8;
  localparam int IDLE_CYCLES = 300;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  always begin
    #0.472 clk = 1;
    #0.471 clk = 0;
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1;
      #2.0 ring_clk = 0;
      #2.0;
    end
  end

  logic                        hdr_ready;
  logic                        recirc_ready;
  logic [NUM_SLICES-1:0]       rd_valid;
  logic [NUM_SLICES-1:0]       wb_ready;
  logic [SLOT_ID_BITS-1:0]     rd_slot [NUM_SLICES];
  logic [SLOT_BITS-1:0]        rd_data [NUM_SLICES];
  logic                        ring_out_valid;
  logic [7:0]                  ring_out_data;
  logic [TOP_SCAN_CHAINS-1:0]  scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  hdisp_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .hdr_valid      (1'b0),
    .hdr_ready      (hdr_ready),
    .hdr_last       (1'b0),
    .hdr_data       ({BEAT_BITS{1'b0}}),
    .hdr_side       ({SIDE_BITS{1'b0}}),
    .recirc_valid   (1'b0),
    .recirc_ready   (recirc_ready),
    .recirc_vec     ({VEC_BITS{1'b0}}),
    .me0_rd_valid   (rd_valid[0]),
    .me0_rd_ready   (1'b1),
    .me0_rd_slot    (rd_slot[0]),
    .me0_rd_data    (rd_data[0]),
    .me0_wb_valid   (1'b0),
    .me0_wb_ready   (wb_ready[0]),
    .me0_wb_slot    (7'd0),
    .me0_wb_release (1'b0),
    .me0_wb_data    ({SLOT_BITS{1'b0}}),
    .me1_rd_valid   (rd_valid[1]),
    .me1_rd_ready   (1'b1),
    .me1_rd_slot    (rd_slot[1]),
    .me1_rd_data    (rd_data[1]),
    .me1_wb_valid   (1'b0),
    .me1_wb_ready   (wb_ready[1]),
    .me1_wb_slot    (7'd0),
    .me1_wb_release (1'b0),
    .me1_wb_data    ({SLOT_BITS{1'b0}}),
    .me2_rd_valid   (rd_valid[2]),
    .me2_rd_ready   (1'b1),
    .me2_rd_slot    (rd_slot[2]),
    .me2_rd_data    (rd_data[2]),
    .me2_wb_valid   (1'b0),
    .me2_wb_ready   (wb_ready[2]),
    .me2_wb_slot    (7'd0),
    .me2_wb_release (1'b0),
    .me2_wb_data    ({SLOT_BITS{1'b0}}),
    .me3_rd_valid   (rd_valid[3]),
    .me3_rd_ready   (1'b1),
    .me3_rd_slot    (rd_slot[3]),
    .me3_rd_data    (rd_data[3]),
    .me3_wb_valid   (1'b0),
    .me3_wb_ready   (wb_ready[3]),
    .me3_wb_slot    (7'd0),
    .me3_wb_release (1'b0),
    .me3_wb_data    ({SLOT_BITS{1'b0}}),
    .me4_rd_valid   (rd_valid[4]),
    .me4_rd_ready   (1'b1),
    .me4_rd_slot    (rd_slot[4]),
    .me4_rd_data    (rd_data[4]),
    .me4_wb_valid   (1'b0),
    .me4_wb_ready   (wb_ready[4]),
    .me4_wb_slot    (7'd0),
    .me4_wb_release (1'b0),
    .me4_wb_data    ({SLOT_BITS{1'b0}}),
    .me5_rd_valid   (rd_valid[5]),
    .me5_rd_ready   (1'b1),
    .me5_rd_slot    (rd_slot[5]),
    .me5_rd_data    (rd_data[5]),
    .me5_wb_valid   (1'b0),
    .me5_wb_ready   (wb_ready[5]),
    .me5_wb_slot    (7'd0),
    .me5_wb_release (1'b0),
    .me5_wb_data    ({SLOT_BITS{1'b0}}),
    .me6_rd_valid   (rd_valid[6]),
    .me6_rd_ready   (1'b1),
    .me6_rd_slot    (rd_slot[6]),
    .me6_rd_data    (rd_data[6]),
    .me6_wb_valid   (1'b0),
    .me6_wb_ready   (wb_ready[6]),
    .me6_wb_slot    (7'd0),
    .me6_wb_release (1'b0),
    .me6_wb_data    ({SLOT_BITS{1'b0}}),
    .me7_rd_valid   (rd_valid[7]),
    .me7_rd_ready   (1'b1),
    .me7_rd_slot    (rd_slot[7]),
    .me7_rd_data    (rd_data[7]),
    .me7_wb_valid   (1'b0),
    .me7_wb_ready   (wb_ready[7]),
    .me7_wb_slot    (7'd0),
    .me7_wb_release (1'b0),
    .me7_wb_data    ({SLOT_BITS{1'b0}}),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ({TOP_SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Check
  // ==========================================================================

  int  bad = 0;
  bit  core_judged = 0;
  bit  ring_judged = 0;

  always @(negedge clk)
    if (core_judged && $isunknown({hdr_ready, recirc_ready, rd_valid, wb_ready})) begin
      bad++;
      if (bad < 10)
        $display("ERROR %0t: core control output unknown: hdr_ready %b recirc_ready %b rd_valid %b wb_ready %b",
                 $time, hdr_ready, recirc_ready, rd_valid, wb_ready);
    end

  always @(negedge ring_clk)
    if (ring_judged && $isunknown(ring_out_valid)) begin
      bad++;
      if (bad < 10) $display("ERROR %0t: ring_out_valid unknown", $time);
    end

  initial begin
    repeat (RING_HOLD) @(posedge ring_clk);
    #0.2 ring_rst_n = 1;
    repeat (SETTLE) @(posedge ring_clk);
    ring_judged = 1;
  end

  initial begin
    repeat (CORE_HOLD) @(posedge clk);
    #0.1 rst_n = 1;
    repeat (SETTLE) @(posedge clk);
    core_judged = 1;
    repeat (IDLE_CYCLES) @(posedge clk);
    if (bad == 0 && ring_judged) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown samples", bad);
    $finish;
  end

endmodule
