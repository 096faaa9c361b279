// ============================================================================
// hdisp_tb.sv  Self-checking top-level testbench of hdisp_top
// ============================================================================

`timescale 1ns/1ps

module hdisp_tb;

  import hdisp_pkg::*;
  import hdisp_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // The core side may take this many edges to act on an asserted rst_n.
  localparam int RESET_ACT       = 6;
  localparam int CORE_RELEASE    = 5;
  localparam int RING_RELEASE    = 6;
  localparam int RESET_HOLD      = 12;
  localparam int SLOT_FREE       = 0;
  localparam int SLOT_HELD       = 1;
  localparam int SLOT_REREAD     = 2;
  localparam int KIND_NEW        = 0;
  localparam int KIND_REC        = 1;
  localparam int PENDING         = -1;
  localparam int LOST            = -2;
  localparam int MAX_ERRORS      = 30;
  localparam int LATENCY_LIMIT   = 11;
  localparam real RATE_LIMIT     = 2.0;

  // Recirculation port. recirc_ready is low only when the skid buffer will
  // be full at the next edge, so it is full and the east side has no credit
  // to launch. The three credits of the west buffer are then in the hop, in
  // its entries, or at most one on its way back east, so at least four
  // vectors wait.
  localparam int RECIRC_SKID     = 2;
  localparam int RECIRC_WEST     = 3;
  localparam int RECIRC_HOLD     = RECIRC_SKID + RECIRC_WEST;
  localparam int RECIRC_LOW_MIN  = RECIRC_HOLD - 1;
  localparam int ACCEPT_TO_ISSUE = 3;
  localparam int ISSUE_TO_READ   = 6;

  // A header's last beat taken at edge e is in the spine root register at
  // e + 6 when it meets nothing, and the vector that loses a meeting two edges
  // after the winner.
  localparam int HEADER_TO_ISSUE = 6;
  localparam int HEADER_LATENCY  = 10;
  localparam int ISSUE_SPACING   = 2;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name = "workload";
  string tests [$];
  int    seed = 1;
  real   clk_period_ns = 0.943;
  real   ring_period_ns = 4.0;
  int    watchdog_us = 400;
  bit    verbose = 0;

  function automatic bit has_test(string name);
    foreach (tests[i]) if (tests[i] == name) return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                      clk = 0;
  logic                      ring_clk = 0;
  logic                      rst_n = 0;
  logic                      ring_rst_n = 0;

  logic                      hdr_valid = 0;
  logic                      hdr_ready;
  logic                      hdr_last = 0;
  logic [BEAT_BITS-1:0]      hdr_data = '0;
  logic [SIDE_BITS-1:0]      hdr_side = '0;

  logic                      recirc_valid = 0;
  logic                      recirc_ready;
  logic [VEC_BITS-1:0]       recirc_vec = '0;

  logic [NUM_SLICES-1:0]     me_rd_valid;
  logic [NUM_SLICES-1:0]     me_rd_ready = '0;
  logic [SLOT_ID_BITS-1:0]   me_rd_slot [NUM_SLICES];
  logic [SLOT_BITS-1:0]      me_rd_data [NUM_SLICES];
  logic [NUM_SLICES-1:0]     me_wb_valid = '0;
  logic [NUM_SLICES-1:0]     me_wb_ready;
  logic [SLOT_ID_BITS-1:0]   me_wb_slot [NUM_SLICES];
  logic [NUM_SLICES-1:0]     me_wb_release = '0;
  logic [SLOT_BITS-1:0]      me_wb_data [NUM_SLICES];

  logic                      ring_in_valid = 0;
  logic [7:0]                ring_in_data = '0;
  logic                      ring_out_valid;
  logic [7:0]                ring_out_data;

  logic                      scan_en = 0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      me_wb_slot[s] = '0;
      me_wb_data[s] = '0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  hdisp_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_last       (hdr_last),
    .hdr_data       (hdr_data),
    .hdr_side       (hdr_side),
    .recirc_valid   (recirc_valid),
    .recirc_ready   (recirc_ready),
    .recirc_vec     (recirc_vec),
    .me0_rd_valid   (me_rd_valid[0]),
    .me0_rd_ready   (me_rd_ready[0]),
    .me0_rd_slot    (me_rd_slot[0]),
    .me0_rd_data    (me_rd_data[0]),
    .me0_wb_valid   (me_wb_valid[0]),
    .me0_wb_ready   (me_wb_ready[0]),
    .me0_wb_slot    (me_wb_slot[0]),
    .me0_wb_release (me_wb_release[0]),
    .me0_wb_data    (me_wb_data[0]),
    .me1_rd_valid   (me_rd_valid[1]),
    .me1_rd_ready   (me_rd_ready[1]),
    .me1_rd_slot    (me_rd_slot[1]),
    .me1_rd_data    (me_rd_data[1]),
    .me1_wb_valid   (me_wb_valid[1]),
    .me1_wb_ready   (me_wb_ready[1]),
    .me1_wb_slot    (me_wb_slot[1]),
    .me1_wb_release (me_wb_release[1]),
    .me1_wb_data    (me_wb_data[1]),
    .me2_rd_valid   (me_rd_valid[2]),
    .me2_rd_ready   (me_rd_ready[2]),
    .me2_rd_slot    (me_rd_slot[2]),
    .me2_rd_data    (me_rd_data[2]),
    .me2_wb_valid   (me_wb_valid[2]),
    .me2_wb_ready   (me_wb_ready[2]),
    .me2_wb_slot    (me_wb_slot[2]),
    .me2_wb_release (me_wb_release[2]),
    .me2_wb_data    (me_wb_data[2]),
    .me3_rd_valid   (me_rd_valid[3]),
    .me3_rd_ready   (me_rd_ready[3]),
    .me3_rd_slot    (me_rd_slot[3]),
    .me3_rd_data    (me_rd_data[3]),
    .me3_wb_valid   (me_wb_valid[3]),
    .me3_wb_ready   (me_wb_ready[3]),
    .me3_wb_slot    (me_wb_slot[3]),
    .me3_wb_release (me_wb_release[3]),
    .me3_wb_data    (me_wb_data[3]),
    .me4_rd_valid   (me_rd_valid[4]),
    .me4_rd_ready   (me_rd_ready[4]),
    .me4_rd_slot    (me_rd_slot[4]),
    .me4_rd_data    (me_rd_data[4]),
    .me4_wb_valid   (me_wb_valid[4]),
    .me4_wb_ready   (me_wb_ready[4]),
    .me4_wb_slot    (me_wb_slot[4]),
    .me4_wb_release (me_wb_release[4]),
    .me4_wb_data    (me_wb_data[4]),
    .me5_rd_valid   (me_rd_valid[5]),
    .me5_rd_ready   (me_rd_ready[5]),
    .me5_rd_slot    (me_rd_slot[5]),
    .me5_rd_data    (me_rd_data[5]),
    .me5_wb_valid   (me_wb_valid[5]),
    .me5_wb_ready   (me_wb_ready[5]),
    .me5_wb_slot    (me_wb_slot[5]),
    .me5_wb_release (me_wb_release[5]),
    .me5_wb_data    (me_wb_data[5]),
    .me6_rd_valid   (me_rd_valid[6]),
    .me6_rd_ready   (me_rd_ready[6]),
    .me6_rd_slot    (me_rd_slot[6]),
    .me6_rd_data    (me_rd_data[6]),
    .me6_wb_valid   (me_wb_valid[6]),
    .me6_wb_ready   (me_wb_ready[6]),
    .me6_wb_slot    (me_wb_slot[6]),
    .me6_wb_release (me_wb_release[6]),
    .me6_wb_data    (me_wb_data[6]),
    .me7_rd_valid   (me_rd_valid[7]),
    .me7_rd_ready   (me_rd_ready[7]),
    .me7_rd_slot    (me_rd_slot[7]),
    .me7_rd_data    (me_rd_data[7]),
    .me7_wb_valid   (me_wb_valid[7]),
    .me7_wb_ready   (me_wb_ready[7]),
    .me7_wb_slot    (me_wb_slot[7]),
    .me7_wb_release (me_wb_release[7]),
    .me7_wb_data    (me_wb_data[7]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int cycle = 0;
  int ring_cycle = 0;

  initial begin : core_clock
    int period_ps;
    int high_ps;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) ;
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1;
      #(real'(high_ps) / 1000.0) clk = 0;
    end
  end

  initial begin : ring_clock
    #1.3;
    forever begin
      ring_clk = 1;
      #(ring_period_ns / 2.0) ring_clk = 0;
      #(ring_period_ns / 2.0);
    end
  end

  always @(posedge clk) cycle = cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d ring %0d: %s", cycle, ring_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose) $display("note cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  register_model regs = new();
  header_stream  stream = new();
  merge_model    merge = new();

  // Vectors in issue order, by kind, and the spine order seen by the slices
  vec_t issued_new [$];
  vec_t issued_rec [$];
  int   spine_kind [$];
  int   spine_index [$];
  int   spine_pos [NUM_SLICES];
  int   spine_new_taken = 0;
  int   spine_rec_taken = 0;

  // Slot view of every match engine
  int         slot_state [NUM_SLICES][NUM_SLOTS];
  slot_word_t slot_data  [NUM_SLICES][NUM_SLOTS];
  int         wb_due     [NUM_SLICES][NUM_SLOTS];
  int         wb_cycle   [NUM_SLICES][NUM_SLOTS];
  int         held_q     [NUM_SLICES][$];
  bit         wb_isolated [NUM_SLICES][NUM_SLOTS];
  int         last_wb_cycle [NUM_SLICES];
  bit         slot_seen  [NUM_SLICES][NUM_SLOTS];

  // Set while no slot has been written since a core reset
  bit         rd_quiet = 0;

  // Set while no slot may be queued for read
  bit         rd_idle = 0;

  // Measurements
  int first_read_cycle [NUM_SLICES][$];
  int rd_rise_cycle [NUM_SLICES];
  int reread_latency [$];
  int hdr_last_accept_cycle = -1;
  int reads_total = 0;
  int rereads_total = 0;
  int wb_total = 0;
  int bad_wb_total = 0;
  int releases_total = 0;
  int beats_accepted = 0;
  int recirc_accepted = 0;

  // Recirculation port record by index into issued_rec, with slice 0's reads
  int rec_accept_cycle [$];
  int rec_read_cycle [$];
  int rec_low_cycle [$];
  bit recirc_watch = 0;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int  core_assert_cycle = 0;
  int  core_release_cycle = -1000;
  bit  run_possible = 0;
  int  run_off_cycle = 0;
  real reset_certain_since_ns = 0.0;
  bit  reset_certain_now = 1;

  function automatic bit core_reset_certain();
    if (!rst_n) return cycle >= core_assert_cycle + RESET_ACT;
    return cycle <= core_release_cycle + CORE_RELEASE - 1;
  endfunction

  function automatic bit core_reset_possible();
    return !rst_n || cycle <= core_release_cycle + CORE_RELEASE + 1;
  endfunction

  // ==========================================================================
  // Traffic knobs
  // ==========================================================================

  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic [SIDE_BITS-1:0] side;
    logic                 last;
    bit                   hold;
  } beat_t;

  beat_t beat_q [$];
  vec_t  recirc_q [$];
  int    hdr_rate = 100;
  int    recirc_rate = 100;
  string recirc_pace = "";
  int    recirc_pace_phase = 0;
  bit    hdr_busy = 0;
  bit    recirc_busy = 0;

  int    rd_ready_rate [NUM_SLICES];
  string read_pace [NUM_SLICES];
  int    read_pace_phase [NUM_SLICES];
  int    paced_ready [NUM_SLICES];
  int    paced_taken [NUM_SLICES];
  int    release_rate [NUM_SLICES];
  int    wb_delay_min [NUM_SLICES];
  int    wb_delay_max [NUM_SLICES];
  bit    hold_bank [NUM_SLICES][2];
  bit    hold_all [NUM_SLICES];
  bit    double_wb [NUM_SLICES];

  typedef struct {
    logic [SLOT_ID_BITS-1:0] slot;
    bit                      release_flag;
    slot_word_t              data;
  } wb_t;

  wb_t   bad_wb_q [NUM_SLICES][$];
  wb_t   wb_now [NUM_SLICES];
  bit    wb_busy [NUM_SLICES];
  bit    rd_wait [NUM_SLICES];
  logic [SLOT_ID_BITS-1:0] rd_wait_slot [NUM_SLICES];
  slot_word_t rd_wait_data [NUM_SLICES];
  bit    rd_valid_before [NUM_SLICES];

  function automatic void me_defaults();
    for (int s = 0; s < NUM_SLICES; s++) begin
      rd_ready_rate[s] = 100;
      read_pace[s] = "";
      read_pace_phase[s] = 0;
      release_rate[s] = 100;
      wb_delay_min[s] = 0;
      wb_delay_max[s] = 3;
      hold_bank[s][0] = 0;
      hold_bank[s][1] = 0;
      hold_all[s] = 0;
      double_wb[s] = 0;
    end
  endfunction

  function automatic void me_clear();
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        slot_state[s][i] = SLOT_FREE;
        slot_data[s][i] = '0;
        wb_due[s][i] = 0;
        wb_cycle[s][i] = 0;
        wb_isolated[s][i] = 0;
      end
      last_wb_cycle[s] = -100;
      held_q[s].delete();
      bad_wb_q[s].delete();
      wb_busy[s] = 0;
      rd_wait[s] = 0;
      rd_valid_before[s] = 0;
      spine_pos[s] = 0;
      rd_rise_cycle[s] = -1;
    end
    issued_new.delete();
    issued_rec.delete();
    rec_accept_cycle.delete();
    rec_read_cycle.delete();
    spine_kind.delete();
    spine_index.delete();
    spine_new_taken = 0;
    spine_rec_taken = 0;
  endfunction

  // ==========================================================================
  // Random data
  // ==========================================================================

  function automatic logic [31:0] random32();
    return $urandom();
  endfunction

  function automatic slot_word_t random_slot_word();
    slot_word_t word;
    for (int i = 0; i < SLOT_BITS / 32; i++) word[32*i +: 32] = $urandom();
    return word;
  endfunction

  function automatic vec_t random_vector();
    vec_t vector;
    for (int i = 0; i < VW / 32; i++) vector[32*i +: 32] = $urandom();
    return vector;
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Wanted values, written over the ring; the model follows the answers
  logic [31:0] want_parse [TOP_STATES][3];
  logic [31:0] want_class [NUM_SLICES][2*NUM_CLASSES];

  // Classes that parses and recirculated vectors use; only their tables are
  // programmed, because a full programming pass costs 22,000 core cycles.
  int          active_classes [$];
  bit          all_classes = 0;


  // ==========================================================================
  // Headers
  // ==========================================================================






  // Model side of an accepted beat
  function automatic void accept_beat(beat_t beat);
    header_t done [2];
    int      count;
    beats_accepted++;
    if (!rst_n) return;
    count = stream.beat(beat.data, beat.side, beat.last, done);
    regs.top_status |= stream.status_set;
    for (int i = 0; i < count; i++) begin
      walk_t walk;
      vec_t  vector = parse(regs, done[i], walk);
      issued_new.push_back(vector);
    end
    if (beat.last) hdr_last_accept_cycle = cycle;
  endfunction

  // ==========================================================================
  // Stopped clocks
  // ==========================================================================

  // Each clock is held low from a falling edge while its hold bit is set
  bit clk_hold = 0;
  bit ring_clk_hold = 0;

  always @(posedge clk_hold) force clk = 1'b0;
  always @(negedge clk_hold) release clk;
  always @(posedge ring_clk_hold) force ring_clk = 1'b0;
  always @(negedge ring_clk_hold) release ring_clk;

  // Class table probe
  // While class table writes wait on a stopped clk, the probe vector may read
  // the table from before or after them; each slice's outcome is kept.
  localparam int PROBE_UNREAD  = 0;
  localparam int PROBE_BEFORE  = 1;
  localparam int PROBE_AFTER   = 2;
  localparam int PROBE_NEITHER = 3;

  bit            probe_on = 0;
  vec_t          probe_vector;
  register_model probe_regs;
  int            probe_outcome [NUM_SLICES];

  function automatic slot_word_t expected_word(int s, vec_t vector, slot_word_t data);
    slot_word_t old_word = slot_word(regs, s, vector);
    slot_word_t new_word;
    if (!probe_on || vector !== probe_vector) return old_word;
    new_word = slot_word(probe_regs, s, vector);
    if (data === old_word) begin
      probe_outcome[s] = PROBE_BEFORE;
    end else if (data === new_word) begin
      probe_outcome[s] = PROBE_AFTER;
      return new_word;
    end else begin
      probe_outcome[s] = PROBE_NEITHER;
    end
    return old_word;
  endfunction

  // ==========================================================================
  // Read link
  // ==========================================================================

  function automatic void first_read(int s, int slot, slot_word_t data);
    int pos = spine_pos[s];
    if (pos < spine_kind.size()) begin
      vec_t       vector = (spine_kind[pos] == KIND_NEW) ? issued_new[spine_index[pos]] : issued_rec[spine_index[pos]];
      slot_word_t want = expected_word(s, vector, data);
      if (data !== want)
        fail($sformatf("slice %0d slot %02h: vector %0d (%s) reads %h, expected %h", s, slot, pos,
                       spine_kind[pos] == KIND_NEW ? "new" : "recirculated", data, want));
    end else begin
      bit new_ok = 0;
      bit rec_ok = 0;
      if (spine_new_taken < issued_new.size())
        new_ok = (data === expected_word(s, issued_new[spine_new_taken], data));
      if (spine_rec_taken < issued_rec.size())
        rec_ok = (data === expected_word(s, issued_rec[spine_rec_taken], data));
      if (new_ok) begin
        spine_kind.push_back(KIND_NEW);
        spine_index.push_back(spine_new_taken);
        spine_new_taken++;
      end else if (rec_ok) begin
        spine_kind.push_back(KIND_REC);
        spine_index.push_back(spine_rec_taken);
        spine_rec_taken++;
      end else begin
        string text = $sformatf("slice %0d slot %02h: vector %0d reads %h, matching no waiting vector", s, slot, pos, data);
        if (spine_new_taken < issued_new.size())
          text = {text, $sformatf("; next new %h", slot_word(regs, s, issued_new[spine_new_taken]))};
        if (spine_rec_taken < issued_rec.size())
          text = {text, $sformatf("; next recirculated %h", slot_word(regs, s, issued_rec[spine_rec_taken]))};
        fail(text);
        spine_kind.push_back(KIND_NEW);
        spine_index.push_back(spine_new_taken);
        if (spine_new_taken < issued_new.size()) spine_new_taken++;
      end
    end
    if (s == 0 && spine_kind[pos] == KIND_REC && spine_index[pos] < rec_read_cycle.size())
      rec_read_cycle[spine_index[pos]] = cycle;
    spine_pos[s]++;
    first_read_cycle[s].push_back(cycle);
  endfunction

  function automatic void handle_read(int s, logic [SLOT_ID_BITS-1:0] slot, slot_word_t data);
    reads_total++;
    slot_seen[s][slot] = 1;
    case (slot_state[s][slot])
      SLOT_REREAD: begin
        rereads_total++;
        if (data !== slot_data[s][slot])
          fail($sformatf("slice %0d slot %02h: re-read gives %h, written back %h", s, slot, data, slot_data[s][slot]));
        if (wb_isolated[s][slot])
          reread_latency.push_back(cycle - wb_cycle[s][slot]);
      end
      SLOT_HELD: begin
        fail($sformatf("slice %0d slot %02h: read again while at the match engine", s, slot));
      end
      default: begin
        first_read(s, slot, data);
      end
    endcase
    slot_state[s][slot] = SLOT_HELD;
    slot_data[s][slot] = data;
    wb_due[s][slot] = cycle + $urandom_range(wb_delay_min[s], wb_delay_max[s]);
    held_q[s].push_back(slot);
  endfunction

  // ==========================================================================
  // Write-back link
  // ==========================================================================

  function automatic wb_t bad_wb(int slot, bit release_flag);
    wb_t wb;
    wb.slot = 7'(slot);
    wb.release_flag = release_flag;
    wb.data = random_slot_word();
    return wb;
  endfunction

  function automatic void held_remove(int s, int slot);
    for (int i = 0; i < held_q[s].size(); i++)
      if (held_q[s][i] == slot) begin
        held_q[s].delete(i);
        return;
      end
  endfunction

  function automatic int slot_not_held(int s, int slot);
    if (slot_state[s][slot] != SLOT_HELD) return slot;
    for (int i = 0; i < NUM_SLOTS; i++)
      if (slot_state[s][(slot + i) % NUM_SLOTS] != SLOT_HELD) return (slot + i) % NUM_SLOTS;
    return slot;
  endfunction

  // Injected write-backs go first and never name a slot at the match engine
  function automatic bit pick_wb(int s, output wb_t wb);
    int candidates [$];
    wb = '{slot: '0, release_flag: 1'b0, data: '0};
    if (bad_wb_q[s].size() > 0) begin
      wb = bad_wb_q[s].pop_front();
      wb.slot = 7'(slot_not_held(s, wb.slot));
      return 1;
    end
    if (hold_all[s]) return 0;
    for (int i = 0; i < held_q[s].size() && candidates.size() < 4; i++) begin
      int slot = held_q[s][i];
      if (wb_due[s][slot] <= cycle && !hold_bank[s][slot / BANK_ROWS]) candidates.push_back(i);
    end
    if (candidates.size() == 0) return 0;
    begin
      int index = candidates[$urandom_range(0, candidates.size() - 1)];
      int slot = held_q[s][index];
      held_q[s].delete(index);
      wb.slot = slot;
      wb.release_flag = ($urandom_range(0, 99) < release_rate[s]);
      wb.data = random_slot_word();
    end
    return 1;
  endfunction

  function automatic void complete_wb(int s, wb_t wb);
    wb_total++;
    if (slot_state[s][wb.slot] != SLOT_HELD) begin
      bad_wb_total++;
      regs.slice_status[s][SLICE_WB_ERROR] = 1;
      last_wb_cycle[s] = cycle;
      return;
    end
    held_remove(s, wb.slot);
    wb_cycle[s][wb.slot] = cycle;
    wb_isolated[s][wb.slot] = (cycle - last_wb_cycle[s] >= 3);
    last_wb_cycle[s] = cycle;
    if (wb.release_flag) begin
      releases_total++;
      slot_state[s][wb.slot] = SLOT_FREE;
    end else begin
      slot_state[s][wb.slot] = SLOT_REREAD;
      slot_data[s][wb.slot] = wb.data;
      if (double_wb[s]) bad_wb_q[s].push_back(bad_wb(wb.slot, 0));
    end
  endfunction

  // ==========================================================================
  // Core-domain step, at every falling edge of clk
  // ==========================================================================

  // Every output changes only at a rising edge, so the values sampled here are
  // the ones the next rising edge sees. Inputs are driven here as well, and a
  // transfer is counted when valid and ready are both high after driving.
  task automatic core_step();
    logic                  ready_hdr = hdr_ready;
    logic                  ready_recirc = recirc_ready;
    logic [NUM_SLICES-1:0] ready_wb = me_wb_ready;
    logic [NUM_SLICES-1:0] valid_rd = me_rd_valid;
    bit                    certain = core_reset_certain();
    bit                    judged = cycle >= RESET_ACT;
    bit                    recirc_open = 1;

    // Reset windows
    if (certain && !reset_certain_now) reset_certain_since_ns = $realtime;
    reset_certain_now = certain;

    // Outputs known and quiet in reset
    if (judged && !certain) begin
      if ($isunknown({ready_hdr, ready_recirc, ready_wb, valid_rd}))
        fail("control output unknown after reset");
    end
    if (certain) begin
      if (ready_hdr)    fail("hdr_ready high in core reset");
      if (ready_recirc) fail("recirc_ready high in core reset");
      if (ready_wb != 0) fail($sformatf("me_wb_ready %b high in core reset", ready_wb));
      if (valid_rd != 0) fail($sformatf("me_rd_valid %b high in core reset", valid_rd));
    end
    if (rd_quiet && valid_rd != 0)
      fail($sformatf("me_rd_valid %b high with no slot written since the core reset", valid_rd));
    if (rd_idle && valid_rd != 0)
      fail($sformatf("me_rd_valid %b high with every slot free", valid_rd));
    if (judged && !run_possible && cycle >= run_off_cycle && cycle >= core_assert_cycle + RESET_ACT) begin
      if (ready_hdr)    fail("hdr_ready high while run is clear");
      if (ready_recirc) fail("recirc_ready high while run is clear");
    end

    // Header source
    if (!hdr_busy && beat_q.size() > 0 && !beat_q[0].hold && judged && $urandom_range(0, 99) < hdr_rate) begin
      hdr_data = beat_q[0].data;
      hdr_side = beat_q[0].side;
      hdr_last = beat_q[0].last;
      hdr_busy = 1;
    end
    hdr_valid = hdr_busy;
    if (hdr_busy && ready_hdr) begin
      accept_beat(beat_q.pop_front());
      hdr_busy = 0;
    end

    // Recirculation source, which shares the core reset
    if (!rst_n) recirc_busy = 0;
    if (recirc_watch && judged && !ready_recirc && run_possible && !core_reset_possible())
      rec_low_cycle.push_back(cycle);
    if (recirc_pace.len() > 0) begin
      recirc_open = (recirc_pace[recirc_pace_phase % recirc_pace.len()] == "1");
      recirc_pace_phase++;
    end
    if (!recirc_busy && rst_n && recirc_q.size() > 0 && judged && recirc_open && $urandom_range(0, 99) < recirc_rate) begin
      recirc_vec = recirc_q.pop_front();
      recirc_busy = 1;
    end
    recirc_valid = recirc_busy;
    if (recirc_busy && ready_recirc) begin
      recirc_accepted++;
      if (rst_n) begin
        issued_rec.push_back(recirculated(recirc_vec));
        rec_accept_cycle.push_back(cycle);
        rec_read_cycle.push_back(-1);
      end
      recirc_busy = 0;
    end

    // Match engines
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic                    valid = valid_rd[s];
      logic [SLOT_ID_BITS-1:0] slot = me_rd_slot[s];
      slot_word_t              data = me_rd_data[s];

      if (valid && !rd_valid_before[s]) rd_rise_cycle[s] = cycle;
      rd_valid_before[s] = valid;

      // A read link holds its word until taken
      if (rd_wait[s] && !core_reset_possible()) begin
        if (!valid)
          fail($sformatf("slice %0d: me_rd_valid fell before the transfer", s));
        else if (slot !== rd_wait_slot[s] || data !== rd_wait_data[s])
          fail($sformatf("slice %0d: read word changed before the transfer", s));
      end

      if (!rst_n) begin
        me_rd_ready[s] = 0;
        me_wb_valid[s] = 0;
        wb_busy[s] = 0;
        rd_wait[s] = 0;
        continue;
      end

      // A paced link follows its pattern and counts its transfers
      if (read_pace[s].len() > 0) begin
        me_rd_ready[s] = (read_pace[s][read_pace_phase[s] % read_pace[s].len()] == "1");
        read_pace_phase[s]++;
        if (me_rd_ready[s]) paced_ready[s]++;
        if (me_rd_ready[s] && valid) paced_taken[s]++;
      end else begin
        me_rd_ready[s] = ($urandom_range(0, 99) < rd_ready_rate[s]);
      end
      if (valid && me_rd_ready[s] && judged) begin
        if ($isunknown({slot, data})) fail($sformatf("slice %0d: read word unknown", s));
        handle_read(s, slot, data);
        rd_wait[s] = 0;
      end else begin
        rd_wait[s] = valid && judged;
        rd_wait_slot[s] = slot;
        rd_wait_data[s] = data;
      end

      if (!wb_busy[s] && judged && pick_wb(s, wb_now[s])) wb_busy[s] = 1;
      me_wb_valid[s] = wb_busy[s];
      me_wb_slot[s] = wb_now[s].slot;
      me_wb_release[s] = wb_now[s].release_flag;
      me_wb_data[s] = wb_now[s].data;
      if (wb_busy[s] && ready_wb[s]) begin
        complete_wb(s, wb_now[s]);
        wb_busy[s] = 0;
      end
    end

    // Every ready is a register output, so driving the inputs moves none
    #0.02;
    if (judged) begin
      if (hdr_ready !== ready_hdr)       fail("hdr_ready follows an input in the same cycle");
      if (recirc_ready !== ready_recirc) fail("recirc_ready follows an input in the same cycle");
      if (me_wb_ready !== ready_wb)      fail("me_wb_ready follows an input in the same cycle");
      if (me_rd_valid !== valid_rd)      fail("me_rd_valid follows an input in the same cycle");
    end
  endtask

  always @(negedge clk) core_step();

  // ==========================================================================
  // Ring master and monitor, at every falling edge of ring_clk
  // ==========================================================================

  frame_t      ring_frame [int];
  int          ring_start [int];
  real         ring_start_ns [int];
  int          ring_status [int];
  logic [31:0] ring_rdata [int];
  bit          ring_may_lose [int];
  bit          ring_check_read [int];
  int          ring_next_id = 0;
  int          tx_q [$];
  int          inflight_q [$];
  int          tx_id = -1;
  int          tx_index = 0;
  int          tx_idle = 100;
  int          ring_gap = 1;
  int          ring_safe_cycle = 1 << 30;
  bit          ring_stream_in_reset = 0;
  int          ring_reset_cycle = 0;
  int          rx_id = -1;
  int          rx_len = 0;
  bit          rx_ignore = 0;
  frame_t      rx_frame = '0;
  int          busy_answers = 0;
  int          busy_outside_reset = 0;
  int          frames_done = 0;
  int          frames_lost = 0;


  function automatic void frame_lost(int id);
    frame_t sent = ring_frame[id];
    int     node = frame_node(sent);
    frames_lost++;
    ring_status[id] = LOST;
    if (node >= 0 && frame_byte(sent, 1) == CMD_WRITE && register_model::writable(node, frame_address(sent)))
      regs.write_uncertain(node, frame_address(sent), frame_data(sent));
    note($sformatf("frame %0d lost", id));
  endfunction

  // Check one frame at ring_out against what was sent
  function automatic void frame_answered(int id, frame_t got);
    frame_t      sent = ring_frame[id];
    int          node = frame_node(sent);
    logic [7:0]  command = frame_byte(sent, 1);
    logic [15:0] address = frame_address(sent);
    logic [7:0]  status = frame_byte(got, 15);
    bit          known = (command == CMD_WRITE || command == CMD_READ) && node >= 0 && register_model::known(node, address);
    bit          in_reset = reset_certain_now && reset_certain_since_ns <= ring_start_ns[id];
    frame_t      want;

    frames_done++;
    ring_status[id] = status;
    ring_rdata[id] = frame_read_data(got);

    // Frames that address no node
    if (node < 0) begin
      want = frame_answer(sent, STATUS_SENT, '0, 0);
      if (got !== want) fail($sformatf("frame %0d hop %0d: %h at ring_out, expected %h", id, frame_byte(sent, 0), got, want));
      return;
    end

    // Bytes that pass unchanged
    want = frame_answer(sent, status, frame_read_data(got), 1);
    if (got !== want)
      fail($sformatf("frame %0d: bytes changed, %h at ring_out, sent %h", id, got, sent));
    if (command != CMD_READ && frame_read_data(got) !== frame_read_data(sent))
      fail($sformatf("frame %0d: read data bytes of a write changed", id));

    // Status
    if (!known) begin
      if (!(status == STATUS_ERROR || (status == STATUS_BUSY && core_reset_possible())))
        fail($sformatf("frame %0d node %0d command %02h address %04h: status %02h, expected error", id, node, command, address, status));
      return;
    end
    if (command == CMD_WRITE && !register_model::writable(node, address)) begin
      if (status != STATUS_ERROR && status != STATUS_DONE && status != STATUS_BUSY)
        fail($sformatf("frame %0d: status %02h on a read-only register", id, status));
      return;
    end
    if (status == STATUS_BUSY) begin
      busy_answers++;
      if (!core_reset_possible()) busy_outside_reset++;
      return;
    end
    if (status != STATUS_DONE) begin
      fail($sformatf("frame %0d node %0d command %02h address %04h: status %02h, expected done or busy", id, node, command, address, status));
      return;
    end
    if (in_reset)
      fail($sformatf("frame %0d node %0d address %04h: done while the core was in reset", id, node, address));

    // Effect of a done access
    if (command == CMD_WRITE) begin
      regs.write(node, address, frame_data(sent));
      if (node == 0 && address == TOP_RUN) begin
        run_possible = frame_data(sent)[0] || run_possible && core_reset_possible();
        if (!frame_data(sent)[0]) begin
          run_possible = 0;
          run_off_cycle = cycle + 4;
        end
      end
    end else if (ring_check_read[id] && !(node != 0 && address == SLICE_COUNT)) begin
      if (!regs.read_matches(node, address, frame_read_data(got)))
        fail($sformatf("frame %0d node %0d address %04h: reads %h, expected %h", id, node, address,
                       frame_read_data(got), regs.value(node, address)));
    end
  endfunction

  task automatic ring_step();
    logic       valid = ring_out_valid;
    logic [7:0] data = ring_out_data;

    // Monitor; bytes seen while ring_rst_n is low count as idle
    if (valid && !ring_rst_n && ring_cycle > ring_reset_cycle + RING_RELEASE)
      fail("ring_out_valid high in ring reset");
    if (valid && ring_rst_n) begin
      if (rx_len == 0) begin
        rx_ignore = 0;
        rx_id = -1;
        while (inflight_q.size() > 0 && ring_start[inflight_q[0]] + RING_LATENCY < ring_cycle && ring_may_lose[inflight_q[0]])
          frame_lost(inflight_q.pop_front());
        if (inflight_q.size() > 0 && ring_start[inflight_q[0]] + RING_LATENCY == ring_cycle) begin
          rx_id = inflight_q.pop_front();
        end else if (ring_cycle <= ring_reset_cycle + RING_LATENCY + 20) begin
          rx_ignore = 1;
        end else begin
          fail($sformatf("frame at ring_out in ring cycle %0d matches no frame sent", ring_cycle));
          rx_ignore = 1;
        end
      end
      if (rx_len < FRAME_BYTES) rx_frame = frame_set(rx_frame, rx_len, data);
      rx_len++;
      if (rx_len == FRAME_BYTES && !rx_ignore) frame_answered(rx_id, rx_frame);
      if (rx_len == FRAME_BYTES + 1) fail("frame at ring_out longer than 16 bytes");
    end else begin
      if (rx_len > 0 && rx_len < FRAME_BYTES && !rx_ignore) begin
        if (ring_may_lose[rx_id]) frame_lost(rx_id);
        else fail($sformatf("frame %0d cut after %0d bytes at ring_out", rx_id, rx_len));
      end
      rx_len = 0;
      if (inflight_q.size() > 0 && ring_start[inflight_q[0]] + RING_LATENCY < ring_cycle) begin
        int id = inflight_q.pop_front();
        if (ring_may_lose[id]) frame_lost(id);
        else begin
          fail($sformatf("frame %0d sent in ring cycle %0d never reached ring_out", id, ring_start[id]));
          ring_status[id] = LOST;
        end
      end
    end

    // Master
    if (tx_id < 0 && tx_idle >= ring_gap && tx_q.size() > 0 &&
        (ring_stream_in_reset || ring_cycle >= ring_safe_cycle)) begin
      tx_id = tx_q.pop_front();
      tx_index = 0;
      ring_start[tx_id] = ring_cycle;
      ring_start_ns[tx_id] = $realtime;
      ring_may_lose[tx_id] = !ring_rst_n || ring_cycle < ring_safe_cycle;
      inflight_q.push_back(tx_id);
    end
    if (tx_id >= 0) begin
      ring_in_valid = 1;
      ring_in_data = frame_byte(ring_frame[tx_id], tx_index);
      tx_index++;
      if (tx_index == FRAME_BYTES) begin
        tx_id = -1;
        tx_idle = 0;
      end
    end else begin
      ring_in_valid = 0;
      ring_in_data = $urandom();
      tx_idle++;
    end
  endtask

  always @(negedge ring_clk) ring_step();

  // Frame heads at ring_out
  // Every burst at ring_out must begin with a frame sent RING_LATENCY cycles
  // earlier, also next to a ring reset, where a cut frame must be dropped whole.
  bit ring_out_before = 0;

  function automatic bit frame_due(int ring_now);
    foreach (ring_start[id])
      if (ring_start[id] + RING_LATENCY == ring_now) return 1;
    return 0;
  endfunction

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_rst_n && !ring_out_before && !frame_due(ring_cycle))
      fail($sformatf("byte %02h at ring_out in ring cycle %0d begins no frame sent", ring_out_data, ring_cycle));
    ring_out_before = (ring_out_valid === 1'b1) && ring_rst_n;
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Timed tasks live in a class because Verilator inlines every call of a
  // module task into its process, which makes the build take many minutes.
  class scenario;

    function automatic void pick_classes(int count);
      active_classes.delete();
      while (active_classes.size() < count) begin
        int c = $urandom_range(0, NUM_CLASSES - 1);
        bit seen = 0;
        foreach (active_classes[i]) if (active_classes[i] == c) seen = 1;
        if (!seen) active_classes.push_back(c);
      end
    endfunction

    function automatic void random_config();
      for (int s = 0; s < TOP_STATES; s++) begin
        parse_entry_t e;
        e.key_off      = $urandom_range(0, 35);
        e.key_mask     = ($urandom_range(0, 3) == 0) ? 16'h0fff : 16'hffff;
        e.match0       = $urandom() & e.key_mask;
        e.match1       = $urandom() & e.key_mask;
        e.valid0       = ($urandom_range(0, 7) != 0);
        e.valid1       = ($urandom_range(0, 3) != 0);
        e.next0        = $urandom_range(1, 15);
        e.next1        = $urandom_range(1, 15);
        e.next_default = $urandom_range(0, 15);
        e.adv          = $urandom_range(0, 14);
        e.fill_word    = $urandom_range(0, 20);
        e.fill_base    = $urandom_range(0, NUM_CONTAINERS - 1);
        e.fill_count   = $urandom_range(0, 10);
        e.class_id     = 4'(active_classes[$urandom_range(0, active_classes.size() - 1)]);
        e.accept       = (s >= 8) ? ($urandom_range(0, 1) == 1) : ($urandom_range(0, 3) == 0);
        if (s == 0) e.accept = 0;
        for (int w = 0; w < 3; w++)
          want_parse[s][w] = entry_word(e, w) | (w == 0 ? 32'h8000_0000 & random32() : 32'h0);
      end
      for (int n = 0; n < NUM_SLICES; n++)
        for (int c = 0; c < 2*NUM_CLASSES; c++)
          want_class[n][c] = random32();
    endfunction

    // A header whose keys take the table's branches often
    function automatic header_t guided_header(int words);
      header_t header;
      int      state = 0;
      int      base = 0;
      header.received = words;
      header.side = {random32(), random32()};
      for (int w = 0; w < HEADER_WORDS; w++) header.words[w] = (w < words) ? random32() : '0;
      for (int j = 0; j < PARSE_STEPS - 1; j++) begin
        parse_entry_t e = regs.entry(state);
        int half = 2*base + int'(e.key_off);
        int pick = $urandom_range(0, 9);
        logic [15:0] key;
        if (e.accept) break;
        if (pick < 4 && e.valid0)      key = e.match0;
        else if (pick < 7 && e.valid1) key = e.match1;
        else                           key = random32();
        if (half / 2 < words) header.words[half / 2][16*(half % 2) +: 16] = key | (random32() & ~e.key_mask);
        begin
          word_t       word = (half / 2 < words) ? header.words[half / 2] : '0;
          logic [15:0] seen = word[16*(half % 2) +: 16] & e.key_mask;
          if (e.valid0 && seen == e.match0)      state = e.next0;
          else if (e.valid1 && seen == e.match1) state = e.next1;
          else                                   state = e.next_default;
        end
        base += int'(e.adv);
      end
      return header;
    endfunction

    function automatic beat_t make_beat(header_t header, int index, bit first, bit last);
      beat_t beat;
      for (int w = 0; w < 16; w++) beat.data[32*w +: 32] = header.words[16*index + w];
      beat.side = {first, 15'($urandom()), first ? header.side : 48'($urandom())};
      beat.last = last;
      beat.hold = 0;
      return beat;
    endfunction

    function automatic void queue_packet(int beats);
      header_t header = guided_header(16 * beats);
      if (beats == 1) begin
        beat_q.push_back(make_beat(header, 0, 1, 1));
      end else begin
        beat_q.push_back(make_beat(header, 0, 1, 0));
        beat_q.push_back(make_beat(header, 1, 0, 1));
      end
    endfunction

    function automatic void queue_packets(int count, int two_beat_percent);
      for (int i = 0; i < count; i++)
        queue_packet(($urandom_range(0, 99) < two_beat_percent) ? 2 : 1);
    endfunction

    function automatic void queue_recirc(int count);
      for (int i = 0; i < count; i++) begin
        vec_t vector = random_vector();
        vector[VW-64 +: 4] = 4'(active_classes[$urandom_range(0, active_classes.size() - 1)]);
        recirc_q.push_back(vector);
      end
    endfunction


    // ==========================================================================
    // Ring accesses
    // ==========================================================================

    function automatic int ring_post(logic [7:0] hop, logic [7:0] command, logic [15:0] address,
                                     logic [31:0] data, bit check_read = 1);
      int id = ring_next_id++;
      ring_frame[id] = make_frame(hop, command, address, data, 24'($urandom()), random32());
      ring_status[id] = PENDING;
      ring_rdata[id] = '0;
      ring_may_lose[id] = 0;
      ring_check_read[id] = check_read;
      tx_q.push_back(id);
      if (hop == 0 && command == CMD_WRITE && address == TOP_RUN && data[0]) run_possible = 1;
      return id;
    endfunction

    task automatic ring_wait(int id);
      while (ring_status[id] == PENDING) @(negedge ring_clk);
    endtask

    task automatic ring_wait_all();
      while (tx_q.size() > 0 || inflight_q.size() > 0 || tx_id >= 0) @(negedge ring_clk);
      @(negedge ring_clk);
    endtask

    task automatic ring_access(int node, logic [7:0] command, logic [15:0] address, logic [31:0] data,
                               output int status, output logic [31:0] read_data, input bit check_read = 1);
      int id;
      for (int attempt = 0; attempt < 8; attempt++) begin
        id = ring_post(node, command, address, data, check_read);
        ring_wait(id);
        status = ring_status[id];
        read_data = ring_rdata[id];
        if (status != STATUS_BUSY) return;
        repeat (4) @(negedge ring_clk);
      end
    endtask

    task automatic ring_write(int node, logic [15:0] address, logic [31:0] data);
      int          status;
      logic [31:0] unused;
      ring_access(node, CMD_WRITE, address, data, status, unused);
      if (status != STATUS_DONE)
        fail($sformatf("write of %h to node %0d address %04h: status %0d", data, node, address, status));
    endtask

    task automatic ring_read(int node, logic [15:0] address, output logic [31:0] data, input bit check_read = 1);
      int status;
      ring_access(node, CMD_READ, address, '0, status, data, check_read);
      if (status != STATUS_DONE)
        fail($sformatf("read of node %0d address %04h: status %0d", node, address, status));
    endtask

    task automatic ring_read_check(int node, logic [15:0] address);
      logic [31:0] unused;
      ring_read(node, address, unused);
    endtask

    // Writes posted back to back, then retried where the node was busy
    task automatic ring_write_many(int nodes [$], logic [15:0] addresses [$], logic [31:0] values [$]);
      int ids [$];
      for (int attempt = 0; attempt < 6 && nodes.size() > 0; attempt++) begin
        int          retry_nodes [$];
        logic [15:0] retry_addresses [$];
        logic [31:0] retry_values [$];
        ids.delete();
        foreach (nodes[i]) ids.push_back(ring_post(nodes[i], CMD_WRITE, addresses[i], values[i]));
        foreach (ids[i]) ring_wait(ids[i]);
        foreach (ids[i]) begin
          if (ring_status[ids[i]] == STATUS_BUSY) begin
            retry_nodes.push_back(nodes[i]);
            retry_addresses.push_back(addresses[i]);
            retry_values.push_back(values[i]);
          end else if (ring_status[ids[i]] != STATUS_DONE) begin
            fail($sformatf("write to node %0d address %04h: status %0d", nodes[i], addresses[i], ring_status[ids[i]]));
          end
        end
        nodes = retry_nodes;
        addresses = retry_addresses;
        values = retry_values;
      end
      if (nodes.size() > 0) fail($sformatf("%0d writes still busy after six attempts", nodes.size()));
    endtask

    task automatic program_config();
      int          nodes [$];
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      for (int s = 0; s < TOP_STATES; s++)
        for (int w = 0; w < 3; w++) begin
          nodes.push_back(0);
          addresses.push_back(PARSE_BASE + 16'(4*s + w));
          values.push_back(want_parse[s][w]);
        end
      for (int n = 0; n < NUM_SLICES; n++) begin
        nodes.push_back(n + 1);
        addresses.push_back(SLICE_RESERVE);
        values.push_back(32'h0);
      end
      for (int n = 0; n < NUM_SLICES; n++)
        for (int c = 0; c < 2*NUM_CLASSES; c++) begin
          bit active = all_classes;
          foreach (active_classes[i]) if (active_classes[i] == c / 2) active = 1;
          if (!active) continue;
          nodes.push_back(n + 1);
          addresses.push_back(CLASS_BASE + 16'(c));
          values.push_back(want_class[n][c]);
        end
      ring_write_many(nodes, addresses, values);
    endtask

    task automatic read_back_config(bit with_classes);
      int ids [$];
      for (int s = 0; s < TOP_STATES; s++)
        for (int w = 0; w < 3; w++) ids.push_back(ring_post(0, CMD_READ, PARSE_BASE + 16'(4*s + w), '0));
      for (int n = 0; n < NUM_SLICES; n++) begin
        ids.push_back(ring_post(n + 1, CMD_READ, SLICE_RESERVE, '0));
        if (with_classes)
          for (int c = 0; c < 2*NUM_CLASSES; c++) ids.push_back(ring_post(n + 1, CMD_READ, CLASS_BASE + 16'(c), '0));
      end
      ids.push_back(ring_post(0, CMD_READ, TOP_RUN, '0));
      foreach (ids[i]) begin
        ring_wait(ids[i]);
        if (ring_status[ids[i]] != STATUS_DONE)
          fail($sformatf("read-back frame %0d: status %0d", ids[i], ring_status[ids[i]]));
      end
    endtask

    task automatic set_run(bit value);
      ring_write(0, TOP_RUN, {31'd0, value});
    endtask

    // ==========================================================================
    // Slot counts
    // ==========================================================================

    task automatic read_counts(int slice, output int u0, output int u1, output int p0, output int p1);
      logic [31:0] word;
      ring_read(slice + 1, SLICE_COUNT, word, 0);
      u0 = word[6:0];
      u1 = word[14:8];
      p0 = word[22:16];
      p1 = word[30:24];
      note($sformatf("slice %0d counts U %0d %0d P %0d %0d", slice, u0, u1, p0, p1));
    endtask

    // After a core reset with no traffic every slice has granted its full credit
    task automatic check_counts_after_reset();
      merge_model  fresh = new();
      logic [31:0] want;
      for (int i = 0; i < 4 * CREDIT_MAX; i++) void'(fresh.slices[0].grant());
      want = fresh.slices[0].count_word();
      for (int s = 0; s < NUM_SLICES; s++) begin
        logic [31:0] word;
        ring_read(s + 1, SLICE_COUNT, word, 0);
        if (word !== want)
          fail($sformatf("slice %0d: count register %h after reset, expected %h", s, word, want));
      end
    endtask

    // Every slot free: each bank holds 64 free slots and the top every credit
    task automatic check_counts_quiet();
      for (int s = 0; s < NUM_SLICES; s++) begin
        int u0, u1, p0, p1;
        read_counts(s, u0, u1, p0, p1);
        if (u0 + p0 != BANK_ROWS || u1 + p1 != BANK_ROWS || p0 + p1 != 2 * CREDIT_MAX)
          fail($sformatf("slice %0d: credits lost, U %0d %0d P %0d %0d", s, u0, u1, p0, p1));
      end
    endtask

    task automatic check_status_registers();
      ring_read_check(0, TOP_STATUS);
      for (int s = 0; s < NUM_SLICES; s++) ring_read_check(s + 1, SLICE_STATUS);
    endtask

    // Count registers of every slice, read with frames one idle cycle apart
    logic [31:0] count_word [NUM_SLICES];

    task automatic read_counts_all();
      int ids [NUM_SLICES];
      for (int s = 0; s < NUM_SLICES; s++) ids[s] = ring_post(s + 1, CMD_READ, SLICE_COUNT, '0, 0);
      for (int s = 0; s < NUM_SLICES; s++) begin
        ring_wait(ids[s]);
        count_word[s] = ring_rdata[ids[s]];
        if (ring_status[ids[s]] != STATUS_DONE)
          fail($sformatf("read of the count register of slice %0d: status %0d", s, ring_status[ids[s]]));
      end
    endtask

    function automatic bit counts_quiet(logic [31:0] word);
      int u0 = int'(word[6:0]);
      int u1 = int'(word[14:8]);
      int p0 = int'(word[22:16]);
      int p1 = int'(word[30:24]);
      return u0 + p0 == BANK_ROWS && u1 + p1 == BANK_ROWS && p0 + p1 == 2 * CREDIT_MAX &&
             word[7] == 0 && word[15] == 0 && word[23] == 0 && word[31] == 0;
    endfunction

    // ==========================================================================
    // Resets
    // ==========================================================================

    task automatic core_reset_assert();
      @(posedge clk);
      #0.1;
      rst_n = 0;
      core_assert_cycle = cycle;
      regs.core_reset();
      stream.core_reset();
      me_clear();
      run_possible = 0;
      note("core reset asserted");
    endtask

    task automatic core_reset_release();
      @(posedge clk);
      #0.1;
      rst_n = 1;
      core_release_cycle = cycle;
      me_clear();
      stream.core_reset();
      note("core reset released");
    endtask

    task automatic core_reset(int hold_cycles);
      core_reset_assert();
      repeat (hold_cycles - 1) @(posedge clk);
      core_reset_release();
    endtask

    // The first ring cycle in which a frame may start is the one after the 6th edge
    task automatic ring_reset(int hold_cycles);
      @(posedge ring_clk);
      #0.2;
      ring_rst_n = 0;
      ring_reset_cycle = ring_cycle;
      ring_safe_cycle = 1 << 30;
      foreach (inflight_q[i]) ring_may_lose[inflight_q[i]] = 1;
      if (tx_id >= 0) ring_may_lose[tx_id] = 1;
      repeat (hold_cycles) @(posedge ring_clk);
      #0.2;
      ring_rst_n = 1;
      ring_safe_cycle = ring_cycle + RING_RELEASE;
      ring_reset_cycle = ring_cycle;
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // ==========================================================================
    // Drain and quiescence
    // ==========================================================================

    function automatic int vectors_expected();
      return issued_new.size() + issued_rec.size();
    endfunction

    function automatic bit all_read();
      for (int s = 0; s < NUM_SLICES; s++)
        if (spine_pos[s] < vectors_expected()) return 0;
      return 1;
    endfunction

    function automatic bit all_free();
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (wb_busy[s] || bad_wb_q[s].size() > 0) return 0;
        for (int i = 0; i < NUM_SLOTS; i++)
          if (slot_state[s][i] != SLOT_FREE) return 0;
      end
      return 1;
    endfunction

    task automatic wait_sources_empty(int limit);
      int start = cycle;
      while ((beat_q.size() > 0 || hdr_busy || recirc_q.size() > 0 || recirc_busy) && cycle - start < limit) @(posedge clk);
      if (cycle - start >= limit)
        fail($sformatf("sources not drained: %0d beats and %0d recirculated vectors left", beat_q.size(), recirc_q.size()));
    endtask

    task automatic wait_all_read(int limit);
      int start = cycle;
      while (!all_read() && cycle - start < limit) @(posedge clk);
      if (!all_read())
        for (int s = 0; s < NUM_SLICES; s++)
          if (spine_pos[s] < vectors_expected())
            fail($sformatf("slice %0d delivered %0d of %0d vectors", s, spine_pos[s], vectors_expected()));
    endtask

    task automatic drain(int limit = 20000);
      int start;
      wait_sources_empty(limit);
      for (int s = 0; s < NUM_SLICES; s++) begin
        hold_all[s] = 0;
        hold_bank[s][0] = 0;
        hold_bank[s][1] = 0;
        double_wb[s] = 0;
        release_rate[s] = 100;
        rd_ready_rate[s] = 100;
        wb_delay_max[s] = 3;
      end
      wait_all_read(limit);
      start = cycle;
      while (!all_free() && cycle - start < limit) @(posedge clk);
      if (!all_free()) fail("match engines still hold slots after the drain");
      wait_cycles(200);
    endtask

    task automatic finish_run();
      drain();
      check_counts_quiet();
      check_status_registers();
      ring_wait_all();
      $display("summary: %0d beats, %0d recirculated, %0d vectors, %0d reads, %0d re-reads, %0d write-backs (%0d bad), %0d frames (%0d busy, %0d lost)",
               beats_accepted, recirc_accepted, vectors_expected(), reads_total, rereads_total, wb_total, bad_wb_total,
               frames_done, busy_answers, frames_lost);
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================

    // ==========================================================================
    // Every slot in use
    // ==========================================================================

    // Both kinds of traffic waiting, so that every credit of a slice is used
    function automatic void top_up(int count);
      int packets = 0;
      foreach (beat_q[i]) if (beat_q[i].side[63]) packets++;
      if (packets < count) queue_packets(count - packets, 30);
      if (recirc_q.size() < count) queue_recirc(count - recirc_q.size());
    endfunction

    function automatic bit slice_free(int s);
      if (wb_busy[s] || bad_wb_q[s].size() > 0) return 0;
      for (int i = 0; i < NUM_SLOTS; i++)
        if (slot_state[s][i] != SLOT_FREE) return 0;
      return 1;
    endfunction

    // Held slots are written back in a random order over spread cycles
    function automatic void shuffle_writebacks(int s, int spread);
      held_q[s].shuffle();
      for (int i = 0; i < held_q[s].size(); i++) wb_due[s][held_q[s][i]] = cycle + $urandom_range(0, spread);
      release_rate[s] = 50;
      wb_delay_min[s] = 0;
      wb_delay_max[s] = 40;
      hold_all[s] = 0;
    endfunction

    task automatic wait_spine_stable(int quiet);
      int seen [NUM_SLICES];
      int still = 0;
      int start = cycle;
      for (int s = 0; s < NUM_SLICES; s++) seen[s] = -1;
      while (still < quiet && cycle - start < 30000) begin
        bit moved = 0;
        wait_cycles(10);
        for (int s = 0; s < NUM_SLICES; s++)
          if (spine_pos[s] != seen[s]) begin
            moved = 1;
            seen[s] = spine_pos[s];
          end
        still = moved ? 0 : still + 10;
      end
      if (still < quiet) fail("spine traffic never stopped");
    endtask

    // Sources paused until no slot has been in use for 100 cycles
    task automatic wait_quiet_slots();
      int saved_hdr = hdr_rate;
      int saved_recirc = recirc_rate;
      int still = 0;
      int start = cycle;
      hdr_rate = 0;
      recirc_rate = 0;
      for (int s = 0; s < NUM_SLICES; s++) hold_all[s] = 0;
      while (still < 100 && cycle - start < 20000) begin
        @(posedge clk);
        still = all_free() ? still + 1 : 0;
      end
      if (still < 100) fail("slots still in use before the fill");
      hdr_rate = saved_hdr;
      recirc_rate = saved_recirc;
    endtask

    // Every slot of every slice goes to the match engine, which writes them
    // back in a shuffled order. Slice last keeps all of its slots until every
    // other slice is free, and nothing may be issued meanwhile.
    task automatic fill_and_release(int last);
      int base [NUM_SLICES];
      int start;
      bit done;

      // Fill
      wait_quiet_slots();
      top_up(NUM_SLOTS + 8);
      for (int s = 0; s < NUM_SLICES; s++) begin
        hold_all[s] = 1;
        base[s] = spine_pos[s];
        for (int i = 0; i < NUM_SLOTS; i++) slot_seen[s][i] = 0;
      end
      wait_spine_stable(200);
      for (int s = 0; s < NUM_SLICES; s++) begin
        int missing = 0;
        int first = -1;
        if (spine_pos[s] - base[s] != NUM_SLOTS)
          fail($sformatf("slice %0d: %0d vectors before credits ran out, expected %0d", s, spine_pos[s] - base[s], NUM_SLOTS));
        for (int i = 0; i < NUM_SLOTS; i++)
          if (!slot_seen[s][i]) begin
            missing++;
            if (first < 0) first = i;
          end
        if (missing > 0)
          fail($sformatf("slice %0d: %0d slot ids never read while filling, the first %02h", s, missing, first));
      end
      read_counts_all();
      for (int s = 0; s < NUM_SLICES; s++)
        if (count_word[s] !== 32'h0)
          fail($sformatf("slice %0d: count register %h with every slot held", s, count_word[s]));
      check_status_registers();

      // Every other slice first
      if (last >= 0) begin
        for (int s = 0; s < NUM_SLICES; s++)
          if (s != last) shuffle_writebacks(s, 150);
        start = cycle;
        do begin
          wait_cycles(10);
          done = 1;
          for (int s = 0; s < NUM_SLICES; s++)
            if (s != last && !slice_free(s)) done = 0;
        end while (!done && cycle - start < 20000);
        if (!done) fail($sformatf("slices still hold slots while slice %0d is full", last));
        wait_cycles(100);
        for (int s = 0; s < NUM_SLICES; s++)
          if (spine_pos[s] != base[s] + NUM_SLOTS)
            fail($sformatf("slice %0d: %0d vectors issued while slice %0d held every slot",
                           s, spine_pos[s] - base[s] - NUM_SLOTS, last));
        read_counts_all();
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (s == last && count_word[s] !== 32'h0)
            fail($sformatf("slice %0d: count register %h with every slot held", s, count_word[s]));
          if (s != last && !counts_quiet(count_word[s]))
            fail($sformatf("slice %0d: count register %h after every slot was released", s, count_word[s]));
        end
        check_status_registers();
      end

      // The rest
      for (int s = 0; s < NUM_SLICES; s++)
        if (s == last || last < 0) shuffle_writebacks(s, 150);
    endtask

    // Every slot queued behind a stalled read link, then me_rd_ready in fixed
    // patterns from one cycle in three up to every cycle. Each pattern starts
    // after ready has been low long enough to fill the skid buffer, and the
    // queue holds more slots than the patterns take, so every ready cycle must
    // carry a slot.
    task automatic paced_reads();
      string patterns [$] = '{"10", "1100", "100", "110", "1110", "1"};
      int    window = 20;
      int    accepted;
      int    still;
      int    start;

      // Fill the read queue
      wait_quiet_slots();
      for (int s = 0; s < NUM_SLICES; s++) begin
        hold_all[s] = 1;
        read_pace[s] = "0";
      end
      top_up(NUM_SLOTS + 8);
      accepted = -1;
      still = 0;
      start = cycle;
      while (still < 200 && cycle - start < 20000) begin
        wait_cycles(10);
        still = (beats_accepted + recirc_accepted == accepted) ? still + 10 : 0;
        accepted = beats_accepted + recirc_accepted;
      end
      wait_cycles(100);
      read_counts_all();
      for (int s = 0; s < NUM_SLICES; s++)
        if (count_word[s] !== 32'h0)
          fail($sformatf("slice %0d: count register %h with the read link stalled, expected every slot queued", s, count_word[s]));

      // Paced windows
      foreach (patterns[p]) begin
        for (int s = 0; s < NUM_SLICES; s++) read_pace[s] = "0";
        wait_cycles(8);
        for (int s = 0; s < NUM_SLICES; s++) begin
          read_pace[s] = patterns[p];
          read_pace_phase[s] = 0;
          paced_ready[s] = 0;
          paced_taken[s] = 0;
        end
        start = cycle;
        while (paced_ready[0] < window && cycle - start < 1000) @(posedge clk);
        for (int s = 0; s < NUM_SLICES; s++) read_pace[s] = "0";
        if (paced_ready[0] < window) fail($sformatf("pattern %s gave %0d ready cycles", patterns[p], paced_ready[0]));
        $display("pattern %s: %0d slots in %0d ready cycles on slice 0", patterns[p], paced_taken[0], paced_ready[0]);
        for (int s = 0; s < NUM_SLICES; s++)
          if (paced_taken[s] != paced_ready[s])
            fail($sformatf("slice %0d: %0d slots in %0d ready cycles of pattern %s with a full read queue",
                           s, paced_taken[s], paced_ready[s], patterns[p]));
      end

      // Back to random ready, every slot released
      for (int s = 0; s < NUM_SLICES; s++) begin
        read_pace[s] = "";
        shuffle_writebacks(s, 150);
      end
    endtask

    // Each slice in turn is the last to free its slots
    task automatic test_fill();
      int order [$];

      // Write-backs to slots never allocated since the power-up reset
      for (int s = 0; s < NUM_SLICES; s++) begin
        bad_wb_q[s].push_back(bad_wb(NUM_SLOTS - 1 - s, 0));
        bad_wb_q[s].push_back(bad_wb(BANK_ROWS + 13 + 7 * s, 1));
        bad_wb_q[s].push_back(bad_wb(8 * s + 40, 0));
      end
      wait_quiet_slots();
      check_status_registers();
      for (int s = 0; s < NUM_SLICES; s++) ring_write(s + 1, SLICE_STATUS, 32'h1);
      check_status_registers();

      for (int s = 0; s < NUM_SLICES; s++) begin
        rd_ready_rate[s] = 60 + 5 * s;
        order.push_back(s);
      end
      order.shuffle();
      foreach (order[i]) fill_and_release(order[i]);
      paced_reads();
      finish_run();
    endtask

    // Sustained new headers in three streams: one-beat, two-beat and mixed
    task automatic test_workload();
      string names [3] = '{"one_beat", "two_beat", "mixed"};
      int    two_beat_percent [3] = '{0, 100, 50};
      int    count = 200;
      int    warm = 40;
      real   worst = 0.0;

      // Match engines release each slot a cycle after taking it
      for (int s = 0; s < NUM_SLICES; s++) begin
        rd_ready_rate[s] = 100;
        release_rate[s] = 100;
        wb_delay_min[s] = 1;
        wb_delay_max[s] = 1;
      end

      foreach (names[k]) begin
        int  base [NUM_SLICES];
        real stream_worst = 0.0;

        // Empty pipeline before each stream
        wait_all_read(2000);
        wait_cycles(40);
        for (int s = 0; s < NUM_SLICES; s++) base[s] = first_read_cycle[s].size();

        // Every beat is queued ahead, which holds hdr_valid high from one acceptance to the next
        queue_packets(count, two_beat_percent[k]);
        wait_sources_empty(5000);
        wait_all_read(2000);

        // Steady part of every read link
        for (int s = 0; s < NUM_SLICES; s++) begin
          int  n = first_read_cycle[s].size() - base[s];
          int  last = first_read_cycle[s].size() - 1;
          real rate;
          if (n != count) begin
            fail($sformatf("%s stream: slice %0d delivered %0d of %0d vectors", names[k], s, n, count));
            continue;
          end
          rate = real'(first_read_cycle[s][last] - first_read_cycle[s][base[s] + warm]) / real'(n - 1 - warm);
          if (rate > stream_worst) stream_worst = rate;
        end
        $display("FIGURE cycles_per_vector_%s %0.3f", names[k], stream_worst);
        if (stream_worst > worst) worst = stream_worst;
      end

      $display("FIGURE cycles_per_vector %0.3f", worst);
      if (worst > RATE_LIMIT) fail($sformatf("cycles per vector %0.3f above %0.1f", worst, RATE_LIMIT));
      finish_run();
    endtask

    task automatic mixed_traffic(int headers, int recircs);
      hdr_rate = 70;
      recirc_rate = 50;
      for (int s = 0; s < NUM_SLICES; s++) begin
        rd_ready_rate[s] = 50 + 5 * s;
        release_rate[s] = 60;
        wb_delay_min[s] = 0;
        wb_delay_max[s] = 12;
      end
      queue_packets(headers, 40);
      queue_recirc(recircs);
    endtask

    task automatic test_mixed();
      mixed_traffic(300, 160);
      wait_sources_empty(30000);
      finish_run();
    endtask

    // Write latency to every slice, from the edge that takes the last beat
    task automatic test_latency();
      int worst = 0;
      int best = 1000;
      wait_sources_empty(2000);
      wait_all_read(2000);
      wait_cycles(60);
      for (int i = 0; i < 16; i++) begin
        int accept;
        queue_packet((i % 2) + 1);
        wait_sources_empty(2000);
        accept = hdr_last_accept_cycle;
        wait_all_read(2000);
        for (int s = 0; s < NUM_SLICES; s++) begin
          int latency = rd_rise_cycle[s] - accept - 2;
          if (rd_rise_cycle[s] <= accept) fail($sformatf("slice %0d: no read after the header", s));
          if (latency > worst) worst = latency;
          if (latency < best) best = latency;
        end
        wait_cycles(60);
      end
      $display("FIGURE latency_cycles %0d", worst);
      $display("latency from %0d to %0d cycles over every slice", best, worst);
      if (worst > LATENCY_LIMIT) fail($sformatf("write latency %0d cycles, above %0d", worst, LATENCY_LIMIT));
      finish_run();
    endtask

    function automatic int held_in_bank(int s, int bank);
      int count = 0;
      for (int i = bank * BANK_ROWS; i < (bank + 1) * BANK_ROWS; i++)
        if (slot_state[s][i] != SLOT_FREE) count++;
      return count;
    endfunction

    // Bank 0 full, write-backs into bank 1 beside the spine writes
    task automatic test_bank_collision();
      int start;
      int low = 1000;
      int high = 0;
      bit full;

      // Hold every slot until credits run out, then free bank 1 alone
      for (int s = 0; s < NUM_SLICES; s++) begin
        hold_all[s] = 1;
        release_rate[s] = 100;
        wb_delay_max[s] = 2;
      end
      queue_packets(200, 30);
      start = cycle;
      begin
        int seen = -1;
        while (spine_pos[0] != seen && cycle - start < 20000) begin
          seen = spine_pos[0];
          wait_cycles(300);
        end
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        hold_all[s] = 0;
        hold_bank[s][0] = 1;
      end
      start = cycle;
      do begin
        @(posedge clk);
        full = 1;
        for (int s = 0; s < NUM_SLICES; s++) if (held_in_bank(s, 0) < BANK_ROWS) full = 0;
      end while (!full && cycle - start < 20000);
      if (!full) fail("bank 0 never filled");
      wait_sources_empty(20000);
      wait_all_read(5000);
      wait_cycles(100);
      for (int s = 0; s < NUM_SLICES; s++) begin
        int u0, u1, p0, p1;
        read_counts(s, u0, u1, p0, p1);
        if (u0 != 0 || p0 != 0)
          fail($sformatf("slice %0d: bank 0 full but U0 %0d P0 %0d", s, u0, p0));
        if (u1 + p1 != BANK_ROWS - held_in_bank(s, 1))
          fail($sformatf("slice %0d: bank 1 counts U1 %0d P1 %0d with %0d slots held", s, u1, p1, held_in_bank(s, 1)));
      end

      // Sustained spine vectors into bank 1 with write-backs at every phase
      reread_latency.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        release_rate[s] = 50;
        wb_delay_min[s] = 0;
        wb_delay_max[s] = 5;
      end
      queue_packets(200, 30);
      wait_sources_empty(20000);
      wait_all_read(5000);

      // Sparse spine vectors, so the read queue is empty when a write-back waits
      hdr_rate = 15;
      queue_packets(120, 30);
      wait_sources_empty(30000);
      wait_all_read(5000);
      hdr_rate = 100;

      foreach (reread_latency[i]) begin
        if (reread_latency[i] < low) low = reread_latency[i];
        if (reread_latency[i] > high) high = reread_latency[i];
      end
      $display("re-read latency of isolated write-backs: %0d to %0d cycles over %0d re-reads", low, high, reread_latency.size());
      if (reread_latency.size() == 0) fail("no isolated write-back was re-read");
      else if (high > low + 1) fail($sformatf("a write-back waited %0d cycles for its write port", high - low));
      else if (high == low) fail("no write-back met a spine write on its bank");
      finish_run();
    endtask

    // ==========================================================================
    // Stopped clocks
    // ==========================================================================

    // Falling edge of clk, after the core step has driven the inputs
    task automatic after_core_step();
      @(negedge clk);
      #0.1;
    endtask

    function automatic vec_t class_vector(int class_id);
      vec_t vector = random_vector();
      vector[VW-64 +: 4] = 4'(class_id);
      vector[VW-64 + 4 +: 4] = 4'd0;
      return vector;
    endfunction

    // Cycle in which the transfer of a queued recirculated vector is seen
    task automatic wait_recirc_taken(int count, output int seen);
      while (recirc_accepted == count) after_core_step();
      seen = cycle;
    endtask

    // Selects that differ from every select of word and name containers
    function automatic logic [31:0] other_selects(logic [31:0] word);
      logic [31:0] result = '0;
      for (int k = 0; k < 4; k++) begin
        int current = int'(word[8*k +: SEL_WIDTH]);
        int pick;
        do pick = $urandom_range(0, NUM_CONTAINERS - 1); while (pick == current);
        result[8*k +: SEL_WIDTH] = SEL_WIDTH'(pick);
      end
      return result;
    endfunction

    // Class table writes held by a stopped clk. Every slice writes one class
    // table word of the probe class while clk is stopped, so that each request
    // waits at its node and all of them reach the core at the same edges once
    // clk runs again. The probe vector is registered at the slice inputs at edge
    // offset after the restart. At every offset each slice must show the table
    // from the same side of its write, whichever word it wrote. A second frame
    // to each node meets the pending request and must never take effect.
    task automatic held_table_writes(int probe_class, int input_edge, int offset, int parity, ref int outcome);
      int          first_word = 2*probe_class;
      int          spare_word = 2*((probe_class + 1) % NUM_CLASSES);
      logic [15:0] address [NUM_SLICES];
      logic [31:0] value [NUM_SLICES];
      logic [31:0] spare_value [NUM_SLICES];
      int          ids [$];
      int          seen;
      vec_t        vector;
      bit          distinct;
      int          saved_rate;

      // New words, each changing the probe vector's slot word
      probe_regs = new();
      probe_regs.class_word = regs.class_word;
      for (int n = 0; n < NUM_SLICES; n++) begin
        int word = first_word + ((n + parity) % 2);
        address[n] = CLASS_BASE + 16'(word);
        value[n] = other_selects(regs.class_word[n][word]);
        spare_value[n] = other_selects(regs.class_word[n][spare_word]);
        probe_regs.write(n + 1, address[n], value[n]);
      end

      // Probe vector stopped offset edges before the slice inputs. A vector
      // that needs more edges than its own latency is queued while clk is stopped.
      do begin
        vector = class_vector(probe_class);
        probe_vector = recirculated(vector);
        distinct = 1;
        for (int n = 0; n < NUM_SLICES; n++)
          if (slot_word(regs, n, probe_vector) === slot_word(probe_regs, n, probe_vector)) distinct = 0;
      end while (!distinct);
      for (int n = 0; n < NUM_SLICES; n++) probe_outcome[n] = PROBE_UNREAD;
      probe_on = 1;
      saved_rate = recirc_rate;
      if (offset <= input_edge) begin
        int count = recirc_accepted;
        recirc_q.push_back(vector);
        wait_recirc_taken(count, seen);
        repeat (input_edge - offset) after_core_step();
        clk_hold = 1;
      end else begin
        after_core_step();
        clk_hold = 1;
        recirc_rate = 0;
        recirc_q.push_back(vector);
      end

      // Writes, then a second frame to each node, all answered busy
      for (int n = 0; n < NUM_SLICES; n++) ids.push_back(ring_post(n + 1, CMD_WRITE, address[n], value[n]));
      for (int n = 0; n < NUM_SLICES; n++)
        ids.push_back(ring_post(n + 1, CMD_WRITE, CLASS_BASE + 16'(spare_word), spare_value[n]));
      foreach (ids[i]) begin
        ring_wait(ids[i]);
        if (ring_status[ids[i]] != STATUS_BUSY)
          fail($sformatf("frame %0d with clk stopped: status %0d, expected busy", ids[i], ring_status[ids[i]]));
      end

      // Restart; each pending write takes effect at one edge
      if (offset == input_edge + 1) recirc_rate = saved_rate;
      clk_hold = 0;
      if (offset > input_edge + 1) begin
        repeat (offset - input_edge - 1) after_core_step();
        recirc_rate = saved_rate;
      end
      while (recirc_q.size() > 0 || recirc_busy) @(posedge clk);
      wait_all_read(2000);
      for (int n = 0; n < NUM_SLICES; n++) regs.write(n + 1, address[n], value[n]);
      probe_on = 0;
      outcome = probe_outcome[0];
      for (int n = 0; n < NUM_SLICES; n++) begin
        if (probe_outcome[n] == PROBE_NEITHER || probe_outcome[n] == PROBE_UNREAD)
          fail($sformatf("slice %0d: probe vector at edge %0d after the restart matches neither class table", n, offset));
        else if (probe_outcome[n] != outcome)
          fail($sformatf("slices 0 and %0d: probe vector at edge %0d after the restart reads the class table %0s and %0s their writes",
                         n, offset, outcome == PROBE_AFTER ? "after" : "before", probe_outcome[n] == PROBE_AFTER ? "after" : "before"));
      end
      for (int n = 0; n < NUM_SLICES; n++) begin
        ring_read_check(n + 1, address[n]);
        ring_read_check(n + 1, CLASS_BASE + 16'(spare_word));
      end
    endtask

    // A read taken by the core while ring_clk is stopped returns the value of
    // its own access, not one that the register takes before ring_clk runs again
    task automatic held_status_read(int s);
      int id;
      int start;
      ring_write(s + 1, SLICE_STATUS, 32'h3);
      ring_wait_all();
      id = ring_post(s + 1, CMD_READ, SLICE_STATUS, '0, 0);
      while (!ring_start.exists(id)) @(posedge ring_clk);
      start = ring_start[id];

      // Stopped one ring edge after the node has taken byte 4
      while (ring_cycle < start + 8 + s) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_clk_hold = 1;
      wait_cycles(30);
      bad_wb_q[s].push_back(bad_wb(s, 0));
      while (bad_wb_q[s].size() > 0 || wb_busy[s]) @(posedge clk);
      wait_cycles(30);
      ring_clk_hold = 0;

      ring_wait(id);
      if (ring_status[id] != STATUS_DONE)
        fail($sformatf("slice %0d: status read over a stopped ring_clk answered %0d", s, ring_status[id]));
      else if (ring_rdata[id][1:0] != 2'b00)
        fail($sformatf("slice %0d: status read taken before a write-back error returns %h", s, ring_rdata[id]));
      ring_read_check(s + 1, SLICE_STATUS);
      ring_write(s + 1, SLICE_STATUS, 32'h3);
    endtask

    task automatic stopped_clocks();
      int   probe_class = NUM_CLASSES - 1;
      int   input_edge = -1;
      int   seen;
      int   outcome;
      bit   before_seen = 0;
      bit   after_seen = 0;

      drain();
      ring_wait_all();

      // Slice input edge of a recirculated vector, 4 edges before the read link shows it
      recirc_q.push_back(class_vector(probe_class));
      wait_recirc_taken(recirc_accepted, seen);
      wait_all_read(2000);
      for (int n = 0; n < NUM_SLICES; n++) begin
        int edge_number = rd_rise_cycle[n] - 4 - seen;
        if (input_edge < 0) input_edge = edge_number;
        else if (edge_number != input_edge)
          fail($sformatf("slice %0d: recirculated vector at the slice input %0d cycles after its transfer, slice 0 %0d",
                         n, edge_number, input_edge));
      end
      drain();

      for (int offset = 1; offset <= 5; offset++) begin
        outcome = PROBE_UNREAD;
        held_table_writes(probe_class, input_edge, offset, offset % 2, outcome);
        if (outcome == PROBE_BEFORE) before_seen = 1;
        if (outcome == PROBE_AFTER) after_seen = 1;
        drain();
      end
      if (!before_seen || !after_seen)
        fail("no probe vector met the class table writes held by the stopped clk");

      for (int s = 0; s < NUM_SLICES; s++) held_status_read(s);
      drain();
    endtask

    // Registers, errors, hop counts and a frame right after a ring reset
    task automatic test_ring();
      logic [15:0] top_bad [$] = '{16'h0002, 16'h0003, 16'h00ff, 16'h0103, 16'h0100 + 16'(4*TOP_STATES), 16'h8000, 16'hffff};
      logic [15:0] slice_bad [$] = '{16'h0003, 16'h00ff, 16'h0100 + 16'(2*NUM_CLASSES), 16'h0200, 16'hffff};
      logic [7:0]  bad_commands [$] = '{8'h00, 8'h03, 8'h80, 8'hff};
      logic [7:0]  far_hops [$] = '{8'd9, 8'd10, 8'd100, 8'd200, 8'd255};
      int          ids [$];
      logic [31:0] word;

      // Every register reads back
      read_back_config(1);

      // reserve_en
      for (int n = 1; n <= NUM_SLICES; n++) ring_write(n, SLICE_RESERVE, random32() | 32'h1);
      for (int n = 1; n <= NUM_SLICES; n++) ring_read_check(n, SLICE_RESERVE);
      for (int n = 1; n <= NUM_SLICES; n++) ring_write(n, SLICE_RESERVE, 32'hffff_fffe);
      for (int n = 1; n <= NUM_SLICES; n++) ring_read_check(n, SLICE_RESERVE);

      // Status bits set by traffic, cleared by writing one
      beat_q.push_back(make_beat(guided_header(16), 0, 0, 1));
      bad_wb_q[2].push_back(bad_wb(7'h11, 0));
      wait_sources_empty(1000);
      wait_cycles(50);
      ring_read_check(0, TOP_STATUS);
      ring_read_check(3, SLICE_STATUS);
      ring_write(0, TOP_STATUS, 32'h0);
      ring_write(3, SLICE_STATUS, 32'h0);
      ring_read_check(0, TOP_STATUS);
      ring_read_check(3, SLICE_STATUS);
      ring_write(0, TOP_STATUS, 32'hffff_ffff);
      ring_write(3, SLICE_STATUS, 32'hffff_ffff);
      check_status_registers();

      // Read-only count register
      begin
        int          status;
        logic [31:0] unused;
        ring_access(4, CMD_WRITE, SLICE_COUNT, 32'h0, status, unused);
        $display("write to the count register: status %0d", status);
      end
      check_counts_quiet();

      // Unknown addresses and commands
      foreach (top_bad[i]) begin
        ids.push_back(ring_post(0, CMD_WRITE, top_bad[i], random32()));
        ids.push_back(ring_post(0, CMD_READ, top_bad[i], '0));
      end
      for (int n = 1; n <= NUM_SLICES; n++)
        foreach (slice_bad[i]) begin
          ids.push_back(ring_post(n, CMD_WRITE, slice_bad[i], random32()));
          ids.push_back(ring_post(n, CMD_READ, slice_bad[i], '0));
        end
      foreach (bad_commands[i]) begin
        ids.push_back(ring_post(0, bad_commands[i], PARSE_BASE + 16'(4*i), random32()));
        ids.push_back(ring_post(1 + i, bad_commands[i], CLASS_BASE + 16'(i), random32()));
        ids.push_back(ring_post(0, bad_commands[i], TOP_RUN, 32'h0));
      end
      foreach (ids[i]) begin
        ring_wait(ids[i]);
        if (ring_status[ids[i]] != STATUS_ERROR) fail($sformatf("frame %0d: status %0d, expected error", ids[i], ring_status[ids[i]]));
      end
      ids.delete();

      // Hop counts past the last node
      foreach (far_hops[i]) ids.push_back(ring_post(far_hops[i], (i % 2) ? CMD_READ : CMD_WRITE, PARSE_BASE, random32()));
      foreach (ids[i]) ring_wait(ids[i]);
      ids.delete();

      // Frames one idle cycle apart to one node
      for (int i = 0; i < 12; i++) ids.push_back(ring_post(0, CMD_READ, PARSE_BASE + 16'(i), '0));
      foreach (ids[i]) ring_wait(ids[i]);
      ids.delete();
      if (busy_outside_reset > 0) $display("%0d frames answered busy outside a reset", busy_outside_reset);

      // Nothing above changed the configuration
      read_back_config(0);
      for (int n = 1; n <= NUM_SLICES; n++) ring_read_check(n, CLASS_BASE + 16'(n));

      // Ring reset while idle, then a frame in the first cycle allowed
      ring_reset(10);
      ids.push_back(ring_post(0, CMD_READ, PARSE_BASE + 16'h5, '0));
      ids.push_back(ring_post(NUM_SLICES, CMD_READ, CLASS_BASE + 16'h3, '0));
      ring_wait(ids[0]);
      if (ring_start[ids[0]] != ring_safe_cycle) fail("first frame after the ring reset did not start at the release latency");
      foreach (ids[i]) begin
        ring_wait(ids[i]);
        if (ring_status[ids[i]] != STATUS_DONE) fail($sformatf("frame %0d after the ring reset: status %0d", ids[i], ring_status[ids[i]]));
      end
      ids.delete();

      // Accesses held by stopped clocks
      stopped_clocks();

      // Traffic still runs
      queue_packets(60, 50);
      queue_recirc(30);
      finish_run();
    endtask

    // Core reset alone in mid-traffic
    task automatic test_core_reset();
      int start;
      int accepted;
      beat_t held;

      mixed_traffic(150, 60);
      wait_cycles(400);

      // Every slot at the engine, then 20 of each slice freed and filled again
      // with the read link stalled, so that the reset meets slots in every state
      top_up(NUM_SLOTS + 8);
      for (int s = 0; s < NUM_SLICES; s++) hold_all[s] = 1;
      wait_spine_stable(200);
      for (int s = 0; s < NUM_SLICES; s++) begin
        held_q[s].shuffle();
        for (int i = 0; i < held_q[s].size(); i++) wb_due[s][held_q[s][i]] = cycle + ((i < 20) ? 0 : 1000000);
        release_rate[s] = 100;
        rd_ready_rate[s] = 0;
        hold_all[s] = 0;
      end
      wait_cycles(30);

      // A two-beat packet whose second beat is held back over the reset
      begin
        header_t header = guided_header(32);
        beat_t first = make_beat(header, 0, 1, 0);
        held = make_beat(header, 1, 0, 1);
        held.hold = 1;
        beat_q.push_front(held);
        beat_q.push_front(first);
      end
      start = cycle;
      while (beat_q.size() > 0 && !beat_q[0].hold && cycle - start < 2000) @(posedge clk);
      wait_cycles(3);
      beat_q.delete();
      beat_q.push_back(held);
      recirc_q.delete();
      core_reset(10);
      rd_quiet = 1;
      for (int s = 0; s < NUM_SLICES; s++) begin
        hold_all[s] = 0;
        rd_ready_rate[s] = 100;
      end

      // Write-back in the first cycle after reset
      bad_wb_q[2].push_back(bad_wb(7'h05, 0));
      wait_cycles(CORE_RELEASE + 3);
      if (bad_wb_q[2].size() > 0 || wb_busy[2]) fail("write-back not taken in the cycles after the core reset");

      // Write-backs to every slot, most of which were at the match engine before the reset
      for (int s = 0; s < NUM_SLICES; s++)
        for (int i = 0; i < NUM_SLOTS; i++) bad_wb_q[s].push_back(bad_wb((i + 16 * s) % NUM_SLOTS, (i + s) % 2));

      // Configuration kept, run clear, credits fresh
      beat_q[0].hold = 0;
      wait_cycles(300);
      if (!hdr_busy) fail("held second beat not presented");
      ring_read_check(0, TOP_RUN);
      ring_read_check(0, PARSE_BASE + 16'h1);
      ring_read_check(0, PARSE_BASE + 16'h3e);
      ring_read_check(NUM_SLICES, CLASS_BASE + 16'(2*active_classes[0] + 1));
      check_counts_after_reset();
      check_status_registers();

      // Traffic resumes once run is set, and every slot can be allocated again
      accepted = beats_accepted;
      rd_quiet = 0;
      set_run(1);
      start = cycle;
      while (beats_accepted == accepted && cycle - start < 500) @(posedge clk);
      if (beats_accepted == accepted) fail("second beat not taken after run was set");
      fill_and_release($urandom_range(0, NUM_SLICES - 1));
      mixed_traffic(150, 60);
      wait_sources_empty(30000);
      finish_run();
    endtask

    // First class whose tables no traffic uses
    function automatic int idle_class();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        bit used = 0;
        foreach (active_classes[i]) if (active_classes[i] == c) used = 1;
        if (!used) return c;
      end
      return NUM_CLASSES - 1;
    endfunction

    // A ring reset while a frame to one slice node passes it, then a frame to
    // that node in the first cycle allowed and more one idle cycle apart
    task automatic node_frame_cut(int node, int offset, bit cut_read);
      logic [15:0] first = CLASS_BASE + 16'(2*idle_class());
      logic [15:0] second = first + 16'h1;
      int          cut;
      int          ids [$];

      ring_wait_all();
      ring_gap = 1;
      cut = ring_post(node, cut_read ? CMD_READ : CMD_WRITE, first, random32());
      // The cut frame's last byte leaves ring_in before the release latency ends
      wait (tx_id == cut && tx_index == offset);
      ring_reset(8);

      ids.push_back(ring_post(node, CMD_WRITE, first, random32()));
      ids.push_back(ring_post(node, CMD_READ, first, '0));
      for (int i = 0; i < 3; i++) begin
        ids.push_back(ring_post(node, CMD_WRITE, second, random32()));
        ids.push_back(ring_post(node, CMD_READ, second, '0));
      end
      ids.push_back(ring_post(node, CMD_READ, first, '0));
      foreach (ids[i]) ring_wait(ids[i]);
      if (ring_start[ids[0]] != ring_safe_cycle)
        fail($sformatf("node %0d: first frame after the ring reset did not start at the release latency", node));
      foreach (ids[i])
        if (ring_status[ids[i]] != STATUS_DONE)
          fail($sformatf("node %0d: frame %0d of %0d after a ring reset at byte %0d of a frame: status %0d",
                         node, i, ids.size(), offset, ring_status[ids[i]]));
    endtask

    // Ring reset alone in mid-frame and mid-traffic
    task automatic test_ring_reset();
      int          ids [$];
      int          errors_before;
      logic [31:0] decoy;

      mixed_traffic(250, 100);
      wait_cycles(300);

      // A frame stream whose data bytes look like frame heads
      decoy = {8'h00, 8'h01, 8'h01, 8'h00};
      ring_gap = 1;
      ring_stream_in_reset = 1;
      for (int i = 0; i < 24; i++) begin
        int node = 1 + i % NUM_SLICES;
        case (i % 3)
          0: ids.push_back(ring_post(node, CMD_WRITE, SLICE_RESERVE, decoy | 32'(i % 2)));
          1: ids.push_back(ring_post(0, CMD_READ, PARSE_BASE + 16'(i), '0));
          default: ids.push_back(ring_post(node, CMD_READ, CLASS_BASE + 16'(2*active_classes[i % active_classes.size()] + i % 2), '0));
        endcase
      end
      wait (tx_id >= 0 && tx_index == 6);
      ring_reset(8);
      foreach (ids[i]) ring_wait(ids[i]);
      ids.delete();

      // Stream cut by the release, then a frame in the first cycle allowed
      for (int i = 0; i < 6; i++) ids.push_back(ring_post(1 + i, CMD_WRITE, SLICE_RESERVE, decoy));
      wait (tx_id >= 0 && tx_index == 3);
      ring_stream_in_reset = 0;
      ring_reset(9);
      ids.push_back(ring_post(0, CMD_READ, PARSE_BASE, '0));
      foreach (ids[i]) ring_wait(ids[i]);
      begin
        bit first_seen = 0;
        foreach (ids[i])
          if (ring_start.exists(ids[i]) && ring_start[ids[i]] == ring_safe_cycle) begin
            first_seen = 1;
            if (ring_status[ids[i]] != STATUS_DONE) fail("first frame after the ring reset not done");
          end
        if (!first_seen) fail("no frame started in the first cycle after the ring reset");
      end
      ids.delete();

      // Registers a misread frame would hit
      errors_before = errors;
      ring_read_check(0, TOP_RUN);
      ring_read_check(0, PARSE_BASE);
      ring_read_check(0, PARSE_BASE + 16'h1);
      for (int n = 1; n <= NUM_SLICES; n++) ring_read_check(n, SLICE_RESERVE);
      for (int n = 1; n <= NUM_SLICES; n++) ring_read_check(n, CLASS_BASE);
      if (errors != errors_before) fail("a frame cut by a ring reset was executed after the release");

      // Frames cut at every part of their pass through slice 0's node, then one per node
      ring_stream_in_reset = 0;
      for (int offset = 3; offset < FRAME_BYTES; offset += 2) node_frame_cut(1, offset, offset % 4 == 1);
      for (int node = 2; node < NUM_NODES; node++) node_frame_cut(node, $urandom_range(3, FRAME_BYTES - 1), node % 2);
      wait_sources_empty(30000);
      finish_run();
    endtask

    // Ring accesses before, during and after a short and a long core reset
    task automatic reset_under_frames(int hold_cycles);
      int ids [$];
      ring_gap = 1;
      for (int i = 0; i < 40; i++) begin
        logic [15:0] parse_address = PARSE_BASE + 16'(4*15 + (i % 3));
        logic [15:0] class_address = CLASS_BASE + 16'(2*15 + (i % 2));
        int          node = 1 + (i % NUM_SLICES);
        case (i % 5)
          0: ids.push_back(ring_post(0, CMD_WRITE, parse_address, random32()));
          1: ids.push_back(ring_post(0, CMD_READ, parse_address, '0));
          2: ids.push_back(ring_post(node, CMD_WRITE, class_address, random32()));
          3: ids.push_back(ring_post(node, CMD_READ, class_address, '0));
          default: ids.push_back(ring_post(0, CMD_READ, TOP_STATUS, '0, 0));
        endcase
      end
      while (tx_q.size() > 28) @(negedge ring_clk);
      core_reset(hold_cycles);
      foreach (ids[i]) ring_wait(ids[i]);
    endtask

    // Frames one idle cycle apart to one slice node, cut by a core reset
    task automatic slice_frames_over_reset(int node, int hold_cycles);
      logic [15:0] first = CLASS_BASE + 16'(2*15);
      int          ids [$];
      ring_gap = 1;
      for (int i = 0; i < 16; i++)
        ids.push_back(ring_post(node, (i % 2) ? CMD_READ : CMD_WRITE, first + 16'((i / 2) % 2), random32()));
      while (tx_q.size() > 10) @(negedge ring_clk);
      repeat ($urandom_range(0, FRAME_BYTES)) @(negedge ring_clk);
      core_reset(hold_cycles);
      foreach (ids[i]) ring_wait(ids[i]);
      for (int i = 0; i < 2; i++) ring_read_check(node, first + 16'(i));
    endtask

    task automatic test_reset_ring_access();
      int busy_before;
      mixed_traffic(100, 40);
      wait_sources_empty(20000);
      drain();

      busy_before = busy_answers;
      reset_under_frames(8);
      $display("short core reset: %0d frames answered busy", busy_answers - busy_before);
      wait_cycles(50);
      set_run(1);

      busy_before = busy_answers;
      reset_under_frames(400);
      $display("long core reset: %0d frames answered busy", busy_answers - busy_before);
      if (busy_answers == busy_before) fail("no frame answered busy during a long core reset");
      wait_cycles(50);

      for (int i = 0; i < 4; i++) slice_frames_over_reset(1, (i < 3) ? 8 : 40);
      wait_cycles(50);

      // Registers hold exactly the writes answered done
      for (int w = 0; w < 3; w++) ring_read_check(0, PARSE_BASE + 16'(4*15 + w));
      for (int n = 1; n <= NUM_SLICES; n++) begin
        ring_read_check(n, CLASS_BASE + 16'(2*15));
        ring_read_check(n, CLASS_BASE + 16'(2*15 + 1));
      end
      check_counts_after_reset();
      set_run(1);
      mixed_traffic(120, 50);
      wait_sources_empty(30000);
      finish_run();
    endtask

    // Protocol errors on the header port and the write-back links
    task automatic test_protocol();
      header_t header;
      beat_t   beat;
      int      index;

      hdr_rate = 100;

      // One-beat packet after a two-beat packet reads zeros past its beat
      header = guided_header(32);
      for (int w = 16; w < 32; w++) header.words[w] = random32() | 32'h1;
      beat_q.push_back(make_beat(header, 0, 1, 0));
      beat_q.push_back(make_beat(header, 1, 0, 1));
      header = guided_header(16);
      beat_q.push_back(make_beat(header, 0, 1, 1));

      // Beat without the first-beat mark
      beat_q.push_back(make_beat(guided_header(16), 0, 0, 1));
      beat_q.push_back(make_beat(guided_header(16), 0, 0, 0));

      // Second beat without hdr_last
      header = guided_header(32);
      beat_q.push_back(make_beat(header, 0, 1, 0));
      beat_q.push_back(make_beat(header, 1, 0, 0));
      queue_packet(1);

      // First-beat mark where a second beat is expected
      beat_q.push_back(make_beat(guided_header(16), 0, 1, 0));
      beat_q.push_back(make_beat(guided_header(16), 0, 1, 1));
      beat_q.push_back(make_beat(guided_header(16), 0, 1, 0));
      beat_q.push_back(make_beat(guided_header(16), 0, 1, 0));
      header = guided_header(32);
      beat_q.push_back(make_beat(header, 1, 0, 1));

      // Recirculated pass counts at and below saturation
      for (int i = 0; i < 4; i++) begin
        vec_t vector = random_vector();
        vector[VW-64 +: 4] = 4'(active_classes[i % active_classes.size()]);
        vector[VW-64 + 4 +: 4] = 4'd14 + 4'(i % 2);
        recirc_q.push_back(vector);
      end
      wait_sources_empty(5000);
      wait_all_read(3000);
      wait_cycles(50);
      check_status_registers();
      ring_write(0, TOP_STATUS, 32'h1);
      ring_read_check(0, TOP_STATUS);

      // Write-backs to slots not at the match engine
      bad_wb_q[3].push_back(bad_wb(7'h45, 0));
      bad_wb_q[5].push_back(bad_wb(7'h02, 1));
      for (int s = 0; s < NUM_SLICES; s++) begin
        release_rate[s] = (s == 4) ? 0 : 100;
        double_wb[s] = (s == 4);
        wb_delay_max[s] = 6;
      end
      queue_packets(40, 30);
      wait_sources_empty(5000);
      wait_all_read(3000);
      wait_cycles(100);

      // A write-back to a slot just released
      for (int s = 0; s < NUM_SLICES; s++) double_wb[s] = 0;
      release_rate[4] = 100;
      wait_cycles(200);
      index = -1;
      for (int i = 0; i < NUM_SLOTS; i++) if (slot_state[6][i] == SLOT_FREE) index = i;
      bad_wb_q[6].push_back(bad_wb(index, 1));
      wait_cycles(50);
      check_status_registers();
      for (int s = 0; s < NUM_SLICES; s++) ring_write(s + 1, SLICE_STATUS, 32'h3);
      queue_packets(40, 30);
      queue_recirc(20);

      // Mixed traffic with a write-back to every slot just written back
      mixed_traffic(80, 40);
      for (int s = 0; s < NUM_SLICES; s++) double_wb[s] = 1;
      wait_sources_empty(30000);
      drain();

      // A few reads with every other slot free, then the sweep
      queue_packets(4, 0);
      drain();
      sweep_free_slots();
      finish_run();
    endtask

    // One write-back to each slot id of every slice, every slot free. Each
    // must be dropped with the error bit set and put nothing on the read link.
    task automatic sweep_free_slots();
      int ids [$];
      int start;
      bit busy;

      if (!all_free()) fail("slots still in use before the free-slot sweep");
      for (int s = 0; s < NUM_SLICES; s++) ring_write(s + 1, SLICE_STATUS, 32'h1);
      check_status_registers();
      rd_idle = 1;

      for (int slot = 0; slot < NUM_SLOTS; slot++) begin

        // Write-backs, one per slice
        for (int s = 0; s < NUM_SLICES; s++) bad_wb_q[s].push_back(bad_wb(slot, (slot + s) % 2));
        start = cycle;
        do begin
          @(posedge clk);
          busy = 0;
          for (int s = 0; s < NUM_SLICES; s++) if (wb_busy[s] || bad_wb_q[s].size() > 0) busy = 1;
        end while (busy && cycle - start < 100);
        if (busy) fail($sformatf("write-back to free slot %02h not taken", slot));
        wait_cycles(8);

        // Status read, then cleared by writing one
        ids.delete();
        for (int s = 0; s < NUM_SLICES; s++) ids.push_back(ring_post(s + 1, CMD_READ, SLICE_STATUS, '0));
        for (int s = 0; s < NUM_SLICES; s++) ids.push_back(ring_post(s + 1, CMD_WRITE, SLICE_STATUS, 32'h1));
        foreach (ids[i]) ring_wait(ids[i]);
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (ring_status[ids[s]] != STATUS_DONE || ring_status[ids[NUM_SLICES + s]] != STATUS_DONE)
            fail($sformatf("slice %0d: status access after the write-back to slot %02h answered %0d and %0d",
                           s, slot, ring_status[ids[s]], ring_status[ids[NUM_SLICES + s]]));
          else if (!ring_rdata[ids[s]][SLICE_WB_ERROR])
            fail($sformatf("slice %0d: write-back to free slot %02h left the error bit clear", s, slot));
        end
      end
      $display("free-slot sweep: %0d write-backs", NUM_SLOTS * NUM_SLICES);

      wait_cycles(20);
      rd_idle = 0;
      check_status_registers();
    endtask

    // reserve_en stored and read back; the credit rule stays T_new = 0
    task automatic test_reserve();
      int want;
      int start;
      int last_count;
      for (int n = 1; n <= NUM_SLICES; n++) ring_write(n, SLICE_RESERVE, 32'h1);
      for (int n = 1; n <= NUM_SLICES; n++) ring_read_check(n, SLICE_RESERVE);
      wait_sources_empty(2000);
      wait_all_read(2000);
      while (!all_free()) @(posedge clk);
      wait_cycles(100);

      // Every slot stays at the match engine until new credits run out
      want = merge.new_vectors_until_stall() + spine_pos[0];
      for (int s = 0; s < NUM_SLICES; s++) hold_all[s] = 1;
      queue_packets(want + 24, 30);
      start = cycle;
      last_count = 0;
      while (cycle - start < 600) begin
        wait_cycles(10);
        if (spine_pos[0] != last_count) begin
          last_count = spine_pos[0];
          start = cycle;
        end
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        int u0, u1, p0, p1;
        if (spine_pos[s] != want)
          fail($sformatf("slice %0d: %0d new vectors before credits ran out, expected %0d", s, spine_pos[s], want));
        read_counts(s, u0, u1, p0, p1);
        if (u0 != 0 || u1 != 0 || p0 + p1 != CREDIT_MAX)
          fail($sformatf("slice %0d: U %0d %0d P %0d %0d with every slot held", s, u0, u1, p0, p1));
      end
      $display("vectors before new credits ran out: %0d (expected %0d)", spine_pos[0], want);

      // reserve_en changed while traffic resumes
      for (int n = 1; n <= NUM_SLICES; n++) ring_write(n, SLICE_RESERVE, 32'h0);
      for (int s = 0; s < NUM_SLICES; s++) hold_all[s] = 0;
      wait_cycles(40);
      for (int n = 1; n <= NUM_SLICES; n++) ring_write(n, SLICE_RESERVE, 32'h1);
      queue_packets(60, 30);
      queue_recirc(20);
      for (int n = 1; n <= NUM_SLICES; n++) ring_read_check(n, SLICE_RESERVE);
      finish_run();
    endtask

    // ==========================================================================
    // Recirculation hop
    // ==========================================================================

    function automatic void recirc_defaults();
      me_defaults();
      hdr_rate = 100;
      recirc_rate = 100;
      recirc_pace = "";
      recirc_watch = 0;
    endfunction

    // Random vectors of active classes, every seventh at saturation and the next one below it
    function automatic void queue_recirc_passes(int count);
      for (int i = 0; i < count; i++) begin
        vec_t vector = random_vector();
        vector[VW-64 +: 4] = 4'(active_classes[$urandom_range(0, active_classes.size() - 1)]);
        if (i % 7 == 0) vector[VW-64 + 4 +: 4] = 4'hf;
        if (i % 7 == 1) vector[VW-64 + 4 +: 4] = 4'he;
        recirc_q.push_back(vector);
      end
    endfunction

    // Vectors accepted and not yet issued after edge at. A vector is issued
    // ISSUE_TO_READ edges before slice 0 reads it when its read link is idle.
    function automatic int recirc_waiting(int first, int last, int at);
      int count = 0;
      for (int i = first; i < last; i++) begin
        if (rec_accept_cycle[i] < at) count++;
        if (rec_read_cycle[i] >= 0 && rec_read_cycle[i] < at + ISSUE_TO_READ) count--;
      end
      return count;
    endfunction

    // Cycles per recirculated vector between two of them, from slice 0's reads
    function automatic real recirc_spacing(int first, int last);
      if (last - first < 2) return 0.0;
      return real'(rec_read_cycle[last-1] - rec_read_cycle[first]) / real'(last - 1 - first);
    endfunction

    // Issue no earlier than three edges after acceptance, at most five vectors
    // waiting, and recirc_ready low only with the skid buffer unable to launch
    function automatic void check_recirc_port(string label, int first, int last, int from, int to);
      int most = 0;
      int fewest = 1 << 30;
      int lows = 0;
      int early = 0;
      int thin = 0;
      for (int i = first; i < last; i++) begin
        if (rec_read_cycle[i] < 0) begin
          fail($sformatf("%s: recirculated vector %0d never read on slice 0", label, i));
        end else if (rec_read_cycle[i] - rec_accept_cycle[i] < ACCEPT_TO_ISSUE + ISSUE_TO_READ) begin
          if (early == 0)
            fail($sformatf("%s: recirculated vector %0d taken in cycle %0d and read in cycle %0d, issued less than %0d edges after it was taken",
                           label, i, rec_accept_cycle[i], rec_read_cycle[i], ACCEPT_TO_ISSUE));
          early++;
        end
      end
      for (int c = from; c <= to; c++) begin
        int waiting = recirc_waiting(first, last, c);
        if (waiting > most) most = waiting;
      end
      foreach (rec_low_cycle[j]) begin
        int waiting;
        if (rec_low_cycle[j] < from || rec_low_cycle[j] > to) continue;
        waiting = recirc_waiting(first, last, rec_low_cycle[j]);
        lows++;
        if (waiting < fewest) fewest = waiting;
        if (waiting < RECIRC_LOW_MIN) begin
          if (thin == 0)
            fail($sformatf("%s: recirc_ready low in cycle %0d with %0d vectors waiting, expected the skid buffer full with no credit to launch (at least %0d waiting)",
                           label, rec_low_cycle[j], waiting, RECIRC_LOW_MIN));
          thin++;
        end
      end
      if (most > RECIRC_HOLD)
        fail($sformatf("%s: %0d recirculated vectors waiting at once, the two buffers hold %0d", label, most, RECIRC_HOLD));
      $display("%s: %0d vectors, recirc_ready low in %0d cycles (%0d to %0d waiting), at most %0d waiting, %0d issued early, %0d low with fewer waiting",
               label, last - first, lows, (lows > 0) ? fewest : 0, (lows > 0) ? most : 0, most, early, thin);
    endfunction

    // Kinds on slice 0 alternate while both wait, at one vector every two cycles
    function automatic void check_shared_rate(int pos, int read_offset, int new_count, int rec_count);
      int  new_seen = 0;
      int  rec_seen = 0;
      int  start = -1;
      int  stop = -1;
      int  repeats = 0;
      real spacing;
      for (int p = pos; p < spine_kind.size(); p++) begin
        if (spine_kind[p] == KIND_NEW) new_seen++;
        else                           rec_seen++;
        if (start < 0 && new_seen >= 4 && rec_seen >= 4) start = p + 1;
        if (stop < 0 && (new_seen >= new_count - 4 || rec_seen >= rec_count - 4)) stop = p;
      end
      if (start < 0 || stop - start < 40) begin
        fail($sformatf("with new headers: only %0d vectors issued while both kinds waited", stop - start));
        return;
      end
      for (int p = start + 1; p < stop; p++)
        if (spine_kind[p] == spine_kind[p-1]) begin
          if (repeats == 0)
            fail($sformatf("with new headers: spine vectors %0d and %0d both %s while both kinds waited", p - 1, p,
                           spine_kind[p] == KIND_NEW ? "new" : "recirculated"));
          repeats++;
        end
      spacing = real'(first_read_cycle[0][stop - 1 + read_offset] - first_read_cycle[0][start + read_offset]) / real'(stop - 1 - start);
      $display("with new headers: %0d vectors while both kinds waited, %0.3f cycles per vector, recirculated one every %0.3f cycles",
               stop - start, spacing, 2.0 * spacing);
      $display("FIGURE recirc_shared_cycles_per_vector %0.3f", 2.0 * spacing);
      if (spacing > RATE_LIMIT)
        fail($sformatf("with new headers: %0.3f cycles per vector, above %0.1f", spacing, RATE_LIMIT));
    endfunction

    task automatic wait_accept_stable(int quiet);
      int seen = -1;
      int still = 0;
      int start = cycle;
      while (still < quiet && cycle - start < 20000) begin
        wait_cycles(10);
        still = (beats_accepted + recirc_accepted == seen) ? still + 10 : 0;
        seen = beats_accepted + recirc_accepted;
      end
      if (still < quiet) fail("ports still take transfers with the read links stalled");
    endtask

    // Read links stalled and vectors offered at the sustained rate until the
    // slices' credits stop the arbiter. The port then takes exactly the
    // vectors that the skid buffer and the west buffer hold, and no more.
    task automatic recirc_fill_stalled(string label);
      int stall_after = merge.rec_vectors_until_stall();
      int base = issued_rec.size();
      int start;
      int held;

      for (int s = 0; s < NUM_SLICES; s++) rd_ready_rate[s] = 0;
      recirc_pace = "10";
      recirc_pace_phase = 0;
      queue_recirc_passes(stall_after + 2 * RECIRC_HOLD);
      start = cycle;
      do begin
        @(posedge clk);
        #0.1;
      end while (recirc_ready && cycle - start < 8 * stall_after);
      held = issued_rec.size() - base - stall_after;
      $display("%s: recirc_ready fell after %0d vectors, %0d taken after the arbiter stopped (expected %0d)",
               label, issued_rec.size() - base, held, RECIRC_HOLD);
      if (recirc_ready)
        fail($sformatf("%s: recirc_ready never fell with the read links stalled", label));
      else if (held < 0)
        fail($sformatf("%s: recirc_ready fell after %0d vectors at the sustained rate, before the slices' credits stopped the arbiter after %0d",
                       label, issued_rec.size() - base, stall_after));
      else if (held != RECIRC_HOLD)
        fail($sformatf("%s: %0d recirculated vectors taken after the slices' credits stopped the arbiter, expected %0d (%0d in the skid buffer, %0d in the west buffer)",
                       label, held, RECIRC_HOLD, RECIRC_SKID, RECIRC_WEST));

      // Low until the links run again
      start = issued_rec.size();
      for (int i = 0; i < 300; i++) begin
        @(posedge clk);
        #0.1;
        if (recirc_ready) begin
          fail($sformatf("%s: recirc_ready rose in cycle %0d with the read links stalled", label, cycle));
          break;
        end
      end
      if (issued_rec.size() != start)
        fail($sformatf("%s: %0d vectors taken with the read links stalled", label, issued_rec.size() - start));
      recirc_pace = "";
    endtask

    // Recirculated vectors offered in every cycle and at the sustained rate,
    // alone and beside new headers
    task automatic test_recirc_rate();
      int  first;
      int  from;
      int  pos;
      int  offset;
      int  new_first;
      real spacing;

      recirc_defaults();
      drain();
      recirc_watch = 1;

      // Alone, offered in every cycle
      first = issued_rec.size();
      from = cycle;
      rec_low_cycle.delete();
      queue_recirc_passes(160);
      wait_sources_empty(5000);
      wait_all_read(2000);
      check_recirc_port("alone, every cycle", first, issued_rec.size(), from, cycle);
      if (rec_low_cycle.size() == 0) fail("recirc_ready never fell with a vector offered in every cycle");
      spacing = recirc_spacing(first + 20, issued_rec.size());
      $display("FIGURE recirc_cycles_per_vector %0.3f", spacing);
      if (spacing > RATE_LIMIT)
        fail($sformatf("recirculated vectors alone: %0.3f cycles per vector, above %0.1f", spacing, RATE_LIMIT));

      // Alone at the sustained rate: nothing stops the arbiter, so recirc_ready stays high
      first = issued_rec.size();
      from = cycle;
      rec_low_cycle.delete();
      recirc_pace = "10";
      recirc_pace_phase = 0;
      queue_recirc_passes(80);
      wait_sources_empty(5000);
      wait_all_read(2000);
      recirc_pace = "";
      check_recirc_port("alone, every other cycle", first, issued_rec.size(), from, cycle);
      if (rec_low_cycle.size() > 0)
        fail($sformatf("recirc_ready fell in cycle %0d with vectors offered at the sustained rate and credits to spare", rec_low_cycle[0]));
      spacing = recirc_spacing(first + 10, issued_rec.size());
      if (spacing > RATE_LIMIT)
        fail($sformatf("recirculated vectors at the sustained rate: %0.3f cycles per vector", spacing));

      // Beside new headers, both offered in every cycle
      first = issued_rec.size();
      new_first = issued_new.size();
      pos = spine_kind.size();
      offset = first_read_cycle[0].size() - spine_pos[0];
      from = cycle;
      rec_low_cycle.delete();
      queue_packets(100, 30);
      queue_recirc_passes(100);
      wait_sources_empty(5000);
      wait_all_read(2000);
      check_recirc_port("with new headers", first, issued_rec.size(), from, cycle);
      check_shared_rate(pos, offset, issued_new.size() - new_first, issued_rec.size() - first);

      recirc_watch = 0;
      finish_run();
    endtask

    // Read links stalled until credits stop the arbiter, then released
    task automatic test_recirc_stall();
      int pos;
      int base;
      int taken;
      int issued_before = 0;

      recirc_defaults();
      drain();

      // Recirculated vectors alone, then the links run with back-pressure
      recirc_fill_stalled("alone, links stalled");
      queue_recirc_passes(60);
      for (int s = 0; s < NUM_SLICES; s++) rd_ready_rate[s] = 60 + 5 * s;
      wait_sources_empty(20000);
      wait_all_read(5000);
      drain();

      // Both kinds offered in every cycle until every slot is queued for read
      pos = spine_kind.size();
      base = issued_rec.size();
      for (int s = 0; s < NUM_SLICES; s++) rd_ready_rate[s] = 0;
      queue_packets(NUM_SLOTS, 30);
      queue_recirc_passes(NUM_SLOTS);
      wait_accept_stable(200);
      if (recirc_ready) fail("with new headers: recirc_ready high with the arbiter stopped by credits");
      if (hdr_ready)    fail("with new headers: hdr_ready high with the arbiter stopped by credits");
      taken = issued_rec.size() - base;

      // Links run again with back-pressure, write-backs and releases
      for (int s = 0; s < NUM_SLICES; s++) begin
        rd_ready_rate[s] = 50 + 5 * s;
        release_rate[s] = 60;
        wb_delay_max[s] = 12;
      end
      wait_sources_empty(30000);
      wait_all_read(5000);
      for (int p = pos; p < pos + NUM_SLOTS && p < spine_kind.size(); p++)
        if (spine_kind[p] == KIND_REC) issued_before++;
      $display("with new headers, links stalled: %0d recirculated vectors taken, %0d issued before the stall, %0d held (expected %0d)",
               taken, issued_before, taken - issued_before, RECIRC_HOLD);
      if (taken - issued_before != RECIRC_HOLD)
        fail($sformatf("with new headers: %0d recirculated vectors held while the arbiter was stopped, expected %0d",
                       taken - issued_before, RECIRC_HOLD));
      finish_run();
    endtask

    // Queued traffic dropped, but a beat on the port stays until it is taken
    function automatic void sources_drop();
      while (beat_q.size() > (hdr_busy ? 1 : 0)) void'(beat_q.pop_back());
      recirc_q.delete();
    endfunction

    // Core reset alone, and run set again after the checks
    task automatic recirc_reset_alone(bit read_registers);
      sources_drop();
      core_reset(10);
      rd_quiet = 1;
      for (int s = 0; s < NUM_SLICES; s++) rd_ready_rate[s] = 100;
      wait_cycles(100);
      if (read_registers) begin
        check_counts_after_reset();
        check_status_registers();
      end
      rd_quiet = 0;
      set_run(1);
    endtask

    // Core resets with vectors in the hop and in both buffers
    task automatic test_recirc_reset();
      int  first;
      real spacing;

      recirc_defaults();
      drain();

      // Both buffers full behind stalled read links, new headers waiting too
      for (int s = 0; s < NUM_SLICES; s++) rd_ready_rate[s] = 0;
      queue_packets(NUM_SLOTS, 0);
      queue_recirc_passes(NUM_SLOTS);
      wait_accept_stable(200);
      if (recirc_ready) fail("recirc_ready high with both buffers full");
      recirc_reset_alone(1);
      queue_recirc_passes(40);
      wait_sources_empty(5000);
      wait_all_read(2000);

      // Mid-flow beside new headers. The source stops when rst_n falls, and
      // at its share of the spine the hop launches once in four cycles in
      // step with recirc_ready, so the skid buffer still holds a vector when
      // the reset takes hold, and one of four phases meets it on the hop.
      for (int phase = 0; phase < 4; phase++) begin
        queue_packets(100, 0);
        queue_recirc_passes(200);
        wait_cycles(80);
        do begin
          @(posedge clk);
          #0.1;
        end while (recirc_ready);
        wait_cycles(phase);
        recirc_reset_alone(0);
        queue_recirc_passes(30);
        wait_sources_empty(5000);
        wait_all_read(2000);
      end

      // Three credits: the buffers hold five vectors, and the full rate returns
      recirc_fill_stalled("after the core resets");
      for (int s = 0; s < NUM_SLICES; s++) rd_ready_rate[s] = 100;
      wait_sources_empty(20000);
      wait_all_read(5000);
      drain();
      first = issued_rec.size();
      queue_recirc_passes(100);
      wait_sources_empty(5000);
      wait_all_read(2000);
      spacing = recirc_spacing(first + 20, issued_rec.size());
      $display("after the core resets: %0.3f cycles per recirculated vector", spacing);
      if (spacing > RATE_LIMIT)
        fail($sformatf("after the core resets: %0.3f cycles per recirculated vector, above %0.1f", spacing, RATE_LIMIT));
      finish_run();
    endtask

    // Every port offered in the first cycle after a core reset ends, and a run
    // write whose request meets the release
    task automatic test_recirc_release();
      int release_cycle;
      int done_delays [$];
      int busy_delays [$];

      recirc_defaults();
      drain();

      // Core reset in mid-traffic with the sources emptied
      queue_packets(60, 30);
      queue_recirc_passes(60);
      wait_cycles(150);
      sources_drop();
      while (hdr_busy) @(posedge clk);
      core_reset(10);
      rd_quiet = 1;
      release_cycle = core_release_cycle;

      // The first cycle allowed: the cycle after edge 6
      while (cycle < release_cycle + CORE_RELEASE + 1) @(posedge clk);
      #0.1;
      if (me_wb_ready !== '1) fail($sformatf("me_wb_ready %b in the first cycle after the core reset", me_wb_ready));
      if (me_rd_valid !== '0) fail($sformatf("me_rd_valid %b in the first cycle after the core reset", me_rd_valid));
      if (recirc_ready !== 1'b0) fail("recirc_ready high in the first cycle after the core reset, with run clear");
      if (hdr_ready !== 1'b0) fail("hdr_ready high in the first cycle after the core reset, with run clear");
      queue_recirc_passes(1);
      queue_packet(1);
      for (int s = 0; s < NUM_SLICES; s++) bad_wb_q[s].push_back(bad_wb(9 * s + 3, s % 2));
      @(posedge clk);
      #0.1;
      for (int s = 0; s < NUM_SLICES; s++)
        if (wb_busy[s] || bad_wb_q[s].size() > 0)
          fail($sformatf("slice %0d: write-back offered in the first cycle after the core reset not taken at the next edge", s));
      if (!recirc_busy || !hdr_busy) fail("recirculated vector or header not offered in the first cycle after the core reset");

      // Held while run is clear, taken once it is set
      wait_cycles(100);
      if (!recirc_busy) fail("recirculated vector taken with run clear");
      if (!hdr_busy) fail("header beat taken with run clear");
      check_counts_after_reset();
      check_status_registers();
      for (int s = 0; s < NUM_SLICES; s++) ring_write(s + 1, SLICE_STATUS, 32'h1);
      rd_quiet = 0;
      set_run(1);
      begin
        int start = cycle;
        while ((recirc_busy || hdr_busy) && cycle - start < 200) @(posedge clk);
        if (recirc_busy || hdr_busy) fail("vectors offered after the core reset not taken once run was set");
      end
      wait_all_read(2000);
      $display("first cycle after the core reset: write-backs taken, recirculated vector and header held until run");

      // A run write whose request forms before, across and after the release,
      // in steps of one cycle where the node's request meets the release
      for (int k = 0; k < 23; k++) begin
        int  delay = (k < 2) ? 20 + 4 * k : (k < 19) ? 26 + k : 12 * k - 180;
        int  id;
        int  start;
        real request_ns;
        real passed_ns;
        real release_ns;
        real running_ns;
        bit  must_done;
        bit  must_busy;

        ring_wait_all();
        core_reset_assert();
        wait_cycles(RESET_HOLD);
        queue_recirc_passes(1);
        queue_packet(1);
        id = ring_post(0, CMD_WRITE, TOP_RUN, 32'h1);
        wait (tx_id == id);
        repeat (delay) @(posedge clk);
        core_reset_release();
        release_ns = $realtime;
        ring_wait(id);

        // The node has the write data once it takes byte 7, and has answered once byte 15 passes it
        request_ns = ring_start_ns[id] + ring_period_ns * 1.5 + ring_period_ns * 7.0;
        passed_ns = ring_start_ns[id] + ring_period_ns * 1.5 + ring_period_ns * 15.0;
        running_ns = release_ns + clk_period_ns * real'(CORE_RELEASE + 1);
        must_done = running_ns + clk_period_ns < request_ns;
        must_busy = release_ns > passed_ns + ring_period_ns;
        note($sformatf("release delay %0d: status %0d, request %0.1f ns after the core runs", delay, ring_status[id], request_ns - running_ns));

        if (ring_status[id] == STATUS_DONE) begin
          done_delays.push_back(delay);
          if (must_busy) fail($sformatf("run write answered done, although the core was in reset until %0.1f ns after the node answered", release_ns - passed_ns));
          start = cycle;
          while ((recirc_busy || hdr_busy) && cycle - start < 20) @(posedge clk);
          if (recirc_busy || hdr_busy) fail($sformatf("run write answered done at release delay %0d, but nothing taken 20 cycles later", delay));
        end else if (ring_status[id] == STATUS_BUSY) begin
          busy_delays.push_back(delay);
          if (must_done)
            fail($sformatf("run write answered busy, although the core ran %0.1f ns before the node had the write", request_ns - running_ns));
          run_possible = 0;
          run_off_cycle = cycle;
          wait_cycles(100);
          if (!recirc_busy || !hdr_busy) fail($sformatf("run write answered busy at release delay %0d took effect", delay));
          set_run(1);
          start = cycle;
          while ((recirc_busy || hdr_busy) && cycle - start < 200) @(posedge clk);
          if (recirc_busy || hdr_busy) fail("nothing taken after run was written again");
        end else begin
          fail($sformatf("run write over the core release: status %0d", ring_status[id]));
        end
        wait_all_read(2000);
      end
      begin
        string text = "run write over the release, answered done at delays";
        foreach (done_delays[i]) text = {text, $sformatf(" %0d", done_delays[i])};
        text = {text, ", busy at"};
        foreach (busy_delays[i]) text = {text, $sformatf(" %0d", busy_delays[i])};
        $display("%s cycles", text);
      end
      if (done_delays.size() == 0 || busy_delays.size() == 0)
        fail("the run writes did not straddle the end of the core reset");
      finish_run();
    endtask

    // ==========================================================================
    // Run cleared in mid-traffic
    // ==========================================================================

    // Ports as the next rising edge sees them, after the core step has driven
    // the inputs. A transfer or count logged here belongs to edge cycle + 1.
    typedef struct {
      int  cycle;
      real edge_ns;
      bit  hdr_ready;
      bit  recirc_ready;
      bit  taken;
      int  new_count;
    } port_sample_t;

    function automatic port_sample_t port_sample();
      port_sample_t sample;
      sample.cycle = cycle;
      sample.edge_ns = $realtime - 0.1 + clk_period_ns / 2.0;
      sample.hdr_ready = hdr_ready;
      sample.recirc_ready = recirc_ready;
      sample.taken = (hdr_valid && hdr_ready) || (recirc_valid && recirc_ready);
      sample.new_count = issued_new.size();
      return sample;
    endfunction

    // Place of each recirculated vector after edge at, from the hop's edges:
    // launched at the first edge after its acceptance at which it has a credit
    // and the vector ahead has gone, in the west buffer one edge later, and a
    // credit usable three edges after the issue that frees its entry. Vectors
    // from first on were accepted with all three credits at the east side, and
    // slice 0 reads each one ISSUE_TO_READ edges after its issue.
    function automatic void hop_places(int first, int last, int at, output int east, output int hop,
                                       output int west, output int odd);
      int launch [$];
      east = 0;
      hop = 0;
      west = 0;
      odd = 0;
      for (int k = first; k < last; k++) begin
        int accepted = rec_accept_cycle[k] + 1;
        int issued = rec_read_cycle[k] + 1 - ISSUE_TO_READ;
        int edge_number = accepted + 1;
        if (k > first && launch[k-first-1] + 1 > edge_number) edge_number = launch[k-first-1] + 1;
        if (k - first >= RECIRC_WEST && rec_read_cycle[k-RECIRC_WEST] + 1 - ISSUE_TO_READ + 3 > edge_number)
          edge_number = rec_read_cycle[k-RECIRC_WEST] + 1 - ISSUE_TO_READ + 3;
        launch.push_back(edge_number);
        if (issued < edge_number + 2) odd++;
        if (accepted > at || issued <= at) continue;
        if (at < edge_number)       east++;
        else if (at == edge_number) hop++;
        else                        west++;
      end
    endfunction

    // Run is cleared by a ring write while headers and recirculated vectors are
    // in flight, and both sources keep offering until it is set again. The
    // write takes effect at one edge between the node's request and its answer,
    // and which edge is not specified. So no ready may be high at an edge after
    // byte 15 has left node 0, and the edge at which the readies fell is only
    // reported. A two-beat packet cut by the clear becomes a vector only when
    // its second beat is taken after run is set again, so it need not drain.
    task automatic run_drain_trial(string label, bit headers, bit recircs, bit stalled, int lead,
                                   ref int hop_trials, ref int west_trials, ref int new_trials);
      port_sample_t samples [$];
      int           id;
      int           first_rec;
      int           first_new;
      int           pos;
      int           offset;
      int           start;
      real          request_ns;
      real          answer_ns;
      int           request_edge = -1;
      int           answer_edge = -1;
      int           fell = -1;
      int           late = 0;
      int           beats_held;
      int           recirc_held;

      drain();
      recirc_defaults();
      ring_wait_all();
      for (int s = 0; s < NUM_SLICES; s++) begin
        rd_ready_rate[s] = stalled ? 0 : (s == 0) ? 100 : 60 + 5 * s;
        release_rate[s] = (s == 0) ? 100 : 70;
        wb_delay_max[s] = 8;
      end
      first_rec = issued_rec.size();
      first_new = issued_new.size();
      pos = spine_kind.size();
      offset = first_read_cycle[0].size() - spine_pos[0];
      if (headers) queue_packets(stalled ? NUM_SLOTS : 150, 30);
      if (recircs) queue_recirc_passes(stalled ? NUM_SLOTS : 200);
      if (stalled) wait_accept_stable(200);
      else         wait_cycles(lead);

      // Clear run
      id = ring_post(0, CMD_WRITE, TOP_RUN, 32'h0);
      while (ring_status[id] == PENDING) begin
        after_core_step();
        samples.push_back(port_sample());
      end
      if (ring_status[id] != STATUS_DONE) begin
        fail($sformatf("%s: run clear answered %0d", label, ring_status[id]));
        set_run(1);
        return;
      end
      request_ns = ring_start_ns[id] + ring_period_ns * 8.5;
      answer_ns = ring_start_ns[id] + ring_period_ns * 16.5;

      // Drain, with stalled links released later
      if (stalled) begin
        repeat (50) begin
          after_core_step();
          samples.push_back(port_sample());
        end
        for (int s = 0; s < NUM_SLICES; s++) rd_ready_rate[s] = (s == 0) ? 100 : 60 + 5 * s;
      end
      start = cycle;
      while (!(all_read() && all_free()) && cycle - start < 8000) begin
        after_core_step();
        samples.push_back(port_sample());
      end
      repeat (50) begin
        after_core_step();
        samples.push_back(port_sample());
      end

      // Nothing taken after the answer, and the readies low
      foreach (samples[i]) begin
        int edge_number = samples[i].cycle + 1;
        if (request_edge < 0 && samples[i].edge_ns > request_ns) request_edge = edge_number;
        if (samples[i].hdr_ready || samples[i].recirc_ready) fell = edge_number;
        if (samples[i].edge_ns <= answer_ns) continue;
        if (answer_edge < 0) answer_edge = edge_number;
        if (samples[i].hdr_ready || samples[i].recirc_ready || samples[i].taken) begin
          if (late == 0)
            fail($sformatf("%s: at edge %0d, %0d edges after node 0 answered the run clear, hdr_ready %0b recirc_ready %0b, transfer %0b; expected both low and nothing taken while run is clear",
                           label, edge_number, edge_number - answer_edge, samples[i].hdr_ready, samples[i].recirc_ready, samples[i].taken));
          late++;
        end
      end
      if (late > 0) fail($sformatf("%s: %0d edges with a ready high or a transfer after run was cleared", label, late));
      if (headers && !hdr_busy) fail($sformatf("%s: header source ran dry before run was set again", label));
      if (recircs && !recirc_busy) fail($sformatf("%s: recirculation source ran dry before run was set again", label));

      // Every accepted vector delivered, and every credit back
      wait_all_read(1);
      if (!all_free()) fail($sformatf("%s: match engines still hold slots after the drain", label));
      beats_held = beats_accepted;
      recirc_held = recirc_accepted;
      check_counts_quiet();
      check_status_registers();
      if (beats_accepted != beats_held || recirc_accepted != recirc_held)
        fail($sformatf("%s: %0d beats and %0d recirculated vectors taken while run was clear", label,
                       beats_accepted - beats_held, recirc_accepted - recirc_held));

      // In flight at the edge where the readies fell
      if (!stalled && fell >= 0) begin
        int east;
        int hop;
        int west;
        int odd;
        int new_waiting = 0;
        foreach (samples[i])
          if (samples[i].cycle + 1 == fell) new_waiting = samples[i].new_count - first_new;
        for (int p = pos; p < spine_kind.size(); p++)
          if (spine_kind[p] == KIND_NEW && first_read_cycle[0][p + offset] + 1 - ISSUE_TO_READ <= fell) new_waiting--;
        hop_places(first_rec, issued_rec.size(), fell, east, hop, west, odd);
        $display("%s: readies fell at edge %0d, %0d edges after node 0 had the write and %0d before it answered; in flight: %0d new, recirculated %0d east, %0d on the hop, %0d west",
                 label, fell, fell - request_edge, answer_edge - fell, new_waiting, east, hop, west);
        if (odd > 0) $display("%s: %0d recirculated vectors issued earlier than the hop's edges allow", label, odd);
        if (hop > 0) hop_trials++;
        if (west > 0) west_trials++;
        if (new_waiting > 0) new_trials++;
      end else begin
        $display("%s: readies low before the clear, all %0d recirculated and %0d new vectors of the trial delivered",
                 label, issued_rec.size() - first_rec, issued_new.size() - first_new);
      end

      // Run set again, and the offers held over the clear are taken
      beats_held = beats_accepted;
      recirc_held = recirc_accepted;
      set_run(1);
      start = cycle;
      while (((headers && beats_accepted == beats_held) || (recircs && recirc_accepted == recirc_held)) && cycle - start < 200)
        @(posedge clk);
      if ((headers && beats_accepted == beats_held) || (recircs && recirc_accepted == recirc_held))
        fail($sformatf("%s: offers not taken within 200 cycles after run was set again", label));
    endtask

    // Run cleared with vectors in every stage, then the sustained rates
    task automatic test_run_drain();
      int  hop_trials = 0;
      int  west_trials = 0;
      int  new_trials = 0;
      int  first;
      int  new_first;
      int  pos;
      int  offset;
      int  from;
      int  base [NUM_SLICES];
      real spacing;
      real worst = 0.0;

      // Leads spread the clear over the hop's two-cycle launch pattern
      for (int k = 0; k < 3; k++) run_drain_trial("recirculated alone", 0, 1, 0, 60 + 17 * k, hop_trials, west_trials, new_trials);
      for (int k = 0; k < 3; k++) run_drain_trial("beside new headers", 1, 1, 0, 64 + 19 * k, hop_trials, west_trials, new_trials);
      run_drain_trial("read links stalled", 1, 1, 1, 0, hop_trials, west_trials, new_trials);
      if (hop_trials == 0) fail("no run clear met a recirculated vector on the hop");
      if (west_trials == 0) fail("no run clear met a recirculated vector in the west buffer");
      if (new_trials == 0) fail("no run clear met a new header accepted and not yet issued");

      // Both kinds offered in every cycle
      drain();
      recirc_defaults();
      recirc_watch = 1;
      first = issued_rec.size();
      new_first = issued_new.size();
      pos = spine_kind.size();
      offset = first_read_cycle[0].size() - spine_pos[0];
      from = cycle;
      rec_low_cycle.delete();
      queue_packets(100, 30);
      queue_recirc_passes(100);
      wait_sources_empty(5000);
      wait_all_read(2000);
      check_recirc_port("run set again, with new headers", first, issued_rec.size(), from, cycle);
      check_shared_rate(pos, offset, issued_new.size() - new_first, issued_rec.size() - first);

      // Recirculated vectors alone
      first = issued_rec.size();
      from = cycle;
      rec_low_cycle.delete();
      queue_recirc_passes(100);
      wait_sources_empty(5000);
      wait_all_read(2000);
      check_recirc_port("run set again, alone", first, issued_rec.size(), from, cycle);
      spacing = recirc_spacing(first + 20, issued_rec.size());
      $display("run set again: %0.3f cycles per recirculated vector alone", spacing);
      if (spacing > RATE_LIMIT)
        fail($sformatf("run set again: %0.3f cycles per recirculated vector alone, above %0.1f", spacing, RATE_LIMIT));
      recirc_watch = 0;

      // New headers alone
      for (int s = 0; s < NUM_SLICES; s++) base[s] = first_read_cycle[s].size();
      queue_packets(160, 50);
      wait_sources_empty(5000);
      wait_all_read(2000);
      for (int s = 0; s < NUM_SLICES; s++) begin
        int  n = first_read_cycle[s].size();
        real rate = real'(first_read_cycle[s][n-1] - first_read_cycle[s][base[s]+20]) / real'(n - 1 - base[s] - 20);
        if (rate > worst) worst = rate;
      end
      $display("run set again: %0.3f cycles per new vector alone", worst);
      if (worst > RATE_LIMIT)
        fail($sformatf("run set again: %0.3f cycles per new vector alone, above %0.1f", worst, RATE_LIMIT));
      finish_run();
    endtask

    // ==========================================================================
    // New and recirculated vectors meeting at the arbiter
    // ==========================================================================

    // Every slice has read count more vectors since pos
    task automatic wait_spine_reads(int pos, int count, string label);
      int start = cycle;
      bit done;
      do begin
        @(posedge clk);
        done = 1;
        for (int s = 0; s < NUM_SLICES; s++)
          if (spine_pos[s] < pos + count) done = 0;
      end while (!done && cycle - start < 200);
      if (!done) fail($sformatf("%s: %0d vectors not read on every slice within 200 cycles", label, count));
      wait_cycles(20);
      for (int s = 0; s < NUM_SLICES; s++)
        if (spine_pos[s] != pos + count)
          fail($sformatf("%s: slice %0d read %0d vectors, expected %0d", label, s, spine_pos[s] - pos, count));
    endtask

    // One vector issued with nothing to meet, which must leave the preference as it was
    task automatic hop_alone(bit recirc);
      int pos = spine_kind.size();
      after_core_step();
      if (recirc) recirc_q.push_back(class_vector(active_classes[$urandom_range(0, active_classes.size() - 1)]));
      else        queue_packet(1);
      wait_spine_reads(pos, 1, recirc ? "recirculated vector alone" : "new header alone");
    endtask

    // The last beat of a header is taken at edge e and a recirculated vector at
    // edge e + 3, so both reach the arbiter for edge e + 6. The winner is in
    // the spine root register at e + 6 and the other at e + 8.
    task automatic hop_meeting(int number, int beats, bit recirc_first);
      string label = $sformatf("meeting %0d", number);
      int    pos = spine_kind.size();
      int    new_index = issued_new.size();
      int    rec_index = issued_rec.size();
      int    taken = recirc_accepted;
      int    base [NUM_SLICES];
      int    last_cycle;
      int    meet_edge;
      int    start;

      for (int s = 0; s < NUM_SLICES; s++) base[s] = first_read_cycle[s].size();

      // Header, then the recirculated vector three edges after its last beat
      after_core_step();
      start = cycle;
      queue_packet(beats);
      while (hdr_last_accept_cycle <= start && cycle - start < 50) after_core_step();
      if (hdr_last_accept_cycle <= start) begin
        fail($sformatf("%s: last beat not taken within 50 cycles", label));
        return;
      end
      last_cycle = hdr_last_accept_cycle;
      meet_edge = last_cycle + 1 + HEADER_TO_ISSUE;
      repeat (ACCEPT_TO_ISSUE - 1) after_core_step();
      recirc_q.push_back(class_vector(active_classes[$urandom_range(0, active_classes.size() - 1)]));
      after_core_step();
      if (recirc_accepted == taken || rec_accept_cycle[rec_index] != last_cycle + ACCEPT_TO_ISSUE) begin
        fail($sformatf("%s: recirculated vector not taken at edge %0d, three edges after the last beat", label,
                       last_cycle + 1 + ACCEPT_TO_ISSUE));
        wait_spine_reads(pos, 2, label);
        return;
      end
      wait_spine_reads(pos, 2, label);
      if (spine_kind.size() < pos + 2) return;

      // Order on the spine
      if (spine_kind[pos] != (recirc_first ? KIND_REC : KIND_NEW) || spine_kind[pos+1] == spine_kind[pos]) begin
        string got = (spine_kind[pos] == KIND_NEW) ? "new" : "recirculated";
        string want = recirc_first ? "recirculated" : "new";
        fail($sformatf("%s: %s vector issued first, expected the %s one", label, got, want));
      end
      for (int p = pos; p < pos + 2; p++)
        if (spine_index[p] != (spine_kind[p] == KIND_NEW ? new_index : rec_index))
          fail($sformatf("%s: spine vector %0d is not the one offered", label, p));

      // Issue edges and latencies on every slice
      for (int s = 0; s < NUM_SLICES; s++) begin
        int new_issue = -1;
        int rec_issue = -1;
        int latency;
        int rec_delay;
        for (int k = 0; k < 2; k++) begin
          int issue = first_read_cycle[s][base[s] + k] + 1 - ISSUE_TO_READ;
          if (spine_kind[pos + k] == KIND_NEW) new_issue = issue;
          else                                 rec_issue = issue;
        end
        if (new_issue < 0 || rec_issue < 0) continue;
        latency = new_issue + ISSUE_TO_READ - 1 - last_cycle - 2;
        rec_delay = rec_issue - (last_cycle + 1 + ACCEPT_TO_ISSUE);
        if (new_issue != meet_edge + (recirc_first ? ISSUE_SPACING : 0))
          fail($sformatf("%s: slice %0d: new vector issued at edge %0d, expected %0d (header latency %0d cycles, expected %0d)",
                         label, s, new_issue, meet_edge + (recirc_first ? ISSUE_SPACING : 0), latency,
                         HEADER_LATENCY + (recirc_first ? ISSUE_SPACING : 0)));
        if (rec_issue != meet_edge + (recirc_first ? 0 : ISSUE_SPACING))
          fail($sformatf("%s: slice %0d: recirculated vector issued %0d edges after it was taken, expected %0d",
                         label, s, rec_delay, ACCEPT_TO_ISSUE + (recirc_first ? 0 : ISSUE_SPACING)));
        if (!recirc_first && latency > LATENCY_LIMIT)
          fail($sformatf("%s: slice %0d: header latency %0d cycles where the header goes first, above %0d",
                         label, s, latency, LATENCY_LIMIT));
        if (s == 0) begin
          string winner = (spine_kind[pos] == KIND_NEW) ? "new" : "recirculated";
          $display("%s: %0d-beat header and recirculated vector at the arbiter for edge %0d, %s vector issued first; header latency %0d cycles, recirculated vector issued %0d edges after it was taken",
                   label, beats, meet_edge, winner, latency, rec_delay);
        end
      end
    endtask

    // Meetings after a core reset, which starts the alternation with the
    // recirculated vector, and vectors issued alone between them
    task automatic test_hop_meet();
      recirc_defaults();
      drain();
      recirc_reset_alone(1);
      wait_cycles(50);

      hop_meeting(1, 1, 1);
      hop_meeting(2, 2, 0);
      hop_alone(0);
      hop_alone(1);
      hop_meeting(3, 1, 1);
      hop_alone(1);
      hop_alone(1);
      hop_meeting(4, 2, 0);
      hop_alone(0);
      hop_alone(0);
      hop_meeting(5, 2, 1);
      hop_meeting(6, 1, 0);
      finish_run();
    endtask

  endclass

  scenario run = new();

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : watchdog
    #1;
    if ($value$plusargs("watchdog_us=%d", watchdog_us)) ;
    #(real'(watchdog_us) * 1000.0);
    $display("ERROR watchdog: run still going after %0d us", watchdog_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;

    // Several tests may run in turn, named in one list
    begin
      int from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    me_defaults();
    me_clear();
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, clk_period_ns, ring_period_ns);

    // Power-up: both resets held, then released on their own clocks
    fork
      begin
        repeat (RESET_HOLD) @(posedge ring_clk);
        #0.2;
        ring_rst_n = 1;
        ring_safe_cycle = ring_cycle + RING_RELEASE;
        ring_reset_cycle = ring_cycle;
      end
      begin
        repeat (RESET_HOLD + 20) @(posedge clk);
        #0.1;
        rst_n = 1;
        core_release_cycle = cycle;
      end
    join

    // Configuration before run
    all_classes = has_test("ring");
    run.pick_classes(all_classes ? NUM_CLASSES : 4);
    begin
      int needed;
      bit found;
      needed = has_test("reset_ring_access") ? 15 : 0;
      found = 0;
      foreach (active_classes[i]) if (active_classes[i] == needed) found = 1;
      if (!found) active_classes[0] = needed;
    end
    run.random_config();
    if (has_test("protocol")) begin
      parse_entry_t e = '0;
      e.fill_word = 12;
      e.fill_count = 16;
      e.accept = 1;
      e.class_id = 0;
      for (int w = 0; w < 3; w++) want_parse[0][w] = entry_word(e, w);
      for (int n = 0; n < NUM_SLICES; n++) begin
        want_class[n][0] = (n % 2) ? 32'h0b0a_0908 : 32'h0302_0100;
        want_class[n][1] = (n % 2) ? 32'h0f0e_0d0c : 32'h0706_0504;
      end
    end
    run.queue_packet(1);
    run.program_config();
    run.check_counts_after_reset();
    run.check_status_registers();
    run.ring_read_check(0, TOP_RUN);
    run.set_run(1);

    foreach (tests[i]) begin
      if (tests.size() > 1) $display("test %s", tests[i]);
      case (tests[i])
        "workload":          run.test_workload();
        "mixed":             run.test_mixed();
        "latency":           run.test_latency();
        "bank_collision":    run.test_bank_collision();
        "ring":              run.test_ring();
        "core_reset":        run.test_core_reset();
        "ring_reset":        run.test_ring_reset();
        "reset_ring_access": run.test_reset_ring_access();
        "protocol":          run.test_protocol();
        "reserve":           run.test_reserve();
        "fill":              run.test_fill();
        "recirc_rate":       run.test_recirc_rate();
        "recirc_stall":      run.test_recirc_stall();
        "recirc_reset":      run.test_recirc_reset();
        "recirc_release":    run.test_recirc_release();
        "run_drain":         run.test_run_drain();
        "hop_meet":          run.test_hop_meet();
        default:             fail($sformatf("unknown test %s", tests[i]));
      endcase
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
