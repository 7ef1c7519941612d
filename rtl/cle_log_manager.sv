// =============================================================================
// cle_log_manager.sv    Log ring, link reader and frame formation
// =============================================================================

module cle_log_manager
  import cle_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      tx_rst_n,
  input  logic                      scan_mode,

  // Configuration
  input  logic [7:0]                cfg_flush_cycles,
  input  logic [15:0]               cfg_ack_timeout,
  input  logic                      count_clear,
  input  logic [7:0]                session,

  // Records from the packer
  input  logic                      rec_valid,
  input  logic [2:0]                rec_beats,
  input  logic [639:0]              rec_data,
  input  logic                      rec_close,
  input  logic [7:0]                rec_close_epoch,
  output logic [12:0]               log_free,

  // Commit controller
  input  logic                      ack_free,
  output logic                      end_sent,
  output logic [7:0]                end_sent_epoch,

  // Transmit FIFO, core side
  output logic                      fifo_wr_en,
  output logic [FIFO_WORD_BITS-1:0] fifo_wr_word,
  input  logic [4:0]                fifo_free,
  input  logic                      fifo_end_read,

  // Status
  output logic [11:0]               log_used,
  output logic                      overdue,
  output logic [15:0]               resend_count
);

  localparam int RECORD_BEATS = 5;
  localparam int END_QUEUE    = 8;
  localparam int SOUTH_BANKS  = 8;

  // Ring position, beat row * 12 + bank
  typedef struct packed {
    logic [7:0] row;
    logic [3:0] bank;
  } ring_pos_t;

  typedef struct packed {
    logic valid;
    logic pad;
    logic start;
    logic epoch_end;
  } word_flags_t;

  function automatic ring_pos_t ring_advance(input ring_pos_t pos, input logic [2:0] count);
    logic [4:0] bank_sum;
    bank_sum = {1'b0, pos.bank} + {2'b00, count};
    ring_advance = pos;
    if (bank_sum >= 5'(LOG_BANKS)) begin
      ring_advance.bank = 4'(bank_sum - 5'(LOG_BANKS));
      ring_advance.row  = pos.row + 8'd1;
    end else begin
      ring_advance.bank = bank_sum[3:0];
    end
  endfunction

  // ===========================================================================
  // Handover and credit
  // ===========================================================================

  logic [2:0]  line_beats;
  logic [2:0]  handed_beats;
  logic [11:0] end_count_next;
  logic [11:0] freed_beats;

  ring_pos_t   append_pos;
  logic [11:0] open_beats;
  logic [7:0]  open_epoch;

  logic        draining;
  logic [11:0] drain_beats;

  assign line_beats     = rec_valid ? rec_beats : 3'd0;
  assign handed_beats   = line_beats + {2'b00, rec_close};
  assign end_count_next = open_beats + {9'd0, line_beats};
  assign freed_beats    = ack_free ? drain_beats : 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_pos <= '0;
      open_beats <= '0;
      open_epoch <= '0;
    end else begin
      append_pos <= ring_advance(append_pos, handed_beats);
      open_beats <= rec_close ? 12'd0 : end_count_next;
      open_epoch <= rec_valid ? rec_data[HDR_EPOCH_LSB +: 8] : open_epoch;
    end
  end

  // ===========================================================================
  // Record register
  // ===========================================================================

  logic [RECORD_BEATS-1:0][BEAT_BITS-1:0] record_beat;
  logic                                   end_clk;
  logic [7:0]                             end_epoch;
  logic [11:0]                            end_count;
  logic [BEAT_BITS-1:0]                   end_beat;

  // One gate per beat, so that short records leave the upper beats still
  for (genvar k = 0; k < RECORD_BEATS; k++) begin : g_record_beat
    logic                 beat_load;
    logic                 beat_clk;
    logic [BEAT_BITS-1:0] beat;

    assign beat_load = rec_valid & (rec_beats > 3'(k));

    cle_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_load),
      .test_enable (scan_mode),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= rec_data[BEAT_BITS*k +: BEAT_BITS];
    end

    assign record_beat[k] = beat;
  end

  cle_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (rec_close),
    .test_enable (scan_mode),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_epoch <= rec_close_epoch;
    end_count <= end_count_next;
  end

  // Epoch-end record
  always_comb begin
    end_beat                      = '0;
    end_beat[HDR_TYPE_LSB +: 2]   = REC_EPOCH_END;
    end_beat[HDR_EPOCH_LSB +: 8]  = end_epoch;
    end_beat[HDR_COUNT_LSB +: 12] = end_count;
  end

  // ===========================================================================
  // Bank rotation and write stage
  // ===========================================================================

  logic                                 write_pending;
  logic [2:0]                           write_size;
  logic                                 write_close;
  logic [7:0]                           write_row;
  logic [7:0]                           write_row_next;

  logic [LOG_BANKS-1:0]                 bank_write;
  logic [LOG_BANKS-1:0][7:0]            bank_write_addr;
  logic [LOG_BANKS-1:0][BEAT_BITS-1:0]  bank_write_data;
  logic [LOG_BANKS-1:0]                 read_command;
  logic [7:0]                           read_command_row;
  logic [LOG_BANKS-1:0][BEAT_BITS-1:0]  channel_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending  <= 1'b0;
      write_size     <= '0;
      write_close    <= 1'b0;
      write_row      <= '0;
      write_row_next <= '0;
    end else begin
      write_pending  <= handed_beats != 3'd0;
      write_size     <= handed_beats;
      write_close    <= rec_close;
      write_row      <= append_pos.row;
      write_row_next <= append_pos.row + 8'd1;
    end
  end

  // Occupancy. A record's beats leave log_free at the write stage, a cycle
  // after handover, so the capture credit counts lines in flight until then.
  // Freed beats return a cycle after the acknowledgement, and the status
  // count follows log_free a cycle later.
  logic [11:0] freed_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_held <= '0;
      log_free   <= 13'(LOG_BEATS);
      log_used   <= '0;
    end else begin
      freed_held <= freed_beats;
      log_free   <= log_free - {10'd0, write_size} + {1'b0, freed_held};
      log_used   <= 12'(13'(LOG_BEATS) - log_free);
    end
  end

  // Rotation gate. With no record or close handed over, the selects load
  // zero and next_row keeps its value, except in the cycle after a handover
  // (write_pending), which clears the selects and moves next_row. A record
  // has at most five beats, so every handover sets write_pending.
  logic rotation_load;
  logic rotation_clk;

  assign rotation_load = rec_valid | rec_close | write_pending | !rst_n;

  cle_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (rotation_load),
    .test_enable (scan_mode),
    .gated_clk   (rotation_clk)
  );

  // Beat selects are decoded at handover and registered beside each bank,
  // which leaves a one-hot AND-OR between the record register and the SRAM
  for (genvar b = 0; b < LOG_BANKS; b++) begin : g_rotation
    logic [4:0]              bank_offset;
    logic [RECORD_BEATS-1:0] line_select;
    logic                    end_select;
    logic                    next_row;
    logic                    write_select;
    logic [BEAT_BITS-1:0]    write_data;

    assign bank_offset = (4'(b) >= append_pos.bank) ? 5'(b) - {1'b0, append_pos.bank}
                                                    : 5'(b + LOG_BANKS) - {1'b0, append_pos.bank};

    always_ff @(posedge rotation_clk) begin
      if (!rst_n) begin
        line_select  <= '0;
        end_select   <= 1'b0;
        next_row     <= 1'b0;
        write_select <= 1'b0;
      end else begin
        for (int k = 0; k < RECORD_BEATS; k++) begin
          line_select[k] <= (3'(k) < line_beats) & (bank_offset == 5'(k));
        end
        end_select   <= rec_close & (bank_offset == {2'b00, line_beats});
        next_row     <= 4'(b) < append_pos.bank;
        write_select <= bank_offset < {2'b00, handed_beats};
      end
    end

    always_comb begin
      write_data = {BEAT_BITS{end_select}} & end_beat;
      for (int k = 0; k < RECORD_BEATS; k++) begin
        write_data = write_data | ({BEAT_BITS{line_select[k]}} & record_beat[k]);
      end
    end

    assign bank_write[b]      = write_select;
    assign bank_write_addr[b] = next_row ? write_row_next : write_row;
    assign bank_write_data[b] = write_data;
  end

  cle_log_bank u_bank [LOG_BANKS-1:0] (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .write_valid (bank_write),
    .write_addr  (bank_write_addr),
    .write_data  (bank_write_data),
    .read_valid  (read_command),
    .read_addr   (read_command_row),
    .read_data   (channel_data)
  );

  // ===========================================================================
  // Written pointer
  // ===========================================================================

  // A record that lost one beat to the reader passes a cycle later with it.
  // The advance is registered before it reaches the counters, which keeps
  // the conflict check out of the reader's paths.
  logic       read_conflict;
  logic [2:0] write_done;
  logic       deferred_valid;
  logic [2:0] deferred_size;
  logic       deferred_close;
  logic [2:0] deferred_done;
  logic [3:0] written_advance;
  logic       written_close;

  assign read_conflict = |(bank_write & read_command);
  assign write_done    = (write_pending & ~read_conflict) ? write_size : 3'd0;
  assign deferred_done = deferred_valid ? deferred_size : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid  <= 1'b0;
      deferred_size   <= '0;
      deferred_close  <= 1'b0;
      written_advance <= '0;
      written_close   <= 1'b0;
    end else begin
      deferred_valid  <= write_pending & read_conflict;
      deferred_size   <= write_size;
      deferred_close  <= write_close;
      written_advance <= {1'b0, write_done} + {1'b0, deferred_done};
      written_close   <= (write_pending & ~read_conflict & write_close) | (deferred_valid & deferred_close);
    end
  end

  // ===========================================================================
  // Epochs
  // ===========================================================================

  logic        close_now;
  ring_pos_t   open_pos;
  ring_pos_t   drain_pos;
  logic [7:0]  drain_epoch;
  logic [11:0] written_beats;
  logic        end_written;

  logic        draining_next;
  ring_pos_t   open_pos_next;
  ring_pos_t   drain_pos_next;
  logic [11:0] drain_beats_next;
  logic [7:0]  drain_epoch_next;
  ring_pos_t   tail_pos_next;
  logic [11:0] written_beats_next;

  assign close_now = write_pending & write_close;

  // An acknowledgement is taken before a close in the same cycle
  always_comb begin
    draining_next    = draining & ~ack_free;
    open_pos_next    = open_pos;
    drain_pos_next   = drain_pos;
    drain_beats_next = drain_beats;
    drain_epoch_next = drain_epoch;
    if (close_now) begin
      draining_next    = 1'b1;
      drain_pos_next   = open_pos;
      open_pos_next    = append_pos;
      drain_beats_next = end_count + 12'd1;
      drain_epoch_next = end_epoch;
    end
  end

  // Both outcomes of the late ack_free are formed ahead of it
  logic [11:0] written_kept;
  logic [11:0] written_acked;

  assign written_kept       = written_beats + {8'd0, written_advance};
  assign written_acked      = written_kept - drain_beats;
  assign written_beats_next = ({12{~ack_free}} & written_kept) | ({12{ack_free}} & written_acked);
  assign tail_pos_next      = draining_next ? drain_pos_next : open_pos_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining      <= 1'b0;
      open_pos      <= '0;
      drain_pos     <= '0;
      drain_beats   <= '0;
      drain_epoch   <= '0;
      written_beats <= '0;
      end_written   <= 1'b0;
    end else begin
      draining      <= draining_next;
      open_pos      <= open_pos_next;
      drain_pos     <= drain_pos_next;
      drain_beats   <= drain_beats_next;
      drain_epoch   <= drain_epoch_next;
      written_beats <= written_beats_next;
      end_written   <= written_close | (end_written & ~ack_free);
    end
  end

  // ===========================================================================
  // Link reader
  // ===========================================================================

  ring_pos_t   read_pos;
  logic [11:0] read_offset;
  logic        read_in_drain;
  logic [11:0] epoch_remaining;
  logic [11:0] available;

  // Registered compares of available and epoch_remaining
  logic        available_any;
  logic        available_full;
  logic        remaining_full;
  logic        remaining_last;

  logic        frame_active;
  logic [2:0]  frame_words;
  logic [2:0]  frame_beats;
  logic [7:0]  flush_wait;
  logic        flush_due;
  logic        rewind_pending;
  logic [4:0]  credit_used;
  logic [4:0]  credit_kept;
  logic [4:0]  credit_taken;
  logic        credit_ok;
  logic        write_seen;

  logic        full_ready;
  logic        end_ready;
  logic        flush_ready;
  logic        start_ready;
  logic [2:0]  start_count;
  logic        skip;
  logic        rewind_now;
  logic        jump;
  logic        word_issue;
  logic        frame_start;
  logic        read_issue;
  logic        end_issue;

  // Frame start. Once the draining epoch's end record is written, every
  // beat of the epoch up to it is available.
  assign full_ready  = available_full & (~read_in_drain | remaining_full);
  assign end_ready   = read_in_drain & end_written;
  assign flush_ready = flush_due & available_any;
  assign start_ready = full_ready | end_ready | flush_ready;
  assign start_count = full_ready ? 3'd7 : (end_ready ? epoch_remaining[2:0] : available[2:0]);

  // Skip, rewind and word issue
  assign skip       = ack_free & read_in_drain;
  assign rewind_now = ~tx_rst_n | (rewind_pending & ~frame_active & ~ack_free);
  assign jump       = rewind_now | skip;

  // No read is issued in a cycle that moves the reader, so the first read at
  // the new position never follows a read of the same bank
  assign word_issue  = tx_rst_n & credit_ok & (frame_active | (start_ready & ~rewind_pending & ~skip));
  assign frame_start = word_issue & ~frame_active;
  assign read_issue  = frame_start | (word_issue & (frame_beats != 3'd0) & ~skip);
  assign end_issue   = read_issue & read_in_drain & remaining_last;

  // Reader position
  ring_pos_t   read_pos_next;
  logic [11:0] read_offset_next;
  logic        read_in_drain_next;
  logic [11:0] epoch_remaining_next;
  logic [11:0] available_next;

  // Sums are formed ahead of the late read_issue, which only selects
  logic [11:0] available_grown;
  logic [11:0] available_read;
  logic [11:0] close_remaining;
  logic [11:0] close_remaining_read;

  assign available_grown      = available + {8'd0, written_advance};
  assign available_read       = available_grown - 12'd1;
  assign close_remaining_read = end_count - read_offset;
  assign close_remaining      = close_remaining_read + 12'd1;

  logic [11:0] remaining_read;

  assign remaining_read = epoch_remaining - 12'd1;

  always_comb begin
    read_pos_next        = read_pos;
    read_offset_next     = read_offset;
    read_in_drain_next   = read_in_drain;
    epoch_remaining_next = epoch_remaining;
    available_next       = available_grown;

    if (read_issue) begin
      read_pos_next        = ring_advance(read_pos, 3'd1);
      read_offset_next     = end_issue ? 12'd0 : read_offset + 12'd1;
      read_in_drain_next   = read_in_drain & ~end_issue;
      epoch_remaining_next = remaining_read;
      available_next       = available_read;
    end

    if (close_now) begin
      read_in_drain_next   = 1'b1;
      epoch_remaining_next = read_issue ? close_remaining_read : close_remaining;
    end

    if (jump) begin
      read_pos_next        = tail_pos_next;
      read_offset_next     = 12'd0;
      read_in_drain_next   = draining_next;
      epoch_remaining_next = drain_beats_next;
      available_next       = written_beats_next;
    end
  end

  // The compares for the next frame start are made on every candidate value,
  // and read_issue and jump choose among the results by AND-OR, because
  // synthesis would move a multiplexer in front of the compares
  logic [3:0] available_case;
  logic [3:0] remaining_case;
  logic       available_any_next;
  logic       available_full_next;
  logic       remaining_full_next;
  logic       remaining_last_next;

  assign available_case = {jump & ack_free, jump & ~ack_free, ~jump & read_issue, ~jump & ~read_issue};
  assign remaining_case = {jump,
                           ~jump & close_now & read_issue,
                           ~jump & close_now & ~read_issue,
                           ~jump & ~close_now & read_issue};

  assign available_any_next  = |(available_case & {written_acked != 12'd0,
                                                   written_kept != 12'd0,
                                                   available_read != 12'd0,
                                                   available_grown != 12'd0});
  assign available_full_next = |(available_case & {written_acked >= 12'd7,
                                                   written_kept >= 12'd7,
                                                   available_read >= 12'd7,
                                                   available_grown >= 12'd7});

  assign remaining_full_next = |(remaining_case & {drain_beats_next >= 12'd7,
                                                   close_remaining_read >= 12'd7,
                                                   close_remaining >= 12'd7,
                                                   remaining_read >= 12'd7})
                             | (~|remaining_case & remaining_full);
  assign remaining_last_next = |(remaining_case & {drain_beats_next == 12'd1,
                                                   close_remaining_read == 12'd1,
                                                   close_remaining == 12'd1,
                                                   remaining_read == 12'd1})
                             | (~|remaining_case & remaining_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pos        <= '0;
      read_offset     <= '0;
      read_in_drain   <= 1'b0;
      epoch_remaining <= '0;
      available       <= '0;
      available_any   <= 1'b0;
      available_full  <= 1'b0;
      remaining_full  <= 1'b0;
      remaining_last  <= 1'b0;
    end else begin
      read_pos        <= read_pos_next;
      read_offset     <= read_offset_next;
      read_in_drain   <= read_in_drain_next;
      epoch_remaining <= epoch_remaining_next;
      available       <= available_next;
      available_any   <= available_any_next;
      available_full  <= available_full_next;
      remaining_full  <= remaining_full_next;
      remaining_last  <= remaining_last_next;
    end
  end

  // Frame progress
  always_ff @(posedge clk) begin
    if (!rst_n || !tx_rst_n) begin
      frame_active <= 1'b0;
      frame_words  <= '0;
      frame_beats  <= '0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      frame_words  <= 3'(FRAME_FLITS - 1);
      frame_beats  <= start_count - 3'd1;
    end else if (word_issue) begin
      frame_active <= frame_words != 3'd1;
      frame_words  <= frame_words - 3'd1;
      frame_beats  <= read_issue ? frame_beats - 3'd1 : 3'd0;
    end else if (skip) begin
      frame_beats  <= 3'd0;
    end
  end

  // Flush wait
  always_ff @(posedge clk) begin
    if (!rst_n || frame_active || word_issue || jump || !available_any) begin
      flush_wait <= '0;
    end else if (flush_wait != 8'hFF) begin
      flush_wait <= flush_wait + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_due <= 1'b0;
    end else begin
      flush_due <= (cfg_flush_cycles != 8'd0) & (flush_wait >= cfg_flush_cycles);
    end
  end

  // FIFO credit. fifo_free counts a word from the cycle after its write, and
  // credit_ok, a register, sees fifo_free one cycle late. A word therefore
  // stays in credit_used from its issue until two cycles after its write,
  // however many read stages lie between. Both outcomes of the late
  // word_issue are compared ahead of it.
  assign credit_kept  = credit_used - {4'd0, write_seen};
  assign credit_taken = credit_kept + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || !tx_rst_n) begin
      credit_used <= '0;
      credit_ok   <= 1'b0;
      write_seen  <= 1'b0;
    end else begin
      credit_used <= word_issue ? credit_taken : credit_kept;
      credit_ok   <= word_issue ? (credit_taken < fifo_free) : (credit_kept < fifo_free);
      write_seen  <= fifo_wr_en;
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  word_flags_t          issue_flags;
  word_flags_t          stage1_flags;
  word_flags_t          stage2_flags;
  word_flags_t          stage3_flags;
  word_flags_t          stage4_flags;
  logic [LOG_BANKS-1:0] stage2_bank;
  logic [LOG_BANKS-1:0] stage3_bank;
  logic                 stage4_north;
  logic                 output_valid;

  logic                 frame_clk;
  logic [11:0]          frame_offset;
  logic [2:0]           frame_count;
  logic [7:0]           frame_epoch;
  logic                 output_epoch_load;
  logic                 output_epoch_clk;
  logic [7:0]           output_epoch;

  assign issue_flags.valid     = word_issue;
  assign issue_flags.pad       = word_issue & ~read_issue;
  assign issue_flags.start     = frame_start;
  assign issue_flags.epoch_end = end_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_flags     <= '0;
      stage2_flags     <= '0;
      stage3_flags     <= '0;
      stage4_flags     <= '0;
      stage2_bank      <= '0;
      stage3_bank      <= '0;
      stage4_north     <= 1'b0;
      output_valid     <= 1'b0;
      read_command     <= '0;
      read_command_row <= '0;
    end else begin
      stage1_flags     <= issue_flags;
      stage2_flags     <= tx_rst_n ? stage1_flags : '0;
      stage3_flags     <= tx_rst_n ? stage2_flags : '0;
      stage4_flags     <= tx_rst_n ? stage3_flags : '0;
      stage2_bank      <= read_command;
      stage3_bank      <= stage2_bank;
      stage4_north     <= |stage3_bank[LOG_BANKS-1:SOUTH_BANKS];
      output_valid     <= tx_rst_n & stage4_flags.valid;
      read_command     <= read_issue ? LOG_BANKS'(1) << read_pos.bank : '0;
      read_command_row <= read_issue ? read_pos.row : read_command_row;
    end
  end

  // Frame sideband. It holds for the four cycles that the first word needs
  // to reach the output, because frames start at least seven cycles apart.
  cle_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_mode),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_offset <= read_offset;
    frame_count  <= start_count;
    frame_epoch  <= read_in_drain ? drain_epoch : open_epoch;
  end

  // Pads take the epoch of the last frame start that reached the output
  assign output_epoch_load = stage4_flags.valid & stage4_flags.start;

  cle_clock_gate u_output_epoch_gate (
    .clk         (clk),
    .enable      (output_epoch_load),
    .test_enable (scan_mode),
    .gated_clk   (output_epoch_clk)
  );

  always_ff @(posedge output_epoch_clk) begin
    output_epoch <= frame_epoch;
  end

  // ===========================================================================
  // FIFO word
  // ===========================================================================

  logic [BEAT_BITS-1:0]      south_mux;
  logic [BEAT_BITS-1:0]      north_mux;
  logic                      south_clk;
  logic                      north_clk;
  logic [BEAT_BITS-1:0]      south_flit;
  logic [BEAT_BITS-1:0]      north_flit;
  logic [BEAT_BITS-1:0]      read_flit;
  logic [BEAT_BITS-1:0]      pad_flit;
  logic [FIFO_WORD_BITS-1:0] output_word;
  logic                      output_clk;

  always_comb begin
    pad_flit                     = '0;
    pad_flit[HDR_TYPE_LSB +: 2]  = REC_PAD;
    pad_flit[HDR_EPOCH_LSB +: 8] = output_epoch;
  end

  // Read mux of each macro row. The rows lie on both sides of the band and
  // the FIFO at the east edge, so each row's beat is registered before the
  // row select and pad insertion.
  always_comb begin
    south_mux = '0;
    for (int b = 0; b < SOUTH_BANKS; b++) begin
      south_mux = south_mux | ({BEAT_BITS{stage3_bank[b]}} & channel_data[b]);
    end
  end

  always_comb begin
    north_mux = '0;
    for (int b = SOUTH_BANKS; b < LOG_BANKS; b++) begin
      north_mux = north_mux | ({BEAT_BITS{stage3_bank[b]}} & channel_data[b]);
    end
  end

  cle_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (|stage3_bank[SOUTH_BANKS-1:0]),
    .test_enable (scan_mode),
    .gated_clk   (south_clk)
  );

  cle_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (|stage3_bank[LOG_BANKS-1:SOUTH_BANKS]),
    .test_enable (scan_mode),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge south_clk) begin
    south_flit <= south_mux;
  end

  always_ff @(posedge north_clk) begin
    north_flit <= north_mux;
  end

  assign read_flit = stage4_north ? north_flit : south_flit;

  always_comb begin
    output_word                = '0;
    output_word[BEAT_BITS-1:0] = stage4_flags.pad ? pad_flit : read_flit;
    output_word[FW_START]      = stage4_flags.start;
    output_word[FW_END]        = stage4_flags.epoch_end;
    if (stage4_flags.start) begin
      output_word[FW_OFFSET_LSB +: 12] = frame_offset;
      output_word[FW_COUNT_LSB +: 3]   = frame_count;
      output_word[FW_EPOCH_LSB +: 8]   = frame_epoch;
      output_word[FW_SESSION_LSB +: 8] = session;
    end
  end

  cle_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage4_flags.valid),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fifo_wr_word <= output_word;
  end

  // The FIFO is held in reset with the transmit domain and takes no word
  assign fifo_wr_en = output_valid & tx_rst_n;

  // ===========================================================================
  // End records sent
  // ===========================================================================

  logic [7:0] end_queue [END_QUEUE];
  logic [2:0] end_write_ptr;
  logic [2:0] end_read_ptr;
  logic [3:0] end_fill;
  logic       end_push;
  logic       end_pop;
  logic       end_queue_clk;
  logic       end_sent_clk;

  assign end_push = fifo_wr_en & fifo_wr_word[FW_END];
  assign end_pop  = fifo_end_read & (end_fill != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !tx_rst_n) begin
      end_write_ptr <= '0;
      end_read_ptr  <= '0;
      end_fill      <= '0;
    end else begin
      end_write_ptr <= end_write_ptr + {2'b00, end_push};
      end_read_ptr  <= end_read_ptr + {2'b00, end_pop};
      end_fill      <= end_fill + {3'b000, end_push} - {3'b000, end_pop};
    end
  end

  cle_clock_gate u_end_queue_gate (
    .clk         (clk),
    .enable      (end_push),
    .test_enable (scan_mode),
    .gated_clk   (end_queue_clk)
  );

  always_ff @(posedge end_queue_clk) begin
    end_queue[end_write_ptr] <= fifo_wr_word[HDR_EPOCH_LSB +: 8];
  end

  cle_clock_gate u_end_sent_gate (
    .clk         (clk),
    .enable      (end_pop),
    .test_enable (scan_mode),
    .gated_clk   (end_sent_clk)
  );

  always_ff @(posedge end_sent_clk) begin
    end_sent_epoch <= end_queue[end_read_ptr];
  end

  // The end record of the draining epoch is recognized as it is popped, from
  // the epoch state of the next cycle, which keeps the epoch compare off the
  // timeout's paths
  logic drain_end_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_sent       <= 1'b0;
      drain_end_sent <= 1'b0;
    end else begin
      end_sent       <= end_pop;
      drain_end_sent <= end_pop & draining_next & (end_queue[end_read_ptr] == drain_epoch_next);
    end
  end

  // ===========================================================================
  // Acknowledgement timeout
  // ===========================================================================

  logic        ack_timer_run;
  logic [15:0] ack_timer;
  logic        ack_expired;
  logic        overdue_fire;
  logic        resend_counted;

  assign overdue_fire = ack_timer_run & ack_expired & ~ack_free & ~drain_end_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_timer_run  <= 1'b0;
      ack_timer      <= '0;
      ack_expired    <= 1'b0;
      overdue        <= 1'b0;
      rewind_pending <= 1'b0;
      resend_counted <= 1'b0;
      resend_count   <= '0;
    end else begin
      if (ack_free || overdue_fire) begin
        ack_timer_run <= 1'b0;
      end else if (drain_end_sent) begin
        ack_timer_run <= 1'b1;
      end

      if (drain_end_sent) begin
        ack_timer <= 16'd1;
      end else if (ack_timer_run) begin
        ack_timer <= ack_timer + 16'd1;
      end

      ack_expired <= ~drain_end_sent & (cfg_ack_timeout != 16'd0) & (ack_timer + 16'd1 >= cfg_ack_timeout);

      if (ack_free) begin
        overdue <= 1'b0;
      end else if (overdue_fire) begin
        overdue <= 1'b1;
      end

      if (!tx_rst_n || ack_free) begin
        rewind_pending <= 1'b0;
      end else if (overdue_fire) begin
        rewind_pending <= 1'b1;
      end else if (rewind_now) begin
        rewind_pending <= 1'b0;
      end

      // The count follows the resend a cycle later, off the timer's path
      resend_counted <= overdue_fire;

      if (count_clear) begin
        resend_count <= '0;
      end else if (resend_counted) begin
        resend_count <= resend_count + 16'd1;
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      // The rotation gate needs every handover to set write_pending
      assert (!rec_valid || rec_beats <= 3'(RECORD_BEATS));

      // Credit never lets a record land on a beat not yet acknowledged
      assert ({10'd0, write_size} <= log_free);

      assert (!ack_free || (draining && written_beats >= drain_beats));

      assert (available_any == (available != 12'd0));
      assert (available_full == (available >= 12'd7));
      assert (remaining_full == (epoch_remaining >= 12'd7));
      assert (remaining_last == (epoch_remaining == 12'd1));

      assert (drain_end_sent == (end_sent & draining & (end_sent_epoch == drain_epoch)));
    end

    if (rst_n && tx_rst_n) begin
      assert (!end_push || end_pop || end_fill != 4'(END_QUEUE));
    end
  end

endmodule
