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

  logic             src_side_rst_n;
  logic             src_far_taken_n;
  logic             src_handshake_rst_n;
  logic             src_request;
  logic             src_acknowledge;
  logic             src_take;
  logic             src_hold_clk;
  logic [WIDTH-1:0] src_hold;

  logic             dst_side_rst_n;
  logic             dst_far_taken_n;
  logic             dst_handshake_rst_n;
  logic             dst_request;
  logic             dst_acknowledge;
  logic             dst_change;

  // ===========================================================================
  // Handshake resets
  // ===========================================================================

  // Each side's own reset, or the other side's reset as seen on this side
  assign src_side_rst_n = src_rst_n & src_far_rst_n;
  assign dst_side_rst_n = dst_rst_n & dst_far_rst_n;

  // Each side leaves its handshake reset only after the other side's clock
  // has run through that side's reset as well. A short reset of one side alone
  // would otherwise release it onto a stale toggle of the other.
  cle_reset_sync u_src_handshake_rst (
    .clk       (src_clk),
    .rst_in_n  (dst_side_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (src_far_taken_n)
  );

  cle_reset_sync u_dst_handshake_rst (
    .clk       (dst_clk),
    .rst_in_n  (src_side_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (dst_far_taken_n)
  );

  assign src_handshake_rst_n = src_rst_n & src_far_taken_n;
  assign dst_handshake_rst_n = dst_rst_n & dst_far_taken_n;

  // ===========================================================================
  // Source side
  // ===========================================================================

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

  // Hold register, changed only by a take. It has no reset, so that a reset
  // of the source never changes a word that the destination may be loading.
  cle_clock_gate u_hold_gate (
    .clk         (src_clk),
    .enable      (src_take),
    .test_enable (scan_mode),
    .gated_clk   (src_hold_clk)
  );

  always_ff @(posedge src_hold_clk) begin
    src_hold <= src_data;
  end

  // ===========================================================================
  // Destination side
  // ===========================================================================

  cle_sync u_request_sync (
    .clk      (dst_clk),
    .rst_n    (dst_handshake_rst_n),
    .async_in (src_request),
    .sync_out (dst_request)
  );

  // Formed from registers alone, so that every bit of the word loads or none
  assign dst_change = dst_request != dst_acknowledge;

  // Last request seen, returned as the acknowledge toggle
  always_ff @(posedge dst_clk) begin
    if (!dst_handshake_rst_n) begin
      dst_acknowledge <= 1'b0;
    end else begin
      dst_acknowledge <= dst_request;
    end
  end

  // Held value, kept through a reset of the far side
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_load  <= 1'b0;
      dst_data  <= RESET_VALUE;
      dst_valid <= 1'b0;
    end else begin
      dst_load <= dst_change;
      if (dst_change) begin
        dst_data  <= src_hold;
        dst_valid <= 1'b1;
      end
    end
  end

endmodule
