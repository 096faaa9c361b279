// ============================================================================
// xcheck_unknown_ready.sv  hdr_ready forced unknown after reset
// ============================================================================

`timescale 1ns/1ps

// Elaborated as a second root beside hdisp_xcheck_tb, so the design and the
// testbench stay as they are
module xcheck_unknown_ready;

  initial begin
    wait (hdisp_xcheck_tb.core_judged);
    repeat (4) @(posedge hdisp_xcheck_tb.clk);
    force hdisp_xcheck_tb.hdr_ready = 1'bx;
  end

endmodule
