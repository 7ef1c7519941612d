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
  localparam int LATENCY    = PASSES + 5;
  localparam int LINE_BEATS = 5;
  localparam int END_BEATS  = 1;

  logic line_accept;

  assign line_accept  = cap_valid & cap_ready;
  assign close_accept = cap_close_valid & cap_close_ready;

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------

  // log_free is registered here on arrival from the log manager, and the
  // acceptances are held until that copy shows their beats taken
  logic [LATENCY-1:0] line_history;
  logic [LATENCY-1:0] close_history;
  logic [12:0]        log_free_seen;
  logic [12:0]        held_beats;
  logic [12:0]        held_kept;
  logic [13:0]        margin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_free_seen <= '0;
    end else begin
      log_free_seen <= log_free;
    end
  end

  // Beats held for the acceptances in flight, kept as a running sum
  assign held_kept = held_beats - (line_history[LATENCY-1] ? 13'(LINE_BEATS) : 13'd0)
                                - (close_history[LATENCY-1] ? 13'(END_BEATS) : 13'd0);

  // Negative when bit 13 is set
  assign margin = {1'b0, log_free_seen} - {1'b0, held_beats};

  function automatic logic covers(input logic [13:0] room, input logic [12:0] beats);
    return !room[13] && (room[12:0] >= beats);
  endfunction

  logic room_idle;
  logic room_after_close;
  logic room_after_line;
  logic room_after_both;
  logic room_end;

  assign room_idle        = covers(margin, 13'(LINE_BEATS + END_BEATS));
  assign room_after_close = covers(margin, 13'(LINE_BEATS + 2 * END_BEATS));
  assign room_after_line  = covers(margin, 13'(2 * LINE_BEATS + END_BEATS));
  assign room_after_both  = covers(margin, 13'(2 * LINE_BEATS + 2 * END_BEATS));
  assign room_end         = covers(margin, 13'(END_BEATS));

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------

  logic line_ready;
  logic close_ready;
  logic line_taken;
  logic close_taken;
  logic line_ready_next;
  logic close_ready_next;

  // cap_valid and cap_close_valid arrive late from the west edge. Each ready's
  // next value is formed from registered state for every outcome of this
  // cycle, and the acceptances choose by AND-OR at the end.
  logic line_ready_none;
  logic line_ready_close;
  logic line_ready_line;
  logic line_ready_both;
  logic close_ready_none;
  logic close_ready_line;

  // With two passes a line holds the input register for two cycles
  assign line_ready_none  = port_enable & room_idle;
  assign line_ready_close = port_enable & room_after_close;
  assign line_ready_line  = port_enable & room_after_line & (PASSES == 1);
  assign line_ready_both  = port_enable & room_after_both & (PASSES == 1);

  // close_allow is low from the second cycle after a close, so the two
  // cycles before are blocked here
  assign close_ready_none = port_enable & close_allow & !close_history[0] & room_end;
  assign close_ready_line = port_enable & close_allow & !close_history[0] & room_idle;

  assign line_taken  = cap_valid & line_ready;
  assign close_taken = cap_close_valid & close_ready;

  // The acceptances choose the new sum by AND-OR, after the adders
  logic [12:0] held_next;

  assign held_next = ({13{!line_taken & !close_taken}} & held_kept)
                   | ({13{!line_taken &  close_taken}} & (held_kept + 13'(END_BEATS)))
                   | ({13{ line_taken & !close_taken}} & (held_kept + 13'(LINE_BEATS)))
                   | ({13{ line_taken &  close_taken}} & (held_kept + 13'(LINE_BEATS + END_BEATS)));

  assign line_ready_next = (!line_taken & !close_taken & line_ready_none)
                         | (!line_taken &  close_taken & line_ready_close)
                         | ( line_taken & !close_taken & line_ready_line)
                         | ( line_taken &  close_taken & line_ready_both);

  assign close_ready_next = !close_taken & ((!line_taken & close_ready_none) | (line_taken & close_ready_line));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_ready      <= 1'b0;
      close_ready     <= 1'b0;
      line_history    <= '0;
      close_history   <= '0;
      held_beats      <= '0;
    end else begin
      line_ready      <= line_ready_next;
      close_ready     <= close_ready_next;
      line_history    <= {line_history[LATENCY-2:0], line_accept};
      close_history   <= {close_history[LATENCY-2:0], close_accept};
      held_beats      <= held_next;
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
  // base word, so that no slice reaches across the strip for word 0. In the
  // cycle after acceptance, when no line can be accepted, the second word
  // moves into the first one's place for the second pass. The slice then
  // needs no select in front of its subtractors.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam bit TWO_WORDS = s + SLICES < 8;

    logic slice_clk;

    cle_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_accept),
      .test_enable (scan_mode),
      .gated_clk   (slice_clk)
    );

    if (TWO_WORDS) begin : g_two_words
      logic        first_clk;
      logic [63:0] first_word;
      logic [63:0] second_word;

      cle_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (line_accept | line_history[0]),
        .test_enable (scan_mode),
        .gated_clk   (first_clk)
      );

      always_ff @(posedge first_clk) begin
        first_word <= line_history[0] ? second_word : cap_data[64*s +: 64];
      end

      always_ff @(posedge slice_clk) begin
        second_word <= cap_data[64*(s+SLICES) +: 64];
      end

      assign out_line[64*s +: 64]          = first_word;
      assign out_line[64*(s+SLICES) +: 64] = second_word;
    end else begin : g_one_word
      logic [63:0] word;

      always_ff @(posedge slice_clk) begin
        word <= cap_data[64*s +: 64];
      end

      assign out_line[64*s +: 64] = word;
    end

    if (s == 0 && !TWO_WORDS) begin : g_base_own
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

  // A line counts from the input register, a cycle after its acceptance. One
  // counted in the cycle of a clear is counted after it.
  cle_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (line_history[0] | count_clear | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      line_count <= '0;
    end else if (count_clear) begin
      line_count <= {31'd0, line_history[0]};
    end else begin
      line_count <= line_count + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  function automatic logic [12:0] history_beats(input logic [LATENCY-1:0] lines,
                                                input logic [LATENCY-1:0] closes);
    logic [12:0] beats;
    beats = '0;
    for (int i = 0; i < LATENCY; i++) begin
      beats = beats + (lines[i] ? 13'(LINE_BEATS) : 13'd0) + (closes[i] ? 13'(END_BEATS) : 13'd0);
    end
    return beats;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      assert (held_beats == history_beats(line_history, close_history));
    end
  end

endmodule
