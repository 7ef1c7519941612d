// =============================================================================
// check_four_state_cells.sv  Behavioral kit cells for Icarus
// =============================================================================

// The enable is held in a latch that is open while the clock is low, so a
// glitch on the enable while the clock is high never reaches the gated clock.
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_held;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_held = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule

module HB3xp67_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule

module INVx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
