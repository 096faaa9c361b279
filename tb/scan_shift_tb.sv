// ============================================================================
// scan_shift_tb.sv  Random pattern shifted through every scan chain
// ============================================================================

module scan_shift_tb;

  import scan_chains_pkg::*;

  // ----------------------------------------------------------------------------
  // Shift settings
  // ----------------------------------------------------------------------------
  localparam realtime SHIFT_PERIOD = 10.0;

  // Each chain is filled once, and then at least as many bits as the longest
  // chain holds leave it and are compared.
  localparam int SHIFT_CYCLES = 2 * LONGEST + 64;

  logic                    shift_clk = 1'b0;
  logic                    scan_en   = 1'b1;
  logic [CHAINS-1:0]       scan_in;
  logic [CHAINS-1:0]       scan_out;
  logic [OTHER_INPUTS-1:0] other_inputs;

  logic [CHAINS-1:0]       sent [SHIFT_CYCLES];
  int                      compared   [CHAINS];
  int                      mismatches [CHAINS];
  int                      first_miss [CHAINS];

  scan_dut u_dut (.*);

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------
  // Every other input, resets included, changes at random each cycle, so a
  // pass also shows that shifting needs no port held but scan_en.
  task automatic drive(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[cycle][chain] = 1'($urandom);
    end
    for (int bit_index = 0; bit_index < OTHER_INPUTS; bit_index++) begin
      other_inputs[bit_index] = 1'($urandom);
    end
    scan_in = sent[cycle];
  endtask

  // ----------------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge. After n rising
  // edges, a chain of length L shows the bit sent before edge n - L.
  initial begin
    bit failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    drive(0);
    for (int cycle = 1; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            if (mismatches[chain] == 0) begin
              first_miss[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end
      drive(cycle);
    end

    // Report
    $display("shift: %0d cycles at %0.0f MHz, scan_en high, other inputs random",
             SHIFT_CYCLES, 1000.0 / SHIFT_PERIOD);
    $display("chain  length  parity  compared  mismatches  first miss  result");
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] <= 0) begin
        $display("%5d  %6s  %6s  %8d  %10s  %10s  FAIL (not traced)", chain, "-", "-", 0, "-", "-");
        failed = 1'b1;
      end else if (compared[chain] == 0 || mismatches[chain] != 0) begin
        $display("%5d  %6d  %6d  %8d  %10d  %10d  FAIL", chain, LENGTH[chain], INVERT[chain],
                 compared[chain], mismatches[chain], first_miss[chain]);
        failed = 1'b1;
      end else begin
        $display("%5d  %6d  %6d  %8d  %10d  %10s  pass", chain, LENGTH[chain], INVERT[chain],
                 compared[chain], mismatches[chain], "-");
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
