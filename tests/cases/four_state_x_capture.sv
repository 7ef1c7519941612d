// =============================================================================
// four_state_x_capture.sv  Bad case with cap_valid unknown after reset
// =============================================================================

// A second root beside the four-state bench. It drives cap_valid unknown once
// the resets are released, so cap_ready must turn unknown and the check fail.
module four_state_x_capture;

  initial begin
    #150;
    check_four_state_bench.cap_valid = 1'bx;
  end

endmodule
