// =============================================================================
// cle_lane_tx.sv        Output registers of one transmit lane
// =============================================================================

// The pin registers stay on the ungated clk_tx leaf that also feeds the lane's
// forwarding cell, so that data, frame and lane clock match at the pins.
module cle_lane_tx
  import cle_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANE_BITS-1:0] lane_bits,
  input  logic                 lane_frame,
  output logic [LANE_BITS-1:0] pin_data,
  output logic                 pin_frame
);

  // Stage register, which keeps the framer's logic and the transmit reset
  // tree apart on the way to the pins
  logic [LANE_BITS-1:0] stage_data;
  logic                 stage_frame;

  always_ff @(posedge clk) begin
    stage_data  <= lane_bits;
    stage_frame <= lane_frame;
  end

  // Pin registers. They take the reset directly, so that the lanes send idle
  // flits from the first edge in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_data  <= IDLE_LANE;
      pin_frame <= 1'b0;
    end else begin
      pin_data  <= stage_data;
      pin_frame <= stage_frame;
    end
  end

endmodule
