// ============================================================================
// hdisp_slice_read_queue.sv  Read queue with registered head
// ============================================================================

module hdisp_slice_read_queue
  import hdisp_pkg::*;
#(
  localparam int ROW_BITS = $clog2(BANK_ROWS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Macro write edge
  input  logic [1:0]              write_enable,
  input  logic [ROW_BITS-1:0]     write_row [2],
  input  logic                    write_spine_bank,

  // Head, drives the macro read address
  output logic                    head_valid,
  output logic [SLOT_ID_BITS-1:0] head_slot,
  input  logic                    head_taken
);

  localparam int DEPTH    = 2 * BANK_ROWS;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic [SLOT_ID_BITS-1:0] entries [DEPTH];
  logic [PTR_BITS-1:0]     write_pointer;
  logic [PTR_BITS-1:0]     read_pointer;
  logic [PTR_BITS-1:0]     read_ahead;

  logic                    both;
  logic                    first_bank;
  logic [SLOT_ID_BITS-1:0] push_first;
  logic [SLOT_ID_BITS-1:0] push_second;
  logic                    push_any;
  logic [PTR_BITS-1:0]     push_count;
  logic                    empty;
  logic [SLOT_ID_BITS-1:0] head_next;
  logic                    load_taken;
  logic                    load_kept;
  logic [PTR_BITS-1:0]     pointer_taken;
  logic [PTR_BITS-1:0]     pointer_kept;
  logic [PTR_BITS-1:0]     ahead_taken;
  logic [PTR_BITS-1:0]     ahead_kept;
  logic [SLOT_ID_BITS-1:0] slot_taken;
  logic [SLOT_ID_BITS-1:0] slot_kept;

  // Pushes of this edge, the spine's slot first
  assign both = write_enable[0] & write_enable[1];
  assign first_bank = both ? write_spine_bank : write_enable[1];
  assign push_first = {first_bank, write_row[first_bank]};
  assign push_second = {~first_bank, write_row[~first_bank]};
  assign push_any = write_enable[0] | write_enable[1];
  assign push_count = PTR_BITS'(write_enable[0]) + PTR_BITS'(write_enable[1]);

  // Every push enters the array, and the head takes the first one through a bypass when the array is empty.
  logic [DEPTH-1:0] pointer_hit;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    localparam int PREVIOUS = (i + DEPTH - 1) % DEPTH;

    logic first_here;
    logic second_here;

    assign pointer_hit[i] = write_pointer == PTR_BITS'(i);
    assign first_here = push_any & pointer_hit[i];
    assign second_here = both & pointer_hit[PREVIOUS];

    always_ff @(posedge clk) begin
      if (first_here) begin
        entries[i] <= push_first;
      end else if (second_here) begin
        entries[i] <= push_second;
      end
    end
  end

  // Head
  // The next head is formed for both values of head_taken, which depends on me_rd_ready and selects last.
  // read_ahead holds read_pointer + 1, so that a load only chooses between two registers. It steps to
  // read_pointer + 2 rather than to its own increment, which synthesis would merge into a late carry chain.
  assign empty = read_pointer == write_pointer;
  assign head_next = empty ? push_first : entries[read_pointer];
  assign load_taken = ~empty | push_any;
  assign load_kept = ~head_valid & load_taken;
  assign pointer_taken = load_taken ? read_ahead : read_pointer;
  assign pointer_kept = load_kept ? read_ahead : read_pointer;
  assign ahead_taken = load_taken ? read_pointer + PTR_BITS'(2) : read_ahead;
  assign ahead_kept = load_kept ? read_pointer + PTR_BITS'(2) : read_ahead;
  assign slot_taken = load_taken ? head_next : head_slot;
  assign slot_kept = load_kept ? head_next : head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_ahead <= PTR_BITS'(1);
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + push_count;
      read_pointer <= head_taken ? pointer_taken : pointer_kept;
      read_ahead <= head_taken ? ahead_taken : ahead_kept;
      head_valid <= head_taken ? load_taken : (head_valid | load_taken);
    end
  end

  always_ff @(posedge clk) begin
    head_slot <= head_taken ? slot_taken : slot_kept;
  end

endmodule
