// ============================================================================
// hdisp_top_skid.sv  Recirculation skid buffer with run gating
// ============================================================================

module hdisp_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable_next,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_taken
);

  // Two entries used in turn, each with a full flag. enable_next is the run
  // bit as it will be at the next edge, so in_ready falls in the same cycle
  // as run. The merge arbiter is about 250 um away, so a take is seen one
  // edge late (out_taken) and its entry is freed then. The arbiter issues at
  // most every other cycle, so it never takes from out_valid in the cycle of
  // out_taken.
  logic [1:0]            full;
  logic [1:0]            full_next;
  logic                  write_pointer;
  logic [1:0]            read_onehot;
  logic                  push;
  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            entry_clk;

  assign push      = in_valid & in_ready;
  assign out_valid = |full;
  assign out_data  = (entry[0] & {WIDTH{read_onehot[0]}}) |
                     (entry[1] & {WIDTH{read_onehot[1]}});

  always_comb begin
    full_next = full;
    if (out_taken)
      full_next = full_next & ~read_onehot;
    if (push)
      full_next[write_pointer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full          <= 2'b00;
      write_pointer <= 1'b0;
      read_onehot   <= 2'b01;
      in_ready      <= 1'b0;
    end else begin
      full     <= full_next;
      in_ready <= enable_next & ~&full_next;
      if (push)
        write_pointer <= ~write_pointer;
      if (out_taken)
        read_onehot <= {read_onehot[0], read_onehot[1]};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    hdisp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= in_data;
    end

    assign entry[e] = entry_q;
  end

endmodule
