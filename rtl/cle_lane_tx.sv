// =============================================================================
// cle_lane_tx.sv        Output registers of one transmit lane
// =============================================================================

// These registers stay on the ungated clk_tx leaf that also feeds the lane's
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_data  <= IDLE_LANE;
      pin_frame <= 1'b0;
    end else begin
      pin_data  <= lane_bits;
      pin_frame <= lane_frame;
    end
  end

endmodule
