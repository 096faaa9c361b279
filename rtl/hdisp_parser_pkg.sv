// ============================================================================
// hdisp_parser_pkg.sv  Parse table entry as stored
// ============================================================================

package hdisp_parser_pkg;

  // Fill fields are kept in the form the walk uses: fill_delta is
  // fill_word + 32 - fill_base and fill_end is fill_base + fill_count.
  typedef struct packed {
    logic [5:0]  key_off;
    logic [4:0]  adv;
    logic [5:0]  fill_delta;
    logic [4:0]  fill_base;
    logic [5:0]  fill_end;
    logic [3:0]  class_id;
    logic        accept;
    logic [15:0] key_mask;
    logic [15:0] match0;
    logic [15:0] match1;
    logic [3:0]  next0;
    logic [3:0]  next1;
    logic [3:0]  next_default;
    logic        valid0;
    logic        valid1;
  } parse_entry_t;

  // Table read with a one-hot state, as an AND-OR tree
  function automatic parse_entry_t read_entry(
    input parse_entry_t [15:0] entries,
    input logic [15:0]         state_onehot
  );
    parse_entry_t entry;
    entry = '0;
    for (int s = 0; s < 16; s++)
      entry = entry | (entries[s] & {$bits(parse_entry_t){state_onehot[s]}});
    return entry;
  endfunction

  function automatic logic [15:0] decode_state(input logic [3:0] state);
    return 16'd1 << state;
  endfunction

  function automatic logic [7:0] decode_octal(input logic [2:0] value);
    return 8'd1 << value;
  endfunction

endpackage
