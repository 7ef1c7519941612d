// =============================================================================
// cle_capture.sv        Capture port, log credit and epoch close
// =============================================================================

module cle_capture #(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    port_enable,
  input  logic                    count_clear,

  // Capture port
  input  logic                    cap_valid,
  output logic                    cap_ready,
  input  logic [511:0]            cap_data,
  input  logic [45:0]             cap_addr,
  input  logic                    cap_close_valid,
  output logic                    cap_close_ready,

  // Epochs and log credit
  input  logic                    close_allow,
  output logic                    close_accept,
  input  logic [7:0]              open_epoch,
  input  logic [12:0]             log_free,

  // Input register
  output logic                    out_line_valid,
  output logic                    out_close_valid,
  output logic [511:0]            out_line,
  output logic [SLICES-1:0][63:0] out_base,
  output logic [45:0]             out_addr,
  output logic [7:0]              out_epoch,

  output logic [31:0]             line_count
);

  localparam int PASSES     = (8 + SLICES - 1) / SLICES;
  localparam int LATENCY    = PASSES + 3;
  localparam int LINE_BEATS = 5;
  localparam int END_BEATS  = 1;

  logic line_accept;

  assign line_accept  = cap_valid & cap_ready;
  assign close_accept = cap_close_valid & cap_close_ready;

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------

  // Acceptances in flight, newest in bit 0
  logic [LATENCY-1:0] line_history;
  logic [LATENCY-1:0] close_history;
  logic [12:0]        held_beats;
  logic [13:0]        margin;

  always_comb begin
    held_beats = '0;
    for (int i = 0; i < LATENCY; i++) begin
      held_beats = held_beats + (line_history[i] ? 13'(LINE_BEATS) : 13'd0);
      held_beats = held_beats + (close_history[i] ? 13'(END_BEATS) : 13'd0);
    end
  end

  // Negative when bit 13 is set
  assign margin = {1'b0, log_free} - {1'b0, held_beats};

  function automatic logic covers(input logic [13:0] room, input logic [12:0] beats);
    return !room[13] && (room[12:0] >= beats);
  endfunction

  // The margin is compared against every case on registered values, and only
  // this cycle's acceptances choose the result, because cap_valid and
  // cap_close_valid arrive late from the west edge.
  logic room_idle;
  logic room_after_close;
  logic room_after_line;
  logic room_after_both;
  logic room_end;
  logic line_room;
  logic close_room;

  assign room_idle        = covers(margin, 13'(LINE_BEATS + END_BEATS));
  assign room_after_close = covers(margin, 13'(LINE_BEATS + 2 * END_BEATS));
  assign room_after_line  = covers(margin, 13'(2 * LINE_BEATS + END_BEATS));
  assign room_after_both  = covers(margin, 13'(2 * LINE_BEATS + 2 * END_BEATS));
  assign room_end         = covers(margin, 13'(END_BEATS));

  assign line_room  = line_accept ? (close_accept ? room_after_both : room_after_line)
                                  : (close_accept ? room_after_close : room_idle);
  assign close_room = line_accept ? room_idle : room_end;

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------

  logic line_ready_next;
  logic close_ready_next;
  logic line_ready;
  logic close_ready;

  // With two passes a line holds the input register for two cycles
  assign line_ready_next = port_enable & line_room & (PASSES == 1 || !line_accept);

  // close_allow falls only in the cycle after a close, so that cycle is blocked here
  assign close_ready_next = port_enable & close_allow & !close_accept & close_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_ready      <= 1'b0;
      close_ready     <= 1'b0;
      line_history    <= '0;
      close_history   <= '0;
    end else begin
      line_ready      <= line_ready_next;
      close_ready     <= close_ready_next;
      line_history    <= {line_history[LATENCY-2:0], line_accept};
      close_history   <= {close_history[LATENCY-2:0], close_accept};
    end
  end

  // The synchronized reset asserts without a clock edge, so it also masks the
  // registered readies at once and no edge inside a reset sees a transfer.
  assign cap_ready       = line_ready & rst_n;
  assign cap_close_ready = close_ready & rst_n;

  assign out_line_valid  = line_history[0];
  assign out_close_valid = close_history[0];

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // One group per slice, holding the slice's words and its own copy of the
  // base word, so that no slice reaches across the strip for word 0.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic slice_clk;

    cle_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_accept),
      .test_enable (scan_mode),
      .gated_clk   (slice_clk)
    );

    for (genvar w = s; w < 8; w += SLICES) begin : g_word
      logic [63:0] word;

      always_ff @(posedge slice_clk) begin
        word <= cap_data[64*w +: 64];
      end

      assign out_line[64*w +: 64] = word;
    end

    if (s == 0) begin : g_base_own
      assign out_base[s] = out_line[63:0];
    end else begin : g_base_copy
      logic [63:0] base;

      always_ff @(posedge slice_clk) begin
        base <= cap_data[63:0];
      end

      assign out_base[s] = base;
    end
  end

  // Address and epoch, also taken by a close alone
  logic field_clk;

  cle_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (line_accept | close_accept),
    .test_enable (scan_mode),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    out_addr  <= cap_addr;
    out_epoch <= open_epoch;
  end

  // ---------------------------------------------------------------------------
  // Line counter
  // ---------------------------------------------------------------------------

  logic count_clk;

  cle_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (line_accept | count_clear | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (count_clk)
  );

  // A line accepted in the cycle of a clear is counted after it
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      line_count <= '0;
    end else if (count_clear) begin
      line_count <= {31'd0, line_accept};
    end else begin
      line_count <= line_count + 32'd1;
    end
  end

endmodule
