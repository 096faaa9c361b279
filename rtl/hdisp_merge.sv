// ============================================================================
// hdisp_merge.sv  Merge arbiter, slice credits and spine register
// ============================================================================

module hdisp_merge
  import hdisp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Credits from the slices
  input  logic [NUM_SLICES-1:0]        crd_new,
  input  logic [NUM_SLICES-1:0]        crd_rec,

  // New vectors from the parser
  input  logic                         new_valid,
  input  logic [VEC_BITS-1:0]          new_vec,
  output logic                         new_take,

  // Recirculated vectors from the skid buffer
  input  logic                         rec_valid,
  input  logic [VEC_BITS-1:0]          rec_vec,
  output logic                         rec_take,

  // Spine
  output logic                         sp_valid,
  output logic                         sp_recirc,
  output logic [VEC_BITS-1:0]          sp_vec
);

  localparam int COUNT_BITS = $clog2(CREDIT_MAX + 1);
  localparam int PASS_LSB   = VEC_BITS - META_BITS + 4;

  // ==========================================================================
  // Credit counters
  // ==========================================================================

  logic [NUM_SLICES-1:0]                 crd_new_hop;
  logic [NUM_SLICES-1:0]                 crd_rec_hop;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0] count_new;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0] count_rec;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0] count_new_next;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0] count_rec_next;
  logic                                  credit_new;
  logic                                  credit_rec;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_count
    assign count_new_next[s] = count_new[s] + COUNT_BITS'(crd_new_hop[s]) - COUNT_BITS'(new_take);
    assign count_rec_next[s] = count_rec[s] + COUNT_BITS'(crd_rec_hop[s]) - COUNT_BITS'(rec_take);
  end

  // Credit pulses cross the middle channel over one registered hop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_new_hop <= '0;
      crd_rec_hop <= '0;
      count_new   <= '0;
      count_rec   <= '0;
      credit_new  <= 1'b0;
      credit_rec  <= 1'b0;
    end else begin
      crd_new_hop <= crd_new;
      crd_rec_hop <= crd_rec;
      count_new   <= count_new_next;
      count_rec   <= count_rec_next;
      credit_new  <= 1'b1;
      credit_rec  <= 1'b1;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (count_new_next[s] == '0)
          credit_new <= 1'b0;
        if (count_rec_next[s] == '0)
          credit_rec <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // One vector at most every two cycles. When both classes are eligible the
  // arbiter alternates, recirculated first after reset.
  logic issued;
  logic prefer_rec;
  logic new_ok;
  logic rec_ok;

  assign new_ok   = new_valid & credit_new & ~issued;
  assign rec_ok   = rec_valid & credit_rec & ~issued;
  assign rec_take = rec_ok & (~new_ok | prefer_rec);
  assign new_take = new_ok & ~rec_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued     <= 1'b0;
      prefer_rec <= 1'b1;
      sp_valid   <= 1'b0;
      sp_recirc  <= 1'b0;
    end else begin
      issued <= new_take | rec_take;
      if (new_ok && rec_ok)
        prefer_rec <= ~prefer_rec;
      sp_valid  <= new_take | rec_take;
      sp_recirc <= rec_take;
    end
  end

  // ==========================================================================
  // Spine register
  // ==========================================================================

  logic [VEC_BITS-1:0] rec_vec_counted;
  logic [3:0]          pass_count;
  logic                spine_clk;

  assign pass_count = rec_vec[PASS_LSB +: 4];

  always_comb begin
    rec_vec_counted = rec_vec;
    if (pass_count != 4'hf)
      rec_vec_counted[PASS_LSB +: 4] = pass_count + 4'd1;
  end

  hdisp_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (new_take | rec_take),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    sp_vec <= (rec_vec_counted & {VEC_BITS{rec_take}}) | (new_vec & {VEC_BITS{new_take}});
  end

endmodule
