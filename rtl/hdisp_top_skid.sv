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
  input  logic             out_take
);

  // Two entries used in turn. enable_next is the run bit as it will be at
  // the next edge, so in_ready falls in the same cycle as run.
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  write_pointer;
  logic [1:0]            read_onehot;
  logic                  push;
  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            entry_clk;

  assign push       = in_valid & in_ready;
  assign count_next = count + 2'(push) - 2'(out_take);
  assign out_valid  = (count != 2'd0);
  assign out_data   = (entry[0] & {WIDTH{read_onehot[0]}}) |
                      (entry[1] & {WIDTH{read_onehot[1]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_onehot   <= 2'b01;
      in_ready      <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= enable_next & (count_next != 2'd2);
      if (push)
        write_pointer <= ~write_pointer;
      if (out_take)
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
