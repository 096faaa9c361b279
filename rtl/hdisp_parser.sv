// ============================================================================
// hdisp_parser.sv  Header assembly, parse walk and container extraction
// ============================================================================

module hdisp_parser
  import hdisp_pkg::*;
  import hdisp_parser_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            run_next,
  input  parse_entry_t [PARSE_STATES-1:0] entries,

  // Header beats
  input  logic                            hdr_valid,
  output logic                            hdr_ready,
  input  logic                            hdr_last,
  input  logic [BEAT_BITS-1:0]            hdr_data,
  input  logic [SIDE_BITS-1:0]            hdr_side,

  // Header vectors to the merge arbiter, which takes the output register's
  // vector with out_take
  output logic                            out_done,
  output logic [VEC_BITS-1:0]             out_vec,
  input  logic                            out_take,

  // Status events
  output logic                            discard_event,
  output logic                            protocol_event
);

  localparam int NUM_BUFFERS = 4;
  localparam int HEADER_BITS = 2 * BEAT_BITS;
  localparam int FIELD_BITS  = 48;

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================

  // Four header buffers are loaded straight from the pins and used in turn.
  // Buffer b is walked by walker b mod 2. A header keeps its buffer from its
  // first beat to its extraction, and four buffers keep back-to-back
  // two-beat headers at full rate.
  logic                   accept;
  logic                   mark;
  logic                   expect_second;
  logic [1:0]             write_buffer;
  logic [2:0]             used;
  logic [NUM_BUFFERS-1:0] complete;
  logic [NUM_BUFFERS-1:0] two_beats;
  logic [NUM_BUFFERS-1:0] target_low;
  logic [NUM_BUFFERS-1:0] target_high;

  logic                   expect_second_next;
  logic [1:0]             write_buffer_next;
  logic [2:0]             used_next;
  logic [NUM_BUFFERS-1:0] complete_set;
  logic [NUM_BUFFERS-1:0] two_set;
  logic                   allocate;
  logic                   discard;
  logic                   no_last;

  logic                   extract;
  logic [1:0]             extract_buffer;
  logic [NUM_BUFFERS-1:0] free_mask;

  assign accept = hdr_valid & hdr_ready;
  assign mark   = hdr_side[SIDE_BITS-1];

  always_comb begin
    expect_second_next = expect_second;
    write_buffer_next  = write_buffer;
    complete_set       = '0;
    two_set            = '0;
    allocate           = 1'b0;
    discard            = 1'b0;
    no_last            = 1'b0;
    if (accept) begin
      if (!expect_second) begin
        if (mark) begin
          allocate = 1'b1;
          if (hdr_last) begin
            complete_set[write_buffer] = 1'b1;
            write_buffer_next          = write_buffer + 2'd1;
          end else begin
            expect_second_next = 1'b1;
          end
        end else begin
          discard = 1'b1;
        end
      end else if (mark) begin
        // A new packet ends the open one as a one-beat packet.
        allocate                   = 1'b1;
        complete_set[write_buffer] = 1'b1;
        if (hdr_last) begin
          complete_set[write_buffer + 2'd1] = 1'b1;
          write_buffer_next                 = write_buffer + 2'd2;
          expect_second_next                = 1'b0;
        end else begin
          write_buffer_next = write_buffer + 2'd1;
        end
      end else begin
        complete_set[write_buffer] = 1'b1;
        two_set[write_buffer]      = 1'b1;
        write_buffer_next          = write_buffer + 2'd1;
        expect_second_next         = 1'b0;
        no_last                    = ~hdr_last;
      end
    end
  end

  assign free_mask = extract ? (NUM_BUFFERS'(1) << extract_buffer) : '0;
  assign used_next = used + 3'(allocate) - 3'(extract);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      write_buffer  <= 2'd0;
      used          <= 3'd0;
      complete      <= '0;
      target_low    <= NUM_BUFFERS'(1);
      target_high   <= '0;
      hdr_ready     <= 1'b0;
    end else begin
      expect_second <= expect_second_next;
      write_buffer  <= write_buffer_next;
      used          <= used_next;
      complete      <= (complete | complete_set) & ~free_mask;
      // A beat where a second beat is expected is written to both places, as
      // the second beat of the open packet and as the first of the next one.
      if (expect_second_next) begin
        target_low  <= NUM_BUFFERS'(1) << (write_buffer_next + 2'd1);
        target_high <= NUM_BUFFERS'(1) << write_buffer_next;
      end else begin
        target_low  <= NUM_BUFFERS'(1) << write_buffer_next;
        target_high <= '0;
      end
      hdr_ready <= run_next & (used_next != 3'(NUM_BUFFERS));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      if (complete_set[b])
        two_beats[b] <= two_set[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_event  <= 1'b0;
      protocol_event <= 1'b0;
    end else begin
      discard_event  <= discard;
      protocol_event <= no_last;
    end
  end

  // ==========================================================================
  // Header buffers
  // ==========================================================================

  logic [NUM_BUFFERS-1:0][BEAT_BITS-1:0]  buffer_low;
  logic [NUM_BUFFERS-1:0][BEAT_BITS-1:0]  buffer_high;
  logic [NUM_BUFFERS-1:0][FIELD_BITS-1:0] buffer_side;
  logic [NUM_BUFFERS-1:0]                 low_clk;
  logic [NUM_BUFFERS-1:0]                 high_clk;

  for (genvar b = 0; b < NUM_BUFFERS; b++) begin : g_buffer
    hdisp_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (accept & target_low[b]),
      .scan_en   (scan_en),
      .gated_clk (low_clk[b])
    );

    hdisp_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (accept & target_high[b]),
      .scan_en   (scan_en),
      .gated_clk (high_clk[b])
    );

    logic [BEAT_BITS-1:0]  low_q;
    logic [BEAT_BITS-1:0]  high_q;
    logic [FIELD_BITS-1:0] side_q;

    always_ff @(posedge low_clk[b]) begin
      low_q  <= hdr_data;
      side_q <= hdr_side[FIELD_BITS-1:0];
    end

    always_ff @(posedge high_clk[b]) begin
      high_q <= hdr_data;
    end

    assign buffer_low[b]  = low_q;
    assign buffer_high[b] = high_q;
    assign buffer_side[b] = side_q;
  end

  // ==========================================================================
  // Walkers
  // ==========================================================================

  logic [NUM_BUFFERS-1:0][HEADER_BITS-1:0]          header;
  logic [1:0]                                       walker_done;
  logic [1:0]                                       walker_turn;
  logic [1:0]                                       walker_release;
  logic [1:0][NUM_CONTAINERS*CONTAINER_BITS-1:0]    walker_containers;
  logic [1:0][3:0]                                  walker_class;
  logic [1:0]                                       walker_no_accept;
  logic [1:0]                                       walker_past_end;
  logic                                             out_full;
  logic                                             out_space;

  for (genvar b = 0; b < NUM_BUFFERS; b++) begin : g_header
    assign header[b] = {buffer_high[b], buffer_low[b]};
  end

  for (genvar w = 0; w < 2; w++) begin : g_walker
    hdisp_parser_walker u_walker (
      .clk            (clk),
      .rst_n          (rst_n),
      .entries        (entries),
      .scan_en        (scan_en),
      .complete       ({complete[w + 2], complete[w]}),
      .two_beats      ({two_beats[w + 2], two_beats[w]}),
      .header         ({header[w + 2], header[w]}),
      .turn           (walker_turn[w]),
      .space          (out_space),
      .release_result (walker_release[w]),
      .done           (walker_done[w]),
      .containers     (walker_containers[w]),
      .class_id       (walker_class[w]),
      .no_accept      (walker_no_accept[w]),
      .past_end       (walker_past_end[w])
    );

    assign walker_turn[w]    = (extract_buffer[0] == 1'(w));
    assign walker_release[w] = extract & walker_turn[w];
  end

  // ==========================================================================
  // Extraction register
  // ==========================================================================

  // Results leave in buffer order, which is arrival order. The output
  // register is full from an extraction until the merge arbiter's take
  // (out_take). out_full holds that state here, as the merge arbiter's
  // new_pending does on its side, so that the extraction and the walkers'
  // starts are formed from registers beside them. Each container has its own
  // copy of the walker select, so that no flop drives the whole vector.
  logic [NUM_BUFFERS-1:0]         extract_onehot;
  logic                           extract_walker;
  logic [NUM_CONTAINERS:0][1:0]   walker_pick;
  logic [FIELD_BITS-1:0]          extract_side;
  logic                           extract_two_beats;
  logic [META_BITS-1:0]           extract_meta;
  logic [VEC_BITS-1:0]            extract_vec;
  logic                           out_clk;

  assign extract_walker = extract_buffer[0];
  assign out_space      = ~out_full;
  assign out_done       = walker_done[extract_walker];
  assign extract        = out_done & out_space;

  // The copies hold equal values, so each is kept or synthesis merges them.
  for (genvar i = 0; i <= NUM_CONTAINERS; i++) begin : g_pick
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        walker_pick[i] <= 2'b01;
      else if (extract)
        walker_pick[i] <= {walker_pick[i][0], walker_pick[i][1]};
    end
  end

  always_comb begin
    extract_side      = '0;
    extract_two_beats = 1'b0;
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      extract_side      = extract_side | (buffer_side[b] & {FIELD_BITS{extract_onehot[b]}});
      extract_two_beats = extract_two_beats | (two_beats[b] & extract_onehot[b]);
    end
  end

  logic [NUM_CONTAINERS*CONTAINER_BITS-1:0] extract_containers;
  logic [1:0]                               meta_pick;

  for (genvar i = 0; i < NUM_CONTAINERS; i++) begin : g_extract
    assign extract_containers[CONTAINER_BITS*i +: CONTAINER_BITS] =
      (walker_containers[0][CONTAINER_BITS*i +: CONTAINER_BITS] & {CONTAINER_BITS{walker_pick[i][0]}}) |
      (walker_containers[1][CONTAINER_BITS*i +: CONTAINER_BITS] & {CONTAINER_BITS{walker_pick[i][1]}});
  end

  assign meta_pick = walker_pick[NUM_CONTAINERS];

  always_comb begin
    extract_meta = '0;
    for (int w = 0; w < 2; w++) begin
      extract_meta = extract_meta |
                     ({48'd0, 5'd0, 1'b0, walker_no_accept[w], walker_past_end[w],
                       4'd0, walker_class[w]} & {META_BITS{meta_pick[w]}});
    end
    extract_meta[META_BITS-1 -: FIELD_BITS] = extract_side;
    extract_meta[10]                        = extract_two_beats;
    extract_vec                             = {extract_meta, extract_containers};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_full <= 1'b0;
    else
      out_full <= extract | (out_full & ~out_take);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_buffer <= 2'd0;
      extract_onehot <= NUM_BUFFERS'(1);
    end else if (extract) begin
      extract_buffer <= extract_buffer + 2'd1;
      extract_onehot <= {extract_onehot[NUM_BUFFERS-2:0], extract_onehot[NUM_BUFFERS-1]};
    end
  end

  hdisp_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (extract),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_vec <= extract_vec;
  end

endmodule
