// ============================================================================
// hdisp_parser_walker.sv  Parse table walk, one step per cycle
// ============================================================================

module hdisp_parser_walker
  import hdisp_pkg::*;
  import hdisp_parser_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  parse_entry_t [PARSE_STATES-1:0]          entries,

  // The two header buffers of this walker
  input  logic [1:0]                               complete,
  input  logic [1:0]                               two_beats,
  input  logic [1:0][2*BEAT_BITS-1:0]              header,

  // Result, held until the extraction takes it. turn marks this walker's
  // result as the next to leave, space the parser's output register as free
  // at the next edge, and release_result is the extraction.
  input  logic                                     turn,
  input  logic                                     space,
  input  logic                                     release_result,
  output logic                                     done,
  output logic [NUM_CONTAINERS*CONTAINER_BITS-1:0] containers,
  output logic [3:0]                               class_id,
  output logic                                     no_accept,
  output logic                                     past_end
);

  localparam int LAST_STEP = PARSE_STEPS - 1;

  // Selects are kept one-hot, or as a true and a complement flop, so that
  // every mux below is an AND-OR tree.

  // ==========================================================================
  // Walk registers
  // ==========================================================================

  // The registers hold the inputs of the step computed in the current cycle.
  // Next states, advance, accept and the fill offset of the step after are
  // read for all three candidate states while the key is compared, so that
  // no table read follows the comparison.
  logic                  walking;
  logic [1:0]            step;
  logic                  ended;
  logic                  buffer_sel;
  logic [1:0]            buffer_onehot;
  logic [15:0]           state_onehot;
  logic [6:0]            base;
  logic [2:0][15:0]      next_onehot;
  logic [4:0]            adv;
  logic                  accept;
  logic [2:0]            key_top;
  logic [3:0][7:0]       key_low_onehot;
  logic [7:0]            key_high_onehot;
  logic [7:0]            fill_offset;

  logic                  start;
  logic                  load_step;
  logic                  step_on;
  logic                  last_step;
  logic                  ends;

  // A walk starts at the edge that extracts the walker's result, or at once
  // when it holds none. space comes from the parser's own copy of the output
  // register's state, so the start and the walk registers' select are formed
  // from registers beside the walker.
  assign start       = ~walking & complete[buffer_sel] & (~done | (turn & space));
  assign step_on     = start | walking;
  assign last_step   = (step == 2'(LAST_STEP));
  assign load_step   = walking ? ~last_step : start;
  assign ends        = accept | last_step;

  // ==========================================================================
  // Key comparison
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  parse_entry_t current;
  // verilator lint_on UNUSEDSIGNAL

  logic                   two;
  logic [2*BEAT_BITS-1:0] selected;
  logic [63:0][15:0]      half_word;
  logic [7:0][15:0]       key_group;
  logic [15:0]            key_raw;
  logic                   key_beyond;
  logic [15:0]            masked_key;
  logic                   hit0;
  logic                   hit1;
  logic [2:0]             choice;

  assign current = read_entry(entries, state_onehot);

  // Every half-word has its own copy of the buffer select, and every two key
  // groups their own copy of the low key select, so that no flop fans out
  // over the whole header.
  logic [2*HEADER_WORDS-1:0][1:0] word_pick;

  assign two = |(two_beats & buffer_onehot);

  for (genvar h = 0; h < 2*HEADER_WORDS; h++) begin : g_select
    assign selected[16*h +: 16] = (header[0][16*h +: 16] & {16{word_pick[h][0]}}) |
                                  (header[1][16*h +: 16] & {16{word_pick[h][1]}});
  end

  assign half_word = selected;

  for (genvar g = 0; g < 8; g++) begin : g_key
    logic [7:0] low;

    assign low = key_low_onehot[g/2];

    always_comb begin
      key_group[g] = '0;
      for (int l = 0; l < 8; l++)
        key_group[g] = key_group[g] | (half_word[8 * g + l] & {16{low[l]}});
    end
  end

  always_comb begin
    key_raw = '0;
    for (int g = 0; g < 8; g++)
      key_raw = key_raw | (key_group[g] & {16{key_high_onehot[g]}});
  end

  assign key_beyond = (key_top[2:1] != 2'd0) | (key_top[0] & ~two);
  assign masked_key = key_raw & current.key_mask & {16{~key_beyond}};
  assign hit0       = current.valid0 & (masked_key == current.match0);
  assign hit1       = current.valid1 & (masked_key == current.match1);
  assign choice     = {~hit0 & ~hit1, ~hit0 & hit1, hit0};

  // ==========================================================================
  // Candidate next steps
  // ==========================================================================

  logic [6:0]            base_next;
  parse_entry_t [2:0]    candidate;
  logic [2:0][7:0]       candidate_key_index;
  logic [2:0][7:0]       candidate_fill_offset;

  assign base_next = base + 7'(adv);

  logic [2:0][3:0]       candidate_next0;
  logic [2:0][3:0]       candidate_next1;
  logic [2:0][3:0]       candidate_next_default;
  logic [2:0][4:0]       candidate_adv;
  logic [2:0]            candidate_accept;
  logic [2:0][2:0]       candidate_key_top;
  logic [2:0][2:0]       candidate_key_low;
  logic [2:0][2:0]       candidate_key_high;

  for (genvar x = 0; x < 3; x++) begin : g_candidate
    assign candidate[x]              = read_entry(entries, next_onehot[x]);
    assign candidate_next0[x]        = candidate[x].next0;
    assign candidate_next1[x]        = candidate[x].next1;
    assign candidate_next_default[x] = candidate[x].next_default;
    assign candidate_adv[x]          = candidate[x].adv;
    assign candidate_accept[x]       = candidate[x].accept;
    assign candidate_key_top[x]      = candidate_key_index[x][7:5];
    assign candidate_key_low[x]      = candidate_key_index[x][2:0];
    assign candidate_key_high[x]     = candidate_key_index[x][5:3];
    assign candidate_key_index[x]   = {base_next, 1'b0} + 8'(candidate[x].key_off);
    assign candidate_fill_offset[x] = 8'(base_next) + 8'(candidate[x].fill_delta);
  end

  // Registers of the next step, chosen by the comparison
  logic [15:0]           chosen_state;
  logic [2:0][15:0]      chosen_next;
  logic [4:0]            chosen_adv;
  logic                  chosen_accept;
  logic [2:0]            chosen_key_top;
  logic [7:0]            chosen_key_low;
  logic [7:0]            chosen_key_high;
  logic [7:0]            chosen_fill_offset;

  always_comb begin
    chosen_state       = '0;
    chosen_next        = '0;
    chosen_adv         = '0;
    chosen_accept      = 1'b0;
    chosen_key_top     = '0;
    chosen_key_low     = '0;
    chosen_key_high    = '0;
    chosen_fill_offset = '0;
    for (int x = 0; x < 3; x++) begin
      chosen_state       = chosen_state | (next_onehot[x] & {16{choice[x]}});
      chosen_next[0]     = chosen_next[0] |
                           (decode_state(candidate_next0[x]) & {16{choice[x]}});
      chosen_next[1]     = chosen_next[1] |
                           (decode_state(candidate_next1[x]) & {16{choice[x]}});
      chosen_next[2]     = chosen_next[2] |
                           (decode_state(candidate_next_default[x]) & {16{choice[x]}});
      chosen_adv         = chosen_adv | (candidate_adv[x] & {5{choice[x]}});
      chosen_accept      = chosen_accept | (candidate_accept[x] & choice[x]);
      chosen_key_top     = chosen_key_top | (candidate_key_top[x] & {3{choice[x]}});
      chosen_key_low     = chosen_key_low |
                           (decode_octal(candidate_key_low[x]) & {8{choice[x]}});
      chosen_key_high    = chosen_key_high |
                           (decode_octal(candidate_key_high[x]) & {8{choice[x]}});
      chosen_fill_offset = chosen_fill_offset | (candidate_fill_offset[x] & {8{choice[x]}});
    end
  end

  // ==========================================================================
  // Container fill
  // ==========================================================================

  // Word indices carry an offset of 32, so a fill before the base stays
  // positive. Words from the limit on were not received.
  logic [7:0]                     limit;
  logic [NUM_CONTAINERS-1:0]      in_range;
  logic [NUM_CONTAINERS-1:0]      over;
  logic [NUM_CONTAINERS-1:0][7:0] offset_index;

  assign limit = two ? 8'd64 : 8'd48;

  for (genvar i = 0; i < NUM_CONTAINERS; i++) begin : g_container
    assign offset_index[i] = fill_offset + 8'(i);
    assign in_range[i]     = (6'(i) >= {1'b0, current.fill_base}) & (6'(i) < current.fill_end);
    assign over[i]         = (offset_index[i] >= limit);
  end

  // Rotator: container i of a fill takes word (fill_offset + i) mod 32.
  // Stage k shifts by 16 >> k words. Only the words that feed a container are
  // built, and every four of them have their own true and complement copy of
  // the stage's select bit.
  localparam int SHIFT_SPAN = 4;

  function automatic int rotate_words(input int stage);
    return (NUM_CONTAINERS + (HEADER_WORDS >> stage) - 1 < HEADER_WORDS) ?
           NUM_CONTAINERS + (HEADER_WORDS >> stage) - 1 : HEADER_WORDS;
  endfunction

  logic [5:0][HEADER_WORDS-1:0][CONTAINER_BITS-1:0] rotate;

  assign rotate[0] = selected;

  for (genvar k = 0; k < 5; k++) begin : g_rotate
    localparam int COPIES = (rotate_words(k + 1) + SHIFT_SPAN - 1) / SHIFT_SPAN;

    logic [COPIES-1:0] shift;
    logic [COPIES-1:0] shift_n;

    // Loaded like fill_offset, and kept apart from it
    (* keep *)
    always_ff @(posedge clk) begin
      if (load_step) begin
        shift   <= {COPIES{chosen_fill_offset[4-k]}};
        shift_n <= {COPIES{~chosen_fill_offset[4-k]}};
      end else begin
        shift   <= {COPIES{entries[0].fill_delta[4-k]}};
        shift_n <= {COPIES{~entries[0].fill_delta[4-k]}};
      end
    end

    for (genvar p = 0; p < HEADER_WORDS; p++) begin : g_word
      if (p < rotate_words(k + 1)) begin : g_used
        assign rotate[k+1][p] =
          (rotate[k][(p + (16 >> k)) % HEADER_WORDS] & {CONTAINER_BITS{shift[p/SHIFT_SPAN]}}) |
          (rotate[k][p]                              & {CONTAINER_BITS{shift_n[p/SHIFT_SPAN]}});
      end else begin : g_unused
        assign rotate[k+1][p] = '0;
      end
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // The last step is taken only while walking.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking       <= 1'b0;
      step          <= 2'd0;
      ended         <= 1'b0;
      done          <= 1'b0;
      buffer_sel    <= 1'b0;
      buffer_onehot <= 2'b01;
    end else begin
      if (release_result)
        done <= 1'b0;
      if (last_step) begin
        walking       <= 1'b0;
        step          <= 2'd0;
        ended         <= 1'b0;
        done          <= 1'b1;
        buffer_sel    <= ~buffer_sel;
        buffer_onehot <= {buffer_onehot[0], buffer_onehot[1]};
      end else if (step_on) begin
        walking <= 1'b1;
        step    <= step + 2'd1;
        if (ends)
          ended <= 1'b1;
      end
    end
  end

  // Idle walkers hold the inputs of step 0, so a walk starts without delay.
  always_ff @(posedge clk) begin
    if (load_step) begin
      state_onehot    <= chosen_state;
      base            <= base_next;
      next_onehot     <= chosen_next;
      adv             <= chosen_adv;
      accept          <= chosen_accept;
      key_top         <= chosen_key_top;
      key_high_onehot <= chosen_key_high;
      fill_offset     <= chosen_fill_offset;
    end else begin
      state_onehot    <= 16'd1;
      base            <= 7'd0;
      next_onehot     <= {decode_state(entries[0].next_default),
                          decode_state(entries[0].next1),
                          decode_state(entries[0].next0)};
      adv             <= entries[0].adv;
      accept          <= entries[0].accept;
      key_top         <= {2'd0, entries[0].key_off[5]};
      key_high_onehot <= decode_octal(entries[0].key_off[5:3]);
      fill_offset     <= 8'(entries[0].fill_delta);
    end
  end

  // Copies of buffer_onehot and of the low key select, kept apart
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_pick <= {2*HEADER_WORDS{2'b01}};
    else if (last_step)
      word_pick <= {2*HEADER_WORDS{buffer_onehot[0], buffer_onehot[1]}};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (load_step)
      key_low_onehot <= {4{chosen_key_low}};
    else
      key_low_onehot <= {4{decode_octal(entries[0].key_off[2:0])}};
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // Each container has its own clock gate. Step 0 writes every container,
  // so one that no step fills reads zero.
  for (genvar i = 0; i < NUM_CONTAINERS; i++) begin : g_fill
    logic                      fill_enable;
    logic                      fill_clk;
    logic [CONTAINER_BITS-1:0] container;

    assign fill_enable = step_on & ~ended & ((step == 2'd0) | in_range[i]);

    hdisp_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (fill_enable),
      .scan_en   (scan_en),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      container <= rotate[5][i] & {CONTAINER_BITS{in_range[i] & ~over[i]}};
    end

    assign containers[CONTAINER_BITS * i +: CONTAINER_BITS] = container;
  end

  always_ff @(posedge clk) begin
    if (step_on && !ended) begin
      if (step == 2'd0)
        past_end <= (|(in_range & over)) | (~ends & key_beyond);
      else
        past_end <= past_end | (|(in_range & over)) | (~ends & key_beyond);

      if (ends) begin
        class_id  <= current.class_id;
        no_accept <= ~accept;
      end
    end
  end

endmodule
