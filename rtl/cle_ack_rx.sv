// =============================================================================
// cle_ack_rx.sv         Return-lane capture and message check
// =============================================================================

module cle_ack_rx
  import cle_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Return lane
  input  logic [7:0] ack_data,
  input  logic       ack_frame,

  // Held message, read in the core domain after the toggle
  output logic       msg_toggle,
  output logic       msg_good,
  output logic [7:0] msg_session,
  output logic [7:0] msg_epoch
);

  // ===========================================================================
  // Input registers
  // ===========================================================================

  logic [7:0] data_in;
  logic       frame_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_in <= 1'b0;
    end else begin
      frame_in <= ack_frame;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= ack_data;
  end

  // ===========================================================================
  // Message beats
  // ===========================================================================

  // Index of the beat in the input register, also 0 when idle
  logic [1:0] beat;
  logic       active;
  logic       start;
  logic       done;
  logic       bad;

  assign active = beat != 2'd0;
  assign start  = !active & frame_in;
  assign done   = beat == 2'd3;

  // A frame bit inside a message marks it bad and does not restart it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
      bad  <= 1'b0;
    end else if (start) begin
      beat <= 2'd1;
      bad  <= data_in != ACK_TYPE;
    end else if (active) begin
      beat <= beat + 2'd1;
      bad  <= bad | frame_in;
    end
  end

  // Session, epoch and running check
  logic [15:0] fields;
  logic [7:0]  check;

  always_ff @(posedge clk) begin
    if (start | active) begin
      fields <= {fields[7:0], data_in};
      check  <= (start ? ACK_CHECK : check) ^ data_in;
    end
  end

  // ===========================================================================
  // Held message and toggle
  // ===========================================================================

  // The core samples these once it sees the toggle, and they change only at
  // the next message end, four or more cycles later
  logic good;

  assign good = !bad & !frame_in & (data_in == check);

  always_ff @(posedge clk) begin
    if (done) begin
      msg_good    <= good;
      msg_session <= fields[15:8];
      msg_epoch   <= fields[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_toggle <= 1'b0;
    end else if (done) begin
      msg_toggle <= !msg_toggle;
    end
  end

endmodule
