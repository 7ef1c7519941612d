// =============================================================================
// cle_commit.sv         Epoch state, acknowledgements and in-order release
// =============================================================================

module cle_commit
  import cle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ack_rst_n,
  input  logic         scan_mode,

  // Configuration
  input  logic         cfg_valid,
  input  logic [7:0]   cfg_session,
  input  logic         count_clear,

  // Held acknowledgement from the return lane
  input  logic         ack_toggle,
  input  logic         ack_msg_good,
  input  logic [7:0]   ack_msg_session,
  input  logic [7:0]   ack_msg_epoch,

  // Epochs
  input  logic         close_accept,
  input  logic         end_sent,
  input  logic [7:0]   end_sent_epoch,
  output logic [7:0]   open_epoch,
  output logic         draining,
  output logic         close_allow,
  output logic         ack_free,
  output logic [7:0]   session,
  input  logic         tag_guard,

  // Staged head of the store
  input  logic         head_valid,
  input  logic [7:0]   head_tag,
  input  logic [43:0]  head_addr,
  input  logic [1:0]   head_last_beat,
  input  logic [511:0] head_data,
  input  logic [63:0]  head_strb,
  output logic         head_pop,

  // Released write out
  output logic         io_out_valid,
  input  logic         io_out_ready,
  output logic [127:0] io_out_data,
  output logic [15:0]  io_out_strb,
  output logic [43:0]  io_out_addr,
  output logic         io_out_last,

  // Counters
  output logic [15:0]  ack_count,
  output logic [15:0]  msg_count,
  output logic [15:0]  malformed_count,
  output logic [15:0]  unexpected_count
);

  // ===========================================================================
  // Session
  // ===========================================================================

  logic session_loaded;
  logic session_load;
  logic session_clk;

  assign session_load = cfg_valid & !session_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_loaded <= 1'b0;
    end else if (cfg_valid) begin
      session_loaded <= 1'b1;
    end
  end

  // Gated registers open their clock in reset as well, to take the reset
  cle_clock_gate u_session_gate (
    .clk         (clk),
    .enable      (session_load | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (session_clk)
  );

  always_ff @(posedge session_clk) begin
    if (!rst_n) begin
      session <= '0;
    end else begin
      session <= cfg_session;
    end
  end

  // ===========================================================================
  // Acknowledgement crossing
  // ===========================================================================

  // An ack-domain reset clears the toggle, so the receiving side is reset too.
  // ack_rst_n arrives through a synchronizer on clk, so the message event
  // below changes only at a clock edge and every register reading it agrees.
  logic crossing_rst_n;
  logic toggle_seen;
  logic toggle_last;
  logic msg_event;

  assign crossing_rst_n = rst_n & ack_rst_n;

  cle_sync u_toggle_sync (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .async_in (ack_toggle),
    .sync_out (toggle_seen)
  );

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
    end
  end

  assign msg_event = ack_rst_n & (toggle_seen != toggle_last);

  // ===========================================================================
  // Epochs and acknowledgements
  // ===========================================================================

  // close_accept arrives late from the west edge, so a close is registered
  // before it moves the epochs. In the cycle after a close the state is read
  // as if the close had already taken effect.
  logic       closing;
  logic [7:0] epoch_open;
  logic [7:0] epoch_after;
  logic [7:0] epoch_closed;
  logic       drain_flag;
  logic       accepted;
  logic       pending;
  logic       end_seen;

  // close_epoch is the draining epoch while draining, and the last one
  // acknowledged after that
  logic [7:0] close_epoch;
  logic       accepted_now;
  logic       pending_now;
  logic       end_seen_now;

  assign open_epoch   = closing ? epoch_after : epoch_open;
  assign close_epoch  = closing ? epoch_open : epoch_closed;
  assign draining     = closing | drain_flag;
  assign accepted_now = !closing & accepted;
  assign pending_now  = !closing & pending;
  assign end_seen_now = !closing & end_seen;

  // Message classes. The held message is read only in the cycle of a toggle
  // edge, by which time it has been stable for two or more cycles. Until the
  // configuration has brought the session, no message matches it.
  logic       well_formed;
  logic       malformed;
  logic       session_match;
  logic       epoch_match;
  logic       ack_accept;
  logic       ack_repeat;
  logic       unexpected;
  logic       acked_valid;
  logic [7:0] acked_epoch;

  assign well_formed   = msg_event & ack_msg_good;
  assign malformed     = msg_event & !ack_msg_good;
  assign session_match = session_loaded & (ack_msg_session == session);
  assign epoch_match   = ack_msg_epoch == close_epoch;
  assign ack_accept    = well_formed & session_match & epoch_match & draining & !accepted_now;
  assign ack_repeat    = well_formed & session_match
                       & ((epoch_match & accepted_now) | (acked_valid & (ack_msg_epoch == acked_epoch)));
  assign unexpected    = well_formed & session_match & !ack_accept & !ack_repeat;

  // Effect once the epoch-end record of the draining epoch has been sent
  logic end_match;
  logic ack_effect;

  assign end_match  = end_sent & (end_sent_epoch == close_epoch);
  assign ack_effect = (ack_accept | pending_now) & (end_seen_now | end_match);

  // A close is accepted only while no epoch drains, so no acknowledgement
  // takes effect in its cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing      <= 1'b0;
      epoch_open   <= 8'd0;
      epoch_after  <= 8'd1;
      epoch_closed <= 8'd0;
      drain_flag   <= 1'b0;
      accepted     <= 1'b0;
      pending      <= 1'b0;
      end_seen     <= 1'b0;
      ack_free     <= 1'b0;
    end else begin
      closing      <= close_accept;
      epoch_open   <= open_epoch;
      epoch_after  <= closing ? epoch_after + 8'd1 : epoch_after;
      epoch_closed <= close_epoch;
      drain_flag   <= draining & !ack_effect;
      accepted     <= accepted_now | ack_accept;
      pending      <= (pending_now | ack_accept) & !ack_effect;
      end_seen     <= end_seen_now | end_match;
      ack_free     <= ack_effect;
    end
  end

  // The backup may acknowledge its last committed epoch again at any time,
  // for instance on frames resent after the next close, so that repeat stays
  // ignored until a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked_valid <= 1'b0;
      acked_epoch <= '0;
    end else if (ack_effect) begin
      acked_valid <= 1'b1;
      acked_epoch <= close_epoch;
    end
  end

  // Close allowed. It falls in the second cycle after a close, and the
  // capture port blocks the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_allow <= 1'b0;
    end else begin
      close_allow <= cfg_valid & !draining & !tag_guard;
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [15:0] count [4];
  logic [3:0]  count_event;
  logic [3:0]  event_held;
  logic [3:0]  counted;

  assign count_event = {unexpected, malformed, well_formed, ack_effect};

  // Events are counted two cycles after they occur. The first register keeps
  // the message compares out of the counters' carry chains, and the second
  // carries the events to the counters, which sit with the status crossing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_held <= '0;
      counted    <= '0;
    end else begin
      event_held <= count_event;
      counted    <= event_held;
    end
  end

  // A clear in the cycle an event is counted leaves the count at one
  for (genvar i = 0; i < 4; i++) begin : g_count
    logic        count_clk;
    logic [15:0] value;

    cle_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (counted[i] | count_clear | !rst_n),
      .test_enable (scan_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (count_clear) begin
        value <= 16'(counted[i]);
      end else begin
        value <= value + 16'(counted[i]);
      end
    end

    assign count[i] = value;
  end

  assign ack_count        = count[0];
  assign msg_count        = count[1];
  assign malformed_count  = count[2];
  assign unexpected_count = count[3];

  // ===========================================================================
  // Release
  // ===========================================================================

  // Held while the tag is the open epoch or the draining one. The compares
  // take the registered epochs, off the close's path. In the cycle after a
  // close these still show the closing epoch as the open one, which holds
  // its writes all the same.
  logic       tag_open;
  logic       tag_draining;
  logic       release_head;
  logic       out_valid;
  logic       out_load;
  logic [1:0] beat;
  logic [3:0] beat_select;
  logic       beat_last;

  assign tag_open     = head_tag == epoch_open;
  assign tag_draining = drain_flag & (head_tag == epoch_closed);
  assign release_head = head_valid & !head_pop & !tag_open & !tag_draining;
  assign out_load     = release_head & (!out_valid | io_out_ready);
  assign beat_last    = beat == head_last_beat;

  // Beat, valid and last. head_pop follows the load of the last beat, and
  // blocks a second release of the same head until the store drops it. The
  // beat is kept one-hot as well, for the data and strobe selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat         <= 2'd0;
      beat_select  <= 4'b0001;
      out_valid    <= 1'b0;
      io_out_last  <= 1'b0;
      head_pop     <= 1'b0;
    end else begin
      if (out_load) begin
        beat         <= beat_last ? 2'd0 : beat + 2'd1;
        beat_select  <= beat_last ? 4'b0001 : {beat_select[2:0], 1'b0};
        out_valid    <= 1'b1;
        io_out_last  <= beat_last;
      end else if (io_out_ready) begin
        out_valid    <= 1'b0;
      end
      head_pop <= out_load & beat_last;
    end
  end

  // The synchronized reset masks the port valid as soon as it asserts, so
  // that no beat is taken from logic in reset
  assign io_out_valid = out_valid & rst_n;

  // Output registers
  logic         out_clk;
  logic [43:0]  addr_next;
  logic [127:0] beat_data;
  logic [15:0]  beat_strb;

  always_comb begin
    beat_data = '0;
    beat_strb = '0;
    for (int b = 0; b < 4; b++) begin
      beat_data = beat_data | ({128{beat_select[b]}} & head_data[128*b +: 128]);
      beat_strb = beat_strb | ({16{beat_select[b]}} & head_strb[16*b +: 16]);
    end
  end

  // The address carries are AND trees over the lower bits, which keep the
  // 44-bit increment to a few gate levels
  assign addr_next[0] = !io_out_addr[0];

  for (genvar i = 1; i < 44; i++) begin : g_addr_next
    assign addr_next[i] = io_out_addr[i] ^ (&io_out_addr[i-1:0]);
  end

  cle_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    io_out_data <= beat_data;
    io_out_strb <= beat_strb;
    io_out_addr <= (beat == 2'd0) ? head_addr : addr_next;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !close_accept || close_allow);

  assert property (@(posedge clk) disable iff (!rst_n) beat_select == 4'b0001 << beat);

  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(io_out_valid & !io_out_ready) ||
                   (io_out_valid & $stable({io_out_data, io_out_strb, io_out_addr, io_out_last})));

endmodule
