// ============================================================================
// hdisp_slice_read_link.sv  Macro read and read link skid buffer
// ============================================================================

module hdisp_slice_read_link
  import hdisp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Queue head, read by the macros at every edge while valid
  input  logic                    head_valid,
  input  logic [SLOT_ID_BITS-1:0] head_slot,
  output logic                    head_taken,

  // Macro read data
  input  logic [SLOT_BITS-1:0]    bank_data [2],

  // Read link
  output logic                    me_rd_valid,
  input  logic                    me_rd_ready,
  output logic [SLOT_ID_BITS-1:0] me_rd_slot,
  output logic [SLOT_BITS-1:0]    me_rd_data
);

  localparam int MACRO_BITS = SLOT_BITS / BANK_MACROS;

  logic                    inflight_valid;
  logic [SLOT_ID_BITS-1:0] inflight_slot;
  logic                    land_ready;
  logic                    space_ready;
  logic                    space_stall;
  logic [SLOT_BITS-1:0]    read_data;

  // Room in the skid buffer at the edge after next
  // A read taken now lands one edge later, so the buffer must hold it even if the link stalls from now on.
  // Both outcomes of me_rd_ready are formed from registers, and the port only selects between them.
  assign space_ready = ~me_rd_valid | ~inflight_valid | land_ready;
  assign space_stall = ~me_rd_valid | (land_ready & ~inflight_valid);
  assign head_taken = head_valid & (me_rd_ready ? space_ready : space_stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_valid <= 1'b0;
    end else begin
      inflight_valid <= head_taken;
    end
  end

  always_ff @(posedge clk) begin
    inflight_slot <= head_slot;
  end

  // Bank read mux
  // Every column has its own copy of the bank bit, so that no select net spans the slice. The copies are
  // equal and are kept apart in synthesis.
  for (genvar m = 0; m < BANK_MACROS; m++) begin : g_column
    logic read_bank;

    (* keep *)
    always_ff @(posedge clk) begin
      read_bank <= head_slot[SLOT_ID_BITS-1];
    end

    assign read_data[MACRO_BITS*m +: MACRO_BITS] = read_bank ? bank_data[1][MACRO_BITS*m +: MACRO_BITS]
                                                             : bank_data[0][MACRO_BITS*m +: MACRO_BITS];
  end

  // Skid buffer at the pins
  // land_ready is only a fill level here: the space check above never lets a read land in a full buffer.
  hdisp_skid #(
    .WIDTH (SLOT_ID_BITS + SLOT_BITS)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (inflight_valid),
    .in_ready  (land_ready),
    .in_data   ({inflight_slot, read_data}),
    .out_valid (me_rd_valid),
    .out_ready (me_rd_ready),
    .out_data  ({me_rd_slot, me_rd_data})
  );

endmodule
