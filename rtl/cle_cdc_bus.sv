// =============================================================================
// cle_cdc_bus.sv        Held-value crossing with toggle handshake
// =============================================================================

module cle_cdc_bus #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             scan_mode,

  // Source
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_far_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  // Destination
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_far_rst_n,
  output logic             dst_load,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             src_handshake_rst_n;
  logic             src_request;
  logic             src_acknowledge;
  logic             src_take;
  logic             src_hold_clk;
  logic [WIDTH-1:0] src_hold;

  logic             dst_handshake_rst_n;
  logic             dst_request;
  logic             dst_acknowledge;
  logic             dst_change;

  // ===========================================================================
  // Source side
  // ===========================================================================

  assign src_handshake_rst_n = src_rst_n & src_far_rst_n;

  cle_sync u_acknowledge_sync (
    .clk      (src_clk),
    .rst_n    (src_handshake_rst_n),
    .async_in (dst_acknowledge),
    .sync_out (src_acknowledge)
  );

  // Busy while either side is in reset, so that no word is taken and then lost
  assign src_busy = !src_handshake_rst_n | (src_request != src_acknowledge);
  assign src_take = src_send & !src_busy;

  // Request toggle
  always_ff @(posedge src_clk) begin
    if (!src_handshake_rst_n) begin
      src_request <= 1'b0;
    end else if (src_take) begin
      src_request <= !src_request;
    end
  end

  // Hold register. Its gate also opens in reset, so that the reset is taken.
  cle_clock_gate u_hold_gate (
    .clk         (src_clk),
    .enable      (src_take | !src_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (src_hold_clk)
  );

  always_ff @(posedge src_hold_clk) begin
    if (!src_rst_n) begin
      src_hold <= RESET_VALUE;
    end else begin
      src_hold <= src_data;
    end
  end

  // ===========================================================================
  // Destination side
  // ===========================================================================

  assign dst_handshake_rst_n = dst_rst_n & dst_far_rst_n;

  cle_sync u_request_sync (
    .clk      (dst_clk),
    .rst_n    (dst_handshake_rst_n),
    .async_in (src_request),
    .sync_out (dst_request)
  );

  // The reset term keeps a hold register that is being reset from being taken
  assign dst_change = dst_handshake_rst_n & (dst_request != dst_acknowledge);

  // Last request seen, returned as the acknowledge toggle
  always_ff @(posedge dst_clk) begin
    if (!dst_handshake_rst_n) begin
      dst_acknowledge <= 1'b0;
      dst_load        <= 1'b0;
    end else begin
      dst_acknowledge <= dst_request;
      dst_load        <= dst_change;
    end
  end

  // Held value, kept through a reset of the far side
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_data  <= RESET_VALUE;
      dst_valid <= 1'b0;
    end else if (dst_change) begin
      dst_data  <= src_hold;
      dst_valid <= 1'b1;
    end
  end

endmodule
