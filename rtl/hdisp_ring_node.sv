// ============================================================================
// hdisp_ring_node.sv  Register ring node and core register handshake
// ============================================================================

module hdisp_ring_node (
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  // Core domain
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_addr_ok
);

  localparam logic [7:0] CMD_WRITE    = 8'h01;
  localparam logic [7:0] CMD_READ     = 8'h02;
  localparam logic [1:0] STATUS_DONE  = 2'd1;
  localparam logic [1:0] STATUS_BUSY  = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic        armed;
  logic [3:0]  position;
  logic        addressed;
  logic        accepted;
  logic [1:0]  refusal;
  logic        is_write;
  logic        request;
  logic        answered;
  logic [1:0]  answer;
  logic [15:0] address;
  logic [31:0] data;
  logic        acknowledge_ring;

  logic        acknowledge;
  logic [1:0]  status_hold;
  logic [31:0] rdata_hold;

  logic        frame_byte;
  logic        launch;
  logic        capture;
  logic        handshake_idle;
  logic        fill_read_data;
  logic [1:0]  frame_status;

  assign frame_byte     = in_valid & armed;
  assign handshake_idle = ~request & ~acknowledge_ring;
  assign launch         = frame_byte & accepted &
                          (is_write ? (position == 4'd8) : (position == 4'd4));
  assign capture        = request & acknowledge_ring;
  assign fill_read_data = accepted & ~is_write & answered & (answer == STATUS_DONE);

  always_comb begin
    if (refusal != 2'd0)
      frame_status = refusal;
    else if (answered)
      frame_status = answer;
    else
      frame_status = STATUS_BUSY;
  end

  // Frame tracking
  // A node leaving reset ignores bytes until its input has been idle once,
  // so a frame cut by the reset is dropped whole.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      armed     <= ~in_valid;
      position  <= 4'd0;
      addressed <= 1'b0;
      accepted  <= 1'b0;
      request   <= 1'b0;
      answered  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (!in_valid)
        armed <= 1'b1;

      if (in_valid)
        position <= position + 4'd1;
      else
        position <= 4'd0;

      if (frame_byte && position == 4'd0) begin
        addressed <= (in_data == 8'd0);
        accepted  <= 1'b0;
      end

      if (frame_byte && position == 4'd1) begin
        answered <= 1'b0;
        accepted <= addressed & handshake_idle &
                    ((in_data == CMD_WRITE) | (in_data == CMD_READ));
      end

      if (launch)
        request <= 1'b1;
      else if (capture)
        request <= 1'b0;

      if (capture)
        answered <= 1'b1;

      out_valid <= frame_byte;
    end
  end

  // Frame fields
  always_ff @(posedge ring_clk) begin
    if (frame_byte && position == 4'd1 && addressed) begin
      if (in_data != CMD_WRITE && in_data != CMD_READ)
        refusal <= STATUS_ERROR;
      else if (!handshake_idle)
        refusal <= STATUS_BUSY;
      else
        refusal <= 2'd0;
    end

    if (frame_byte && position == 4'd1 && addressed && handshake_idle)
      is_write <= (in_data == CMD_WRITE);

    if (frame_byte && accepted && position == 4'd2)
      address[15:8] <= in_data;
    if (frame_byte && accepted && position == 4'd3)
      address[7:0] <= in_data;

    if (frame_byte && accepted && is_write && position == 4'd4)
      data[7:0] <= in_data;
    if (frame_byte && accepted && is_write && position == 4'd5)
      data[15:8] <= in_data;
    if (frame_byte && accepted && is_write && position == 4'd6)
      data[23:16] <= in_data;
    if (frame_byte && accepted && is_write && position == 4'd7)
      data[31:24] <= in_data;

    if (capture)
      answer <= status_hold;
    if (capture && !is_write)
      data <= rdata_hold;
  end

  // Outgoing byte
  always_ff @(posedge ring_clk) begin
    out_data <= in_data;
    if (position == 4'd0)
      out_data <= in_data - 8'd1;
    if (position == 4'd11 && fill_read_data)
      out_data <= data[7:0];
    if (position == 4'd12 && fill_read_data)
      out_data <= data[15:8];
    if (position == 4'd13 && fill_read_data)
      out_data <= data[23:16];
    if (position == 4'd14 && fill_read_data)
      out_data <= data[31:24];
    if (position == 4'd15 && addressed)
      out_data <= {6'd0, frame_status};
  end

  hdisp_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  // The core side follows the ring reset, brought into clk here, and answers
  // busy while the core is in reset, so every request gets one answer.
  logic ring_rst_core_n;
  logic request_core;
  logic start;

  hdisp_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_core_n)
  );

  hdisp_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign start     = request_core & ~acknowledge & ring_rst_core_n;
  assign reg_addr  = address;
  assign reg_wdata = data;
  assign reg_write = start & core_rst_n & reg_addr_ok & is_write;
  assign reg_read  = start & core_rst_n & reg_addr_ok & ~is_write;

  always_ff @(posedge clk) begin
    if (!ring_rst_core_n)
      acknowledge <= 1'b0;
    else if (start)
      acknowledge <= 1'b1;
    else if (!request_core)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (!core_rst_n)
        status_hold <= STATUS_BUSY;
      else if (!reg_addr_ok)
        status_hold <= STATUS_ERROR;
      else
        status_hold <= STATUS_DONE;
      rdata_hold <= reg_rdata;
    end
  end

endmodule
