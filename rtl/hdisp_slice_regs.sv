// ============================================================================
// hdisp_slice_regs.sv  Slice register block on the ring
// ============================================================================

module hdisp_slice_regs
  import hdisp_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(BANK_ROWS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Ring node register port
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_addr_ok,

  // Class table port
  output logic                  table_write,
  output logic [4:0]            table_word,
  input  logic [31:0]           table_rdata,

  // Status and counts
  input  logic                  wb_error,
  input  logic                  spine_error,
  input  logic [COUNT_BITS-1:0] unpromised [2],
  input  logic [COUNT_BITS-1:0] promised [2]
);

  // Address map
  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS  = 16'h0001;
  localparam logic [15:0] ADDR_COUNTS  = 16'h0002;
  localparam logic [10:0] CLASS_PAGE   = 11'h008;

  logic       hit_control;
  logic       hit_status;
  logic       hit_counts;
  logic       hit_class;
  logic       reserve_en;
  logic [1:0] status;
  logic [1:0] status_clear;
  logic [1:0] status_set;

  assign hit_control = reg_addr == ADDR_CONTROL;
  assign hit_status = reg_addr == ADDR_STATUS;
  assign hit_counts = reg_addr == ADDR_COUNTS;
  assign hit_class = reg_addr[15:5] == CLASS_PAGE;
  assign reg_addr_ok = hit_control | hit_status | hit_counts | hit_class;

  // Class table
  assign table_write = reg_write & hit_class;
  assign table_word = reg_addr[4:0];

  // Control, no reset
  // Revision A stores reserve_en and reads it back, and nothing else uses it.
  always_ff @(posedge clk) begin
    if (reg_write && hit_control) begin
      reserve_en <= reg_wdata[0];
    end
  end

  // Status, write one to clear
  // A bit set in the cycle of its clear stays set, so no event is lost.
  assign status_clear = (reg_write & hit_status) ? reg_wdata[1:0] : 2'b00;
  assign status_set = {spine_error, wb_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Read data
  always_comb begin
    reg_rdata = '0;
    if (hit_control) begin
      reg_rdata[0] = reserve_en;
    end
    if (hit_status) begin
      reg_rdata[1:0] = status;
    end
    if (hit_counts) begin
      reg_rdata[0 +: COUNT_BITS] = unpromised[0];
      reg_rdata[8 +: COUNT_BITS] = unpromised[1];
      reg_rdata[16 +: COUNT_BITS] = promised[0];
      reg_rdata[24 +: COUNT_BITS] = promised[1];
    end
    if (hit_class) begin
      reg_rdata = table_rdata;
    end
  end

endmodule
