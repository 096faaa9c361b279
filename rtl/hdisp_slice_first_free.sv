// ============================================================================
// hdisp_slice_first_free.sv  Lowest free row of one bank
// ============================================================================

module hdisp_slice_first_free #(
  parameter int ROWS = 64
) (
  input  logic [ROWS-1:0]         free_rows,
  output logic [ROWS-1:0]         first_mask,
  output logic [$clog2(ROWS)-1:0] first_row
);

  localparam int LEVELS     = $clog2(ROWS);
  localparam int GROUP      = 8;
  localparam int GROUPS     = ROWS / GROUP;
  localparam int LOW_BITS   = $clog2(GROUP);
  localparam int GROUP_BITS = LEVELS - LOW_BITS;

  // One-hot mask from a log-depth prefix OR of the rows below each row
  logic [ROWS-1:0] below [LEVELS+1];

  assign below[0] = {free_rows[ROWS-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    localparam int SPAN = 2 ** level;
    assign below[level+1] = below[level] | {below[level][ROWS-1-SPAN:0], {SPAN{1'b0}}};
  end

  assign first_mask = free_rows & ~below[LEVELS];

  // Row number from a two-level encoder, in parallel with the mask
  logic [GROUPS-1:0]   group_any;
  logic [LOW_BITS-1:0] group_low [GROUPS];
  logic [GROUP_BITS-1:0] first_group;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP-1:0] rows;

    assign rows = free_rows[GROUP*group +: GROUP];
    assign group_any[group] = |rows;

    always_comb begin
      group_low[group] = '0;
      for (int row = GROUP - 1; row >= 0; row--) begin
        if (rows[row]) begin
          group_low[group] = LOW_BITS'(row);
        end
      end
    end
  end

  always_comb begin
    first_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        first_group = GROUP_BITS'(group);
      end
    end
  end

  assign first_row = {first_group, group_low[first_group]};

endmodule
