// ============================================================================
// hdisp_slice_credit.sv  Bank promise counters and credit grants
// ============================================================================

module hdisp_slice_credit
  import hdisp_pkg::*;
#(
  localparam int COUNT_BITS  = $clog2(BANK_ROWS + 1),
  localparam int CREDIT_BITS = $clog2(CREDIT_MAX + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Spine vector written, consuming one promise
  input  logic                  arrive_valid,
  input  logic                  arrive_recirc,
  input  logic                  arrive_bank,

  // Slot released by a write-back
  input  logic                  release_valid,
  input  logic                  release_bank,

  output logic                  new_available,
  output logic                  rec_available,
  output logic [1:0]            promised_nonzero,

  output logic                  crd_new,
  output logic                  crd_rec,

  output logic [COUNT_BITS-1:0] unpromised [2],
  output logic [COUNT_BITS-1:0] promised [2]
);

  logic [CREDIT_BITS-1:0] new_outstanding;
  logic [CREDIT_BITS-1:0] rec_outstanding;
  logic                   prefer_new;

  logic                   unpromised_any;
  logic                   new_room;
  logic                   rec_room;
  logic                   new_ok;
  logic                   rec_ok;
  logic                   grant_new;
  logic                   grant_rec;
  logic                   grant_any;
  logic                   grant_bank;
  logic [1:0]             grant_to;
  logic [1:0]             release_to;
  logic [1:0]             arrive_to;
  logic                   arrive_new;
  logic                   arrive_rec;

  logic [COUNT_BITS-1:0]  unpromised_next [2];
  logic [COUNT_BITS-1:0]  promised_next [2];
  logic [CREDIT_BITS-1:0] new_outstanding_next;
  logic [CREDIT_BITS-1:0] rec_outstanding_next;

  // Room for a grant
  assign unpromised_any = (unpromised[0] != '0) | (unpromised[1] != '0);
  assign rec_room = unpromised_any;

  // Revision A keeps no reserve, so a new credit needs only one unpromised slot.
  assign new_room = unpromised_any;

  assign new_ok = new_room & (new_outstanding < CREDIT_BITS'(CREDIT_MAX));
  assign rec_ok = rec_room & (rec_outstanding < CREDIT_BITS'(CREDIT_MAX));

  // Grant, alternating when both kinds qualify
  assign grant_rec = rec_ok & (~new_ok | ~prefer_new);
  assign grant_new = new_ok & (~rec_ok | prefer_new);
  assign grant_any = grant_new | grant_rec;

  // Promise in the bank with more unpromised slots, bank 0 on a tie
  assign grant_bank = unpromised[1] > unpromised[0];

  assign grant_to[0] = grant_any & ~grant_bank;
  assign grant_to[1] = grant_any & grant_bank;
  assign release_to[0] = release_valid & ~release_bank;
  assign release_to[1] = release_valid & release_bank;
  assign arrive_to[0] = arrive_valid & ~arrive_bank;
  assign arrive_to[1] = arrive_valid & arrive_bank;

  // Next counts
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign unpromised_next[b] = unpromised[b] - COUNT_BITS'(grant_to[b]) + COUNT_BITS'(release_to[b]);
    assign promised_next[b] = promised[b] + COUNT_BITS'(grant_to[b]) - COUNT_BITS'(arrive_to[b]);
  end

  assign arrive_new = arrive_valid & ~arrive_recirc;
  assign arrive_rec = arrive_valid & arrive_recirc;
  assign new_outstanding_next = new_outstanding + CREDIT_BITS'(grant_new) - CREDIT_BITS'(arrive_new);
  assign rec_outstanding_next = rec_outstanding + CREDIT_BITS'(grant_rec) - CREDIT_BITS'(arrive_rec);

  // Outstanding credits of the arriving class
  assign new_available = new_outstanding != '0;
  assign rec_available = rec_outstanding != '0;
  assign promised_nonzero[0] = promised[0] != '0;
  assign promised_nonzero[1] = promised[1] != '0;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpromised[0] <= COUNT_BITS'(BANK_ROWS);
      unpromised[1] <= COUNT_BITS'(BANK_ROWS);
      promised[0] <= '0;
      promised[1] <= '0;
      new_outstanding <= '0;
      rec_outstanding <= '0;
      prefer_new <= 1'b0;
      crd_new <= 1'b0;
      crd_rec <= 1'b0;
    end else begin
      unpromised[0] <= unpromised_next[0];
      unpromised[1] <= unpromised_next[1];
      promised[0] <= promised_next[0];
      promised[1] <= promised_next[1];
      new_outstanding <= new_outstanding_next;
      rec_outstanding <= rec_outstanding_next;
      if (grant_any) begin
        prefer_new <= grant_rec;
      end
      crd_new <= grant_new;
      crd_rec <= grant_rec;
    end
  end

endmodule
