// =============================================================================
// cle_clock_forward.sv  Inverted lane clock from clk_tx
// =============================================================================

module cle_clock_forward (
  input  logic clk,
  output logic fwd_clk
);

  logic delayed_clk;

  // The half buffer holds the forwarded edge level with the lane data path
  // (scan flop and its output inverter) at the slow and the fast corner.
  // Both cells must keep their size and name, which the lane constraints use.
  HB3xp67_ASAP7_75t_R u_delay (
    .A (clk),
    .Y (delayed_clk)
  );

  INVx2_ASAP7_75t_R u_inv (
    .A (delayed_clk),
    .Y (fwd_clk)
  );

endmodule
