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

  // New vectors from the parser, whose output register a take empties
  input  logic                         new_done,
  input  logic [VEC_BITS-1:0]          new_vec,
  output logic                         new_pop,

  // Recirculated vectors from the west buffer, emptied by a take
  input  logic                         rec_valid,
  input  logic [VEC_BITS-1:0]          rec_vec,
  output logic                         rec_pop,

  // Spine
  output logic                         sp_valid,
  output logic                         sp_recirc,
  output logic [VEC_BITS-1:0]          sp_vec
);

  localparam int COUNT_BITS   = $clog2(CREDIT_MAX + 1);
  localparam int PASS_LSB     = VEC_BITS - META_BITS + 4;
  localparam int SPINE_GROUPS = 8;
  localparam int GROUP_BITS   = VEC_BITS / SPINE_GROUPS;

  // The parser's output register is kept here as a copy, so that every
  // select below comes from a register of this unit. The arbiter state is
  // held once for each spine group, so that no flop drives the selects of
  // all the spine bits.

  // ==========================================================================
  // Credit counters
  // ==========================================================================

  // Both outcomes of the take are formed ahead of it, so the take only
  // selects between them.
  logic [NUM_SLICES-1:0]                 crd_new_hop;
  logic [NUM_SLICES-1:0]                 crd_rec_hop;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0] count_new;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0] count_rec;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0] count_new_kept;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0] count_new_spent;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0] count_rec_kept;
  logic [NUM_SLICES-1:0][COUNT_BITS-1:0] count_rec_spent;
  logic                                  credit_new_kept;
  logic                                  credit_new_spent;
  logic                                  credit_rec_kept;
  logic                                  credit_rec_spent;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_count
    assign count_new_kept[s]  = count_new[s] + COUNT_BITS'(crd_new_hop[s]);
    assign count_new_spent[s] = count_new_kept[s] - COUNT_BITS'(1);
    assign count_rec_kept[s]  = count_rec[s] + COUNT_BITS'(crd_rec_hop[s]);
    assign count_rec_spent[s] = count_rec_kept[s] - COUNT_BITS'(1);
  end

  always_comb begin
    credit_new_kept  = 1'b1;
    credit_new_spent = 1'b1;
    credit_rec_kept  = 1'b1;
    credit_rec_spent = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (count_new_kept[s] == '0)
        credit_new_kept = 1'b0;
      if (count_new_spent[s] == '0)
        credit_new_spent = 1'b0;
      if (count_rec_kept[s] == '0)
        credit_rec_kept = 1'b0;
      if (count_rec_spent[s] == '0)
        credit_rec_spent = 1'b0;
    end
  end

  // ==========================================================================
  // Arbitration, one copy for each spine group
  // ==========================================================================

  // One vector at most every two cycles. When both classes are eligible the
  // arbiter alternates, recirculated first after reset. new_pending is the
  // parser's output register as seen from here: it fills on the parser's
  // extraction and empties on a take.
  logic [SPINE_GROUPS-1:0] issued;
  logic [SPINE_GROUPS-1:0] prefer_rec;
  logic [SPINE_GROUPS-1:0] credit_new;
  logic [SPINE_GROUPS-1:0] credit_rec;
  logic [SPINE_GROUPS-1:0] new_pending;
  logic [SPINE_GROUPS-1:0] new_ok;
  logic [SPINE_GROUPS-1:0] rec_ok;
  logic [SPINE_GROUPS-1:0] new_take;
  logic [SPINE_GROUPS-1:0] rec_take;
  logic [SPINE_GROUPS-1:0] spine_clk;

  logic [VEC_BITS-1:0] rec_vec_counted;
  logic [3:0]          pass_count;

  assign pass_count = rec_vec[PASS_LSB +: 4];

  always_comb begin
    rec_vec_counted = rec_vec;
    if (pass_count != 4'hf)
      rec_vec_counted[PASS_LSB +: 4] = pass_count + 4'd1;
  end

  for (genvar g = 0; g < SPINE_GROUPS; g++) begin : g_group
    assign new_ok[g]   = new_pending[g] & credit_new[g] & ~issued[g];
    assign rec_ok[g]   = rec_valid & credit_rec[g] & ~issued[g];
    assign rec_take[g] = rec_ok[g] & (~new_ok[g] | prefer_rec[g]);
    assign new_take[g] = new_ok[g] & ~rec_take[g];

    // The copies hold equal values, so each is kept or synthesis merges them.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued[g]      <= 1'b0;
        prefer_rec[g]  <= 1'b1;
        credit_new[g]  <= 1'b0;
        credit_rec[g]  <= 1'b0;
        new_pending[g] <= 1'b0;
      end else begin
        issued[g] <= new_take[g] | rec_take[g];
        if (new_ok[g] && rec_ok[g])
          prefer_rec[g] <= ~prefer_rec[g];
        credit_new[g]  <= new_take[g] ? credit_new_spent : credit_new_kept;
        credit_rec[g]  <= rec_take[g] ? credit_rec_spent : credit_rec_kept;
        new_pending[g] <= (new_done & ~new_pending[g]) | (new_pending[g] & ~new_take[g]);
      end
    end

    // Spine register
    hdisp_clock_gate u_spine_gate (
      .clk       (clk),
      .enable    (new_take[g] | rec_take[g]),
      .scan_en   (scan_en),
      .gated_clk (spine_clk[g])
    );

    logic [GROUP_BITS-1:0] spine_word;

    always_ff @(posedge spine_clk[g]) begin
      spine_word <= rec_take[g] ? rec_vec_counted[GROUP_BITS*g +: GROUP_BITS]
                                : new_vec[GROUP_BITS*g +: GROUP_BITS];
    end

    assign sp_vec[GROUP_BITS*g +: GROUP_BITS] = spine_word;
  end

  // The parser keeps its own copy of its output register's state, which this
  // take empties.
  assign new_pop = new_take[0];

  // Credit pulses cross the middle channel over one registered hop. The
  // slices hold crd_new and crd_rec low in reset, so the hop needs no reset.
  always_ff @(posedge clk) begin
    crd_new_hop <= crd_new;
    crd_rec_hop <= crd_rec;
    if (!rst_n) begin
      count_new <= '0;
      count_rec <= '0;
    end else begin
      count_new <= new_take[0] ? count_new_spent : count_new_kept;
      count_rec <= rec_take[0] ? count_rec_spent : count_rec_kept;
    end
  end

  // The spine flags drive the slices, so they are kept apart from issued.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_valid  <= 1'b0;
      sp_recirc <= 1'b0;
    end else begin
      sp_valid  <= new_take[0] | rec_take[0];
      sp_recirc <= rec_take[0];
    end
  end

  assign rec_pop = rec_take[1];

endmodule
