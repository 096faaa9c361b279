// ============================================================================
// hdisp_slice_class_table.sv  Per-class container selects
// ============================================================================

module hdisp_slice_class_table
  import hdisp_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // Register port, one word per four selects
  input  logic                write_enable,
  input  logic [4:0]          write_word,
  input  logic [31:0]         write_data,
  input  logic [4:0]          read_word,
  output logic [31:0]         read_data,

  // Lookup in the spine cycle, registered with the input register
  input  logic [3:0]          spine_class,
  output logic [SEL_BITS-1:0] selects [SLOT_CONTAINERS]
);

  localparam int WORD_SELECTS = 4;
  localparam int WORDS        = 2 * NUM_CLASSES;
  localparam int WORD_BITS    = WORD_SELECTS * SEL_BITS;

  // Configuration registers, kept through a core reset
  logic [WORD_BITS-1:0] words [WORDS];

  // One clock gate for each register word
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic                 word_enable;
    logic                 word_clk;
    logic [WORD_BITS-1:0] word_q;

    assign word_enable = write_enable & (write_word == 5'(word));

    hdisp_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    for (genvar lane = 0; lane < WORD_SELECTS; lane++) begin : g_lane
      always_ff @(posedge word_clk) begin
        word_q[SEL_BITS*lane +: SEL_BITS] <= write_data[8*lane +: SEL_BITS];
      end
    end

    assign words[word] = word_q;
  end

  // Read back
  for (genvar lane = 0; lane < WORD_SELECTS; lane++) begin : g_read
    assign read_data[8*lane +: 8] = 8'(words[read_word][SEL_BITS*lane +: SEL_BITS]);
  end

  // Lookup
  // The selects take the table as it stands before their edge, so a word written at edge n serves the
  // vectors registered from edge n + 1 on.
  for (genvar k = 0; k < SLOT_CONTAINERS; k++) begin : g_lookup
    always_ff @(posedge clk) begin
      selects[k] <= words[{spine_class, 1'(k / WORD_SELECTS)}][SEL_BITS*(k % WORD_SELECTS) +: SEL_BITS];
    end
  end

endmodule
