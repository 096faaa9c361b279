// ============================================================================
// hdisp_slice_input.sv  Spine input register
// ============================================================================

module hdisp_slice_input
  import hdisp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                sp_valid,
  input  logic                sp_recirc,
  input  logic [VEC_BITS-1:0] sp_vec,

  output logic                vector_valid,
  output logic                vector_recirc,
  output logic [VEC_BITS-1:0] vector
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= sp_valid;
    end
  end

  always_ff @(posedge clk) begin
    vector_recirc <= sp_recirc;
    vector <= sp_vec;
  end

endmodule
