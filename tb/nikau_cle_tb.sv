// =============================================================================
// nikau_cle_tb.sv       Self-checking top-level testbench of Nikau-CLE
// =============================================================================

module nikau_cle_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int           LOG_BEATS    = 3072;
  localparam int           LINE_CYCLES  = 2;
  localparam int           STORE_WRITES = 256;
  localparam int           CHAINS       = 28;
  localparam logic [31:0]  IDLE_LANE    = 32'h3C3C_C3C3;
  localparam logic [127:0] IDLE_FLIT    = {4{IDLE_LANE}};
  localparam logic [31:0]  ID_VALUE     = 32'h4E4B_4301;
  localparam logic [7:0]   ACK_TYPE     = 8'hA5;
  localparam logic [7:0]   ACK_CHECK    = 8'h5A;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_FLUSH       = 12'h008;
  localparam logic [11:0] REG_ACK_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_SESSION     = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h018;
  localparam logic [11:0] REG_STATUS      = 12'h01C;
  localparam logic [11:0] REG_OCCUPANCY   = 12'h020;
  localparam logic [11:0] REG_LINES       = 12'h024;
  localparam logic [11:0] REG_ACKS        = 12'h028;
  localparam logic [11:0] REG_RESENDS     = 12'h02C;
  localparam logic [11:0] REG_MESSAGES    = 12'h030;
  localparam logic [11:0] REG_MALFORMED   = 12'h034;
  localparam logic [11:0] REG_UNEXPECTED  = 12'h038;
  localparam logic [11:0] REG_FRAMES      = 12'h03C;

  localparam int IRQ_ACKED    = 0;
  localparam int IRQ_OVERDUE  = 1;
  localparam int IRQ_PROTOCOL = 2;

  // Capture driver modes
  localparam int CAP_OFF     = 0;
  localparam int CAP_MIX     = 1;
  localparam int CAP_VECTORS = 2;
  localparam int CAP_QUEUE   = 3;

  // Acknowledgement faults
  localparam int ACK_GOOD      = 0;
  localparam int ACK_BAD_CHECK = 1;
  localparam int ACK_BAD_TYPE  = 2;
  localparam int ACK_BAD_FRAME = 3;

  // Wait conditions
  localparam int UNTIL_QUIET        = 0;
  localparam int UNTIL_DRAINED      = 1;
  localparam int UNTIL_NOT_DRAINING = 2;
  localparam int UNTIL_LINES_SENT   = 3;
  localparam int UNTIL_WRITES_SENT  = 4;
  localparam int UNTIL_CAP_READY    = 5;
  localparam int UNTIL_CLOSE_READY  = 6;
  localparam int UNTIL_MID_FRAME    = 7;
  localparam int UNTIL_EPOCH_HELD   = 8;
  localparam int UNTIL_CUT_DONE     = 9;
  localparam int UNTIL_CLOSED       = 10;
  localparam int UNTIL_PROBE        = 11;
  localparam int UNTIL_WRITES_HELD  = 12;
  localparam int UNTIL_MID_DRAINING = 13;
  localparam int UNTIL_WRITE_OPEN   = 14;
  localparam int UNTIL_STORE_EMPTY  = 15;
  localparam int UNTIL_RESENT       = 16;

  // ===========================================================================
  // Run settings and clocks
  // ===========================================================================

  string test_name      = "workload";
  real   core_period_ns = 0.943;
  real   core_high_ns   = 0.471;
  real   core_low_ns    = 0.472;
  real   watchdog_ns    = 60000.0;
  bit    trace          = 1'b0;
  bit    ack_clock_held = 1'b0;

  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_ack  = 1'b0;
  logic pclk     = 1'b0;

  initial begin : core_clock
    #0.137;
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin : tx_clock
    #0.311;
    forever begin
      clk_tx = 1'b1;
      #0.625;
      clk_tx = 1'b0;
      #0.625;
    end
  end

  // Held low from the start in the late clk_ack run
  initial begin : ack_clock
    #0.733;
    wait (!ack_clock_held);
    forever begin
      clk_ack = 1'b1;
      #1.25;
      clk_ack = 1'b0;
      #1.25;
    end
  end

  initial begin : apb_clock
    #1.9;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic               rst_core_n = 1'b0;
  logic               rst_tx_n   = 1'b0;
  logic               rst_ack_n  = 1'b0;
  logic               presetn    = 1'b0;

  logic               cap_valid       = 1'b0;
  logic               cap_ready;
  logic [511:0]       cap_data        = '0;
  logic [45:0]        cap_addr        = '0;
  logic               cap_close_valid = 1'b0;
  logic               cap_close_ready;

  logic               io_in_valid = 1'b0;
  logic               io_in_ready;
  logic [127:0]       io_in_data  = '0;
  logic [15:0]        io_in_strb  = '0;
  logic [43:0]        io_in_addr  = '0;
  logic               io_in_last  = 1'b0;

  logic               io_out_valid;
  logic               io_out_ready = 1'b0;
  logic [127:0]       io_out_data;
  logic [15:0]        io_out_strb;
  logic [43:0]        io_out_addr;
  logic               io_out_last;

  logic [31:0]        link0_data;
  logic               link0_frame;
  logic               link0_clk;
  logic [31:0]        link1_data;
  logic               link1_frame;
  logic               link1_clk;
  logic [31:0]        link2_data;
  logic               link2_frame;
  logic               link2_clk;
  logic [31:0]        link3_data;
  logic               link3_frame;
  logic               link3_clk;

  logic [7:0]         ack_data  = '0;
  logic               ack_frame = 1'b0;

  logic               psel    = 1'b0;
  logic               penable = 1'b0;
  logic               pwrite  = 1'b0;
  logic [11:0]        paddr   = '0;
  logic [31:0]        pwdata  = '0;
  logic [31:0]        prdata;
  logic               pready;
  logic               pslverr;
  logic               irq;

  logic               scan_en   = 1'b0;
  logic               scan_mode = 1'b0;
  logic [CHAINS-1:0]  scan_in   = '0;
  logic [CHAINS-1:0]  scan_out;

  nikau_cle dut (
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .clk_ack         (clk_ack),
    .pclk            (pclk),
    .rst_core_n      (rst_core_n),
    .rst_tx_n        (rst_tx_n),
    .rst_ack_n       (rst_ack_n),
    .presetn         (presetn),
    .cap_valid       (cap_valid),
    .cap_ready       (cap_ready),
    .cap_data        (cap_data),
    .cap_addr        (cap_addr),
    .cap_close_valid (cap_close_valid),
    .cap_close_ready (cap_close_ready),
    .io_in_valid     (io_in_valid),
    .io_in_ready     (io_in_ready),
    .io_in_data      (io_in_data),
    .io_in_strb      (io_in_strb),
    .io_in_addr      (io_in_addr),
    .io_in_last      (io_in_last),
    .io_out_valid    (io_out_valid),
    .io_out_ready    (io_out_ready),
    .io_out_data     (io_out_data),
    .io_out_strb     (io_out_strb),
    .io_out_addr     (io_out_addr),
    .io_out_last     (io_out_last),
    .link0_data      (link0_data),
    .link0_frame     (link0_frame),
    .link0_clk       (link0_clk),
    .link1_data      (link1_data),
    .link1_frame     (link1_frame),
    .link1_clk       (link1_clk),
    .link2_data      (link2_data),
    .link2_frame     (link2_frame),
    .link2_clk       (link2_clk),
    .link3_data      (link3_data),
    .link3_frame     (link3_frame),
    .link3_clk       (link3_clk),
    .ack_data        (ack_data),
    .ack_frame       (ack_frame),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Errors and figures
  // ===========================================================================

  int  error_count     = 0;
  int  release_samples = 0;
  real release_max_ns  = 0.0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
    if (error_count == 40) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Kept out of line, since every process calls it
  function automatic void note(string text);
    /* verilator no_inline_task */
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // ===========================================================================
  // Reset synchronizer copies
  // ===========================================================================

  // These copies tell the checkers when outputs must show a reset. The
  // transmit and return-lane copies also follow the core reset.
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic tx_sync1   = 1'b0;
  logic tx_sync2   = 1'b0;
  logic ack_sync1  = 1'b0;
  logic ack_sync2  = 1'b0;
  logic apb_sync1  = 1'b0;
  logic apb_sync2  = 1'b0;

  wire  tx_reset_in  = rst_tx_n & core_sync2;
  wire  ack_reset_in = rst_ack_n & core_sync2;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end
  end

  always @(posedge clk_tx or negedge tx_reset_in) begin
    if (!tx_reset_in) begin
      tx_sync1 <= 1'b0;
      tx_sync2 <= 1'b0;
    end else begin
      tx_sync1 <= 1'b1;
      tx_sync2 <= tx_sync1;
    end
  end

  always @(posedge clk_ack or negedge ack_reset_in) begin
    if (!ack_reset_in) begin
      ack_sync1 <= 1'b0;
      ack_sync2 <= 1'b0;
    end else begin
      ack_sync1 <= 1'b1;
      ack_sync2 <= ack_sync1;
    end
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_sync1 <= 1'b0;
      apb_sync2 <= 1'b0;
    end else begin
      apb_sync1 <= 1'b1;
      apb_sync2 <= apb_sync1;
    end
  end

  // ===========================================================================
  // Reference model: encodings, records and CRC
  // ===========================================================================

  function automatic int word_bytes(int code);
    case (code)
      2, 3, 5: return 8;
      4, 6:    return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int delta_bytes(int code);
    case (code)
      2, 4, 7: return 1;
      3, 6:    return 2;
      default: return 4;
    endcase
  endfunction

  function automatic logic [63:0] word_mask(int size);
    return (size == 8) ? 64'hFFFF_FFFF_FFFF_FFFF : (64'd1 << (8 * size)) - 64'd1;
  endfunction

  function automatic logic [63:0] line_word(logic [511:0] line, int size, int index);
    logic [511:0] shifted;
    shifted = line >> (8 * size * index);
    return shifted[63:0] & word_mask(size);
  endfunction

  function automatic bit base_delta_fits(logic [511:0] line, int size, int dsize);
    logic [63:0] mask;
    logic [63:0] base;
    logic [63:0] delta;
    longint      value;
    longint      limit;
    mask  = word_mask(size);
    base  = line_word(line, size, 0);
    limit = longint'(1) << (8 * dsize - 1);
    for (int j = 0; j < 64 / size; j++) begin
      delta = (line_word(line, size, j) - base) & mask;
      value = delta[8 * size - 1] ? longint'(delta | ~mask) : longint'(delta);
      if (value < -limit || value >= limit) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void encode_line(input  logic [511:0] line,
                                      output logic [3:0]   code,
                                      output logic [2:0]   beats,
                                      output logic [511:0] payload);
    logic [63:0] base;
    logic [63:0] delta;
    bit          repeated;
    int          size;
    int          dsize;
    int          length;
    payload = '0;
    if (line == '0) begin
      code  = 4'd0;
      beats = 3'd0;
      return;
    end

    repeated = 1'b1;
    for (int j = 1; j < 8; j++) begin
      if (line[64 * j +: 64] != line[63:0]) begin
        repeated = 1'b0;
      end
    end
    if (repeated) begin
      code          = 4'd1;
      beats         = 3'd1;
      payload[63:0] = line[63:0];
      return;
    end

    for (int candidate = 2; candidate <= 7; candidate++) begin
      size  = word_bytes(candidate);
      dsize = delta_bytes(candidate);
      if (base_delta_fits(line, size, dsize)) begin
        code = 4'(candidate);
        base = line_word(line, size, 0);
        for (int k = 0; k < size; k++) begin
          payload[8 * k +: 8] = base[8 * k +: 8];
        end
        for (int j = 0; j < 64 / size; j++) begin
          delta = line_word(line, size, j) - base;
          for (int m = 0; m < dsize; m++) begin
            payload[8 * (size + j * dsize + m) +: 8] = delta[8 * m +: 8];
          end
        end
        length = size + (64 / size) * dsize;
        beats  = 3'((length + 15) / 16);
        return;
      end
    end

    code    = 4'd8;
    beats   = 3'd4;
    payload = line;
  endfunction

  function automatic logic [127:0] line_header(logic [3:0] code, logic [2:0] beats,
                                               logic [7:0] epoch, logic [45:0] address);
    logic [127:0] header;
    header        = '0;
    header[5:2]   = code;
    header[8:6]   = beats;
    header[23:16] = epoch;
    header[77:32] = address;
    return header;
  endfunction

  function automatic logic [127:0] end_header(logic [7:0] epoch, logic [11:0] count);
    logic [127:0] header;
    header        = '0;
    header[1:0]   = 2'd1;
    header[23:16] = epoch;
    header[43:32] = count;
    return header;
  endfunction

  function automatic logic [127:0] pad_header(logic [7:0] epoch);
    logic [127:0] header;
    header        = '0;
    header[1:0]   = 2'd2;
    header[23:16] = epoch;
    return header;
  endfunction

  function automatic logic [31:0] crc32(logic [991:0] text);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < 124; k++) begin
      crc = crc ^ {24'd0, text[8 * k +: 8]};
      for (int i = 0; i < 8; i++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors from tests/cases
  // ---------------------------------------------------------------------------

  logic [1079:0] encoding_rows [512];
  logic [1031:0] crc_rows      [32];
  int            vector_count = 0;

  function automatic int check_vectors();
    int           crc_count;
    logic [3:0]   code;
    logic [2:0]   beats;
    logic [511:0] payload;
    $readmemh("tests/cases/encodings.hex", encoding_rows);
    $readmemh("tests/cases/crc32.hex", crc_rows);

    crc_count = 0;
    while (crc_count < 32 && crc_rows[crc_count][1031:1024] == 8'h01) begin
      if (crc32(crc_rows[crc_count][991:0]) != crc_rows[crc_count][1023:992]) begin
        fail($sformatf("CRC-32 of vector %0d is %h, zlib gives %h", crc_count,
                       crc32(crc_rows[crc_count][991:0]), crc_rows[crc_count][1023:992]));
      end
      crc_count++;
    end
    if (crc_count < 8) begin
      fail($sformatf("only %0d CRC-32 vectors read from tests/cases/crc32.hex", crc_count));
    end

    vector_count = 0;
    while (vector_count < 512 && encoding_rows[vector_count][1079:1072] != 8'hFF) begin
      encode_line(encoding_rows[vector_count][1023:512], code, beats, payload);
      if ({4'd0, code} != encoding_rows[vector_count][1079:1072] ||
          payload != encoding_rows[vector_count][511:0]) begin
        fail($sformatf("encoding vector %0d: model gives code %0d, generator code %0d",
                       vector_count, code, encoding_rows[vector_count][1079:1072]));
      end
      vector_count++;
    end
    if (vector_count < 100) begin
      fail($sformatf("only %0d encoding vectors read from tests/cases/encodings.hex", vector_count));
    end
    return vector_count;
  endfunction

  // ===========================================================================
  // Reference state
  // ===========================================================================

  // Expected log stream per epoch
  logic [127:0] log_reference  [256][$];
  real          beat_time      [256][$];
  int           end_offset     [256];
  int           held           [256];
  bit           end_seen       [256];
  real          end_last_time  [256];
  bit           ack_sent       [256];
  real          effect_time    [256];

  logic [7:0]   open_epoch       = 8'd0;
  bit           draining         = 1'b0;
  logic [7:0]   draining_epoch   = 8'd0;
  bit           accepted_valid   = 1'b0;
  logic [7:0]   accepted_epoch   = 8'd0;
  int           epochs_opened    = 1;
  int           log_held         = 0;
  real          last_effect_time = -1.0e9;
  real          freed_times [$];
  int           freed_beats [$];
  longint       beats_logged     = 0;
  longint       beats_taken      = 0;

  // Register shadows
  bit           reg_hold          = 1'b0;
  logic [7:0]   reg_flush         = 8'd64;
  logic [15:0]  reg_ack_timeout   = 16'd2048;
  logic [7:0]   reg_session       = 8'd0;
  logic [2:0]   irq_enable        = 3'd0;
  real          hold_change_time  = -1.0e9;
  real          flush_change_time = -1.0e9;
  logic [7:0]   core_session      = 8'd0;
  logic [7:0]   old_session       = 8'd0;
  real          session_time      = -1.0e9;
  bit           session_used [256];
  bit           bringing_up       = 1'b1;
  longint       pclk_cycle        = 0;
  longint       irq_enable_cycle  = 0;

  // Expected counters
  int unsigned  expect_lines      = 0;
  int unsigned  expect_acks       = 0;
  int unsigned  expect_resends    = 0;
  int unsigned  expect_messages   = 0;
  int unsigned  expect_malformed  = 0;
  int unsigned  expect_unexpected = 0;
  int unsigned  expect_frames     = 0;
  logic [2:0]   expect_irq        = 3'd0;

  // Posted writes held
  typedef struct packed {
    logic [7:0]   tag;
    logic [43:0]  address;
    logic [2:0]   beats;
    logic         complete;
    logic [511:0] data;
    logic [63:0]  strobes;
  } write_t;

  write_t       writes [$];
  bit           write_open      = 1'b0;
  int           out_beat        = 0;
  bit           head_shown      = 1'b0;
  bit           out_hold        = 1'b0;
  logic [188:0] out_held        = '0;
  int           io_ready_budget = 0;
  int unsigned  writes_accepted = 0;
  int           most_tags       = 0;
  int           release_wait    = 0;
  int           write_closes    = 0;
  int           writes_released = 0;

  // Epoch wrap and close guard
  int           epoch_wraps       = 0;
  int           held_at_wrap      = 0;
  int           wrap_backlog      = 0;
  int           held_across_wrap  = 0;
  int           guard_cycles      = 0;
  int           guard_wrap_cycles = 0;
  bit           guard_on          = 1'b0;
  real          guard_left_time   = -1.0e9;
  real          last_close_time   = -1.0e9;

  // Acknowledgement to release
  bit           measure_pending = 1'b0;
  real          measure_start   = 0.0;
  logic [7:0]   measure_epoch   = 8'd0;

  function automatic void clear_epoch(int epoch);
    log_reference[epoch].delete();
    beat_time[epoch].delete();
    end_offset[epoch]    = -1;
    held[epoch]          = 0;
    end_seen[epoch]      = 1'b0;
    end_last_time[epoch] = -1.0e9;
    ack_sent[epoch]      = 1'b0;
    effect_time[epoch]   = -1.0e9;
  endfunction

  function automatic int recently_freed();
    int total;
    while (freed_times.size() > 0 && $realtime - freed_times[0] > 300.0) begin
      void'(freed_times.pop_front());
      void'(freed_beats.pop_front());
    end
    total = 0;
    foreach (freed_beats[k]) begin
      total += freed_beats[k];
    end
    return total;
  endfunction

  function automatic int store_count();
    return writes.size() - (head_shown ? 1 : 0);
  endfunction

  function automatic int oldest_behind();
    int first;
    first = head_shown ? 1 : 0;
    if (writes.size() <= first) begin
      return 0;
    end
    return int'(8'(open_epoch - writes[first].tag));
  endfunction

  function automatic logic [7:0] oldest_tag();
    return writes[head_shown ? 1 : 0].tag;
  endfunction

  function automatic bit head_waiting(logic [7:0] epoch);
    return writes.size() > 0 && writes[0].tag == epoch && writes[0].complete &&
           !head_shown && out_beat == 0;
  endfunction

  function automatic bit head_releasable();
    return writes.size() > 0 && ack_sent[writes[0].tag] && end_seen[writes[0].tag];
  endfunction

  // The draining epoch's acknowledgement takes effect once it has been
  // delivered and its end record has left. The bench takes the earliest time.
  function automatic void try_effect();
    int freed;
    if (draining && ack_sent[draining_epoch] && end_seen[draining_epoch]) begin
      draining = 1'b0;
      expect_acks++;
      raise_interrupt(IRQ_ACKED);
      freed     = log_reference[draining_epoch].size();
      log_held -= freed;
      freed_times.push_back($realtime);
      freed_beats.push_back(freed);
      last_effect_time = $realtime;
      effect_time[draining_epoch] = $realtime;
    end
  endfunction

  function automatic void raise_interrupt(int index);
    if (apb_sync2) begin
      expect_irq[index] = 1'b1;
    end
  endfunction

  function automatic void clear_counts();
    expect_lines      = 0;
    expect_acks       = 0;
    expect_resends    = 0;
    expect_messages   = 0;
    expect_malformed  = 0;
    expect_unexpected = 0;
    expect_frames     = 0;
  endfunction

  // ===========================================================================
  // Capture driver
  // ===========================================================================

  int  cap_mode        = CAP_OFF;
  int  cap_rate        = 100;
  int  cap_kind        = -1;
  int  lines_left      = -1;
  int  close_every_min = 0;
  int  close_every_max = 0;
  int  close_target    = 0;
  int  close_wanted    = 0;
  int  close_raised    = 0;
  int  closes_accepted = 0;
  bit  close_with_line = 1'b0;
  int  vector_next     = 0;
  int  core_resets     = 0;
  int  capture_resets  = 0;
  int  code_count [9];
  logic [511:0] line_queue [$];

  function automatic logic [511:0] random_bits();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32 * k +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [511:0] random_line(int kind);
    logic [511:0] line;
    logic [63:0]  base;
    logic [63:0]  word;
    longint       limit;
    longint       offset;
    int           size;
    int           dsize;
    line = '0;
    base = {$urandom, $urandom};
    case (kind)
      0: line = '0;
      1: line = {8{base}};
      8: line = random_bits();
      default: begin
        size  = word_bytes(kind);
        dsize = delta_bytes(kind);
        limit = longint'(1) << (8 * dsize - 1);
        for (int j = 0; j < 64 / size; j++) begin
          offset = (j == 0) ? 0 : longint'($urandom_range(32'(2 * limit - 1))) - limit;
          word   = base + 64'(offset);
          for (int m = 0; m < size; m++) begin
            line[8 * (size * j + m) +: 8] = word[8 * m +: 8];
          end
        end
      end
    endcase
    return line;
  endfunction

  // One word lies outside the delta range by a difference whose upper bits,
  // from the delta's sign bit up to bit k, all differ from the base's: the
  // base holds zeros there and the word ones, or the base ones and the word
  // zeros with a borrow from below. The fit test's carry-free compare sees
  // a run that a base one above or below would also give, and must tell
  // them apart by the bits alone. Lines step through the word's position,
  // then k, then the side.
  function automatic int edge_lines(int code);
    return (64 / word_bytes(code) - 1) * (8 * word_bytes(code) - 8 * delta_bytes(code)) * 2;
  endfunction

  function automatic logic [511:0] edge_line(int code, int index);
    logic [511:0] line;
    logic [63:0]  mask;
    logic [63:0]  run;
    logic [63:0]  base;
    logic [63:0]  word;
    longint       limit;
    int           size;
    int           low;
    int           tops;
    int           positions;
    int           position;
    int           top;
    bit           below;
    size      = word_bytes(code);
    low       = 8 * delta_bytes(code) - 1;
    limit     = longint'(1) << low;
    mask      = word_mask(size);
    positions = 64 / size - 1;
    tops      = 8 * size - 1 - low;
    position  = 1 + index % positions;
    top       = low + (index / positions) % tops;
    below     = (index / (positions * tops)) % 2 == 1;

    run  = ((64'd1 << (top + 1)) - 64'd1) & ~((64'd1 << low) - 64'd1);
    base = {$urandom, $urandom} & mask;
    base = below ? base | run | 64'd1 : base & ~run;
    line = '0;
    for (int j = 0; j < 64 / size; j++) begin
      if (j == position) begin
        word = below ? base & ~run & ~64'd1 : base | run;
      end else if (j == 0) begin
        word = base;
      end else begin
        word = base + 64'(longint'($urandom_range(32'(limit - 1))) - limit / 2);
      end
      word = word & mask;
      for (int m = 0; m < size; m++) begin
        line[8 * (size * j + m) +: 8] = word[8 * m +: 8];
      end
    end
    return line;
  endfunction

  function automatic int mixed_kind();
    int draw;
    draw = $urandom_range(99);
    if (draw < 10) return 0;
    if (draw < 20) return 1;
    if (draw < 68) return 2 + (draw - 20) / 8;
    return 8;
  endfunction

  always @(posedge clk_core) begin : capture_driver
    bit line_taken;
    bit close_taken;
    line_taken  = cap_valid && cap_ready;
    close_taken = cap_close_valid && cap_close_ready;

    if (capture_resets != core_resets) begin
      capture_resets  = core_resets;
      close_taken     = 1'b0;
      cap_close_valid <= 1'b0;
    end

    // Next line
    if (line_taken || !cap_valid) begin
      if (cap_mode == CAP_VECTORS && (vector_next >= vector_count || lines_left == 0)) begin
        cap_valid <= 1'b0;
      end else if (cap_mode != CAP_OFF && lines_left != 0 && $urandom_range(99) < cap_rate) begin
        cap_valid <= 1'b1;
        if (cap_mode == CAP_VECTORS) begin
          cap_data <= encoding_rows[vector_next][1023:512];
          cap_addr <= encoding_rows[vector_next][1069:1024];
          vector_next++;
        end else if (cap_mode == CAP_QUEUE) begin
          cap_data <= line_queue.pop_front();
          cap_addr <= {$urandom_range(16'h3FFF), $urandom};
        end else begin
          cap_data <= random_line(cap_kind >= 0 ? cap_kind : mixed_kind());
          cap_addr <= {$urandom_range(16'h3FFF), $urandom};
        end
        if (lines_left > 0) begin
          lines_left--;
        end
        if (close_with_line) begin
          close_with_line = 1'b0;
          close_wanted++;
        end
      end else begin
        cap_valid <= 1'b0;
      end
    end

    // Close
    if (close_taken || !cap_close_valid) begin
      if (close_wanted > close_raised) begin
        cap_close_valid <= 1'b1;
        close_raised++;
      end else begin
        cap_close_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Posted-write driver and release back-pressure
  // ===========================================================================

  int           io_rate        = 0;
  int           io_gap         = 0;
  int           io_beats_min   = 1;
  int           io_beats_max   = 4;
  int           io_writes_left = -1;
  bit           io_start_now   = 1'b0;
  int           out_ready_rate = 100;
  int           io_resets      = 0;
  bit           io_busy        = 1'b0;
  int           io_beat_next   = 0;
  int           io_length      = 0;
  bit           io_late_last   = 1'b0;
  logic [511:0] io_write_data  = '0;
  logic [63:0]  io_write_strb  = '0;
  logic [43:0]  io_write_addr  = '0;

  task automatic present_beat(int beat);
    io_in_valid <= 1'b1;
    io_in_data  <= io_write_data[128 * beat +: 128];
    io_in_strb  <= io_write_strb[16 * beat +: 16];
    io_in_addr  <= (beat == 0) ? io_write_addr : {$urandom_range(12'hFFF), $urandom};
    io_in_last  <= (beat == io_length - 1) && !io_late_last;
  endtask

  always @(posedge clk_core) begin : write_driver
    bit beat_taken;
    beat_taken = io_in_valid && io_in_ready;

    if (io_resets != core_resets) begin
      io_resets  = core_resets;
      io_busy    = 1'b0;
      beat_taken = 1'b0;
      io_in_valid <= 1'b0;
    end else if (beat_taken) begin
      io_beat_next++;
      if (io_beat_next == io_length) begin
        io_busy = 1'b0;
      end
    end

    if (beat_taken || !io_in_valid) begin
      if (io_busy && $urandom_range(99) >= io_gap) begin
        present_beat(io_beat_next);
      end else if (!io_busy && io_writes_left != 0 &&
                   (io_start_now || $urandom_range(99) < io_rate)) begin
        io_start_now  = 1'b0;
        io_busy       = 1'b1;
        io_beat_next  = 0;
        io_length     = $urandom_range(io_beats_max, io_beats_min);
        io_late_last  = (io_length == 4) && ($urandom_range(3) == 0);
        io_write_data = random_bits();
        io_write_addr = {$urandom_range(12'hFFF), $urandom};
        case ($urandom_range(3))
          0:       io_write_strb = '1;
          1:       io_write_strb = '0;
          default: io_write_strb = {$urandom, $urandom};
        endcase
        if (io_writes_left > 0) begin
          io_writes_left--;
        end
        present_beat(0);
      end else begin
        io_in_valid <= 1'b0;
      end
    end

    io_out_ready <= $urandom_range(99) < out_ready_rate;
  end

  // ===========================================================================
  // Core-side monitor
  // ===========================================================================

  int     core_edges       = 0;
  bit     core_reset_edge  = 1'b1;
  real    core_live_time   = 1.0e9;
  longint core_cycle       = 0;
  int     lines_in_epoch   = 0;
  int     same_cycle_close = 0;
  int     lone_close       = 0;
  real    last_line_time   = 0.0;
  bit     close_last_edge  = 1'b0;
  int     burst_lines      = 0;
  bit     burst_counting   = 1'b0;
  bit     burst_broken     = 1'b0;
  int     since_line       = LINE_CYCLES;
  int     cap_low_run      = 0;
  int     lines_during     = 0;
  int     beats_during     = 0;

  // Readiness faults, reported once per episode
  bit  cap_ready_reported   = 1'b0;
  real guard_time           = -1.0e9;
  bit  close_ready_reported = 1'b0;
  int  session_reports      = 0;

  function automatic void check_capture_readies();
    int  free_now;
    int  free_safe;
    real live;
    free_now  = LOG_BEATS - log_held;
    free_safe = free_now - recently_freed();
    live      = $realtime - core_live_time;
    if (oldest_behind() >= 120) begin
      guard_time = $realtime;
    end

    // Close held by the guard alone, and held across the wrap
    if (cap_close_valid && !cap_close_ready && !draining && !close_last_edge && oldest_behind() == 127) begin
      guard_cycles++;
      if (open_epoch < oldest_tag()) begin
        guard_wrap_cycles++;
      end
    end
    if (guard_on && oldest_behind() < 127) begin
      guard_left_time = $realtime;
    end
    guard_on = oldest_behind() >= 127;

    if (cap_ready && free_now < 6) begin
      fail($sformatf("cap_ready high with %0d log beats free", free_now));
    end
    // The block takes a line every LINE_CYCLES cycles at most
    if (cap_ready && since_line < LINE_CYCLES) begin
      fail($sformatf("cap_ready high %0d cycle after an accepted line", since_line));
    end
    if (!cap_ready && live > 300.0 && free_safe > 80 && since_line >= LINE_CYCLES) begin
      if (!cap_ready_reported) begin
        fail($sformatf("cap_ready low with %0d log beats free", free_safe));
      end
      cap_ready_reported = 1'b1;
    end else begin
      cap_ready_reported = 1'b0;
    end
    if (cap_close_ready && close_last_edge) begin
      fail("cap_close_ready high in the cycle after an accepted close");
    end
    if (cap_close_ready && draining) begin
      fail($sformatf("cap_close_ready high while epoch %0d drains", draining_epoch));
    end
    if (cap_close_ready && free_now < 1) begin
      fail("cap_close_ready high with no free log beat");
    end
    if (cap_close_ready && oldest_behind() >= 127) begin
      fail($sformatf("cap_close_ready high with a posted write %0d epochs behind", oldest_behind()));
    end
    if (!cap_close_ready && live > 300.0 && !draining && !close_last_edge &&
        $realtime - last_effect_time > 300.0 && $realtime - guard_time > 100.0 && free_safe >= 8) begin
      if (!close_ready_reported) begin
        fail($sformatf("cap_close_ready low with no epoch draining, epoch %0d open, %0d beats free",
                       open_epoch, free_safe));
      end
      close_ready_reported = 1'b1;
    end else begin
      close_ready_reported = 1'b0;
    end
  endfunction

  function automatic void take_line(logic [511:0] line, logic [45:0] address);
    logic [3:0]   code;
    logic [2:0]   beats;
    logic [511:0] payload;
    encode_line(line, code, beats, payload);
    log_reference[open_epoch].push_back(line_header(code, beats, open_epoch, address));
    beat_time[open_epoch].push_back($realtime);
    for (int j = 0; j < int'(beats); j++) begin
      log_reference[open_epoch].push_back(payload[128 * j +: 128]);
      beat_time[open_epoch].push_back($realtime);
    end
    log_held     += 1 + int'(beats);
    beats_logged += 1 + int'(beats);
    if (log_held + 1 > LOG_BEATS) begin
      fail($sformatf("line accepted with %0d beats held, leaving no beat for the epoch end", log_held));
    end
    code_count[code]++;
    expect_lines++;
    lines_in_epoch++;
    lines_during++;
    last_line_time = $realtime;
    if (close_every_max > 0 && lines_in_epoch >= close_target && close_wanted == closes_accepted) begin
      close_wanted++;
    end
  endfunction

  function automatic void take_close(bit with_line);
    int count;
    count = log_reference[open_epoch].size();
    end_offset[open_epoch] = count;
    log_reference[open_epoch].push_back(end_header(open_epoch, 12'(count)));
    beat_time[open_epoch].push_back($realtime);
    log_held++;
    beats_logged++;
    if (log_held > LOG_BEATS) begin
      fail("epoch-end record accepted beyond the log");
    end
    if (draining) begin
      fail($sformatf("close accepted while epoch %0d drains", draining_epoch));
    end
    draining       = 1'b1;
    draining_epoch = open_epoch;
    closes_accepted++;
    if (with_line) begin
      same_cycle_close++;
    end else begin
      lone_close++;
    end
    open_epoch++;
    epochs_opened++;
    clear_epoch(open_epoch);
    last_close_time = $realtime;
    if (open_epoch == 8'd0) begin
      epoch_wraps++;
      held_at_wrap     = writes.size();
      wrap_backlog     = writes.size();
      held_across_wrap = 0;
    end
    lines_in_epoch = 0;
    close_target   = (close_every_max > 0) ? $urandom_range(close_every_max, close_every_min) : 0;
  endfunction

  function automatic void take_write_beat(logic [127:0] data, logic [15:0] strobes,
                                          logic [43:0] address, logic last);
    write_t entry;
    int     tags;
    if (!write_open) begin
      if (store_count() >= STORE_WRITES && !head_releasable()) begin
        fail($sformatf("posted write accepted with %0d writes in the store", store_count()));
      end
      entry         = '0;
      entry.tag     = open_epoch;
      entry.address = address;
      writes.push_back(entry);
      write_open = 1'b1;
      writes_accepted++;
    end
    entry = writes[writes.size() - 1];
    entry.data[128 * entry.beats +: 128]  = data;
    entry.strobes[16 * entry.beats +: 16] = strobes;
    entry.beats++;
    if (last || entry.beats == 3'd4) begin
      entry.complete = 1'b1;
      write_open     = 1'b0;
      io_ready_budget++;
    end
    writes[writes.size() - 1] = entry;
    beats_during++;

    tags = 0;
    for (int k = 0; k < writes.size(); k++) begin
      if (k == 0 || writes[k].tag != writes[k - 1].tag) begin
        tags++;
      end
    end
    if (tags > most_tags) begin
      most_tags = tags;
    end
  endfunction

  function automatic void check_release();
    write_t       entry;
    logic [188:0] shown;
    real          latency;
    real          limit;
    shown = {io_out_data, io_out_strb, io_out_addr, io_out_last};
    if (!io_out_valid) begin
      if (out_hold) begin
        fail("io_out_valid fell before its beat was taken");
      end
      out_hold = 1'b0;

      // Release of acknowledged writes
      if (head_releasable() && writes[0].complete) begin
        release_wait++;
        if (release_wait == 40) begin
          fail($sformatf("write of acknowledged epoch %0d not offered for 40 cycles", writes[0].tag));
        end
      end else begin
        release_wait = 0;
      end
      return;
    end
    release_wait = 0;

    if (writes.size() == 0) begin
      fail("io_out_valid high with no posted write held");
      return;
    end
    entry = writes[0];
    if (!entry.complete) begin
      fail("posted write released before its last beat was accepted");
    end
    if (!ack_sent[entry.tag]) begin
      fail($sformatf("write of epoch %0d released before the epoch was acknowledged", entry.tag));
    end else if (!end_seen[entry.tag]) begin
      fail($sformatf("write of epoch %0d released before its end record left", entry.tag));
    end
    if (io_out_data != entry.data[128 * out_beat +: 128]) begin
      fail($sformatf("io_out_data of write to %h beat %0d is %h, expected %h", entry.address,
                     out_beat, io_out_data, entry.data[128 * out_beat +: 128]));
    end
    if (io_out_strb != entry.strobes[16 * out_beat +: 16]) begin
      fail($sformatf("io_out_strb of beat %0d is %h, expected %h", out_beat, io_out_strb,
                     entry.strobes[16 * out_beat +: 16]));
    end
    if (io_out_addr != entry.address + 44'(out_beat)) begin
      fail($sformatf("io_out_addr of beat %0d is %h, expected %h", out_beat, io_out_addr,
                     entry.address + 44'(out_beat)));
    end
    if (io_out_last != (out_beat == int'(entry.beats) - 1)) begin
      fail($sformatf("io_out_last is %b on beat %0d of %0d", io_out_last, out_beat, entry.beats));
    end
    if (out_hold && shown != out_held) begin
      fail("io_out payload changed while io_out_ready was low");
    end

    if (measure_pending && !head_shown) begin
      measure_pending = 1'b0;
      if (entry.tag == measure_epoch) begin
        latency = $realtime - measure_start;
        limit   = 2.0 * 2.5 + 11.0 * core_period_ns;
        release_samples++;
        if (latency > release_max_ns) begin
          release_max_ns = latency;
        end
        if (latency > limit + 0.002) begin
          fail($sformatf("acknowledgement of epoch %0d to release took %0.3f ns, limit %0.3f ns",
                         measure_epoch, latency, limit));
        end
      end
    end
    head_shown = 1'b1;

    if (io_out_ready) begin
      out_hold = 1'b0;
      out_beat++;
      if (out_beat == int'(entry.beats)) begin
        void'(writes.pop_front());
        out_beat   = 0;
        head_shown = 1'b0;
        writes_released++;
        if (wrap_backlog > 0) begin
          wrap_backlog--;
          held_across_wrap++;
        end
      end
    end else begin
      out_hold = 1'b1;
      out_held = shown;
    end
  endfunction

  function automatic void check_write_ready();
    if (!io_in_ready && $realtime - core_live_time > 300.0 && store_count() < STORE_WRITES - 6) begin
      io_ready_budget--;
      if (io_ready_budget < -8) begin
        fail("io_in_ready low more often than once for each release read");
        io_ready_budget = 0;
      end
    end
  endfunction

  always @(posedge clk_core) begin : core_monitor
    bit judge;
    bit shows_reset;
    bit line_taken;
    bit close_taken;
    bit beat_taken;
    judge           = core_edges >= 3;
    shows_reset     = core_reset_edge;
    core_reset_edge = !core_sync2;
    core_edges++;
    core_cycle++;
    if (!core_sync2) begin
      core_live_time = 1.0e9;
      since_line     = LINE_CYCLES;
    end else if (core_live_time > $realtime) begin
      core_live_time = $realtime;
    end

    if (judge && shows_reset) begin
      if (cap_ready)       fail("cap_ready high while the core is in reset");
      if (cap_close_ready) fail("cap_close_ready high while the core is in reset");
      if (io_in_ready)     fail("io_in_ready high while the core is in reset");
      if (io_out_valid)    fail("io_out_valid high while the core is in reset");
    end else if (judge && core_sync2) begin
      line_taken  = cap_valid && cap_ready;
      close_taken = cap_close_valid && cap_close_ready;
      beat_taken  = io_in_valid && io_in_ready;

      check_capture_readies();
      if (line_taken) begin
        take_line(cap_data, cap_addr);
      end
      if (beat_taken) begin
        if (close_taken && !write_open) begin
          write_closes++;
        end
        take_write_beat(io_in_data, io_in_strb, io_in_addr, io_in_last);
      end
      check_release();
      if (close_taken) begin
        take_close(line_taken);
      end
      check_write_ready();
      close_last_edge = close_taken;

      // Burst acceptance
      if (burst_counting) begin
        if (line_taken && !burst_broken) begin
          burst_lines++;
        end else if (cap_valid && burst_lines > 0 && since_line >= LINE_CYCLES) begin
          burst_broken = 1'b1;
        end
      end
      cap_low_run = (cap_ready || since_line < LINE_CYCLES) ? 0 : cap_low_run + 1;
      since_line  = line_taken ? 1 : since_line + 1;
    end
  end

  // ===========================================================================
  // Link: lane sampling, frames and the backup model
  // ===========================================================================

  logic [32:0]  lane_value [4];
  int unsigned  lane_ticks [4];
  int unsigned  lane_ticks_seen [4];
  bit           lane_synced   = 1'b0;
  real          lane_time     = 0.0;
  int           tx_edges      = 0;
  bit           tx_reset_edge = 1'b1;
  bit           lane_known    = 1'b0;
  bit           lane_in_reset = 1'b1;

  int           frame_index        = 0;
  logic [127:0] frame_flits [7];
  int           frame_end_epoch    = -1;
  real          frame_start_time   = 0.0;
  real          last_frame_time    = -1.0e9;
  bit           parser_skip        = 1'b0;
  bit           strict             = 1'b0;
  bit           busy_check         = 1'b0;
  real          backlog_low_time   = 0.0;
  logic [7:0]   stream_epoch       = 8'd0;
  int           stream_offset      = 0;
  bit           last_valid         = 1'b0;
  logic [7:0]   last_epoch         = 8'd0;
  int           last_next          = 0;
  bit           last_had_end       = 1'b0;
  bit           tx_reset_since     = 1'b0;
  int           gaps               = 0;
  int           duplicates         = 0;
  int           dropped_frames     = 0;
  int           frames_total       = 0;
  int           overdue_rewinds    = 0;
  int           drop_end_frames    = 0;
  int           drop_middle_frames = 0;
  int           corrupt_end_frames = 0;
  int           skip_acks          = 0;
  int           bad_check_acks     = 0;
  bit           lose_until_rewind  = 1'b0;
  logic [7:0]   lose_epoch         = 8'd0;
  int           restart_frames     = 0;
  bit           ready_on_ack       = 1'b0;
  bit           ack_auto           = 1'b1;
  bit           ack_on_rewind      = 1'b0;
  real          ack_delay_ns       = 10.0;
  bit           hold_watch         = 1'b0;
  bit           hold_count         = 1'b0;
  int           hold_frames        = 0;
  logic [7:0]   last_frame_session = 8'd0;
  bit           idle_watch         = 1'b0;
  bit           probe_armed        = 1'b0;
  real          probe_time         = 0.0;
  int           cut_frames         = 0;
  int           padded_frames      = 0;

  bit           link_arm      = 1'b0;
  bit           link_counting = 1'b0;
  bit           link_stop     = 1'b0;
  longint       link_cycles   = 0;
  longint       link_flits    = 0;

  always @(posedge clk_tx) begin : tx_reset_track
    tx_reset_edge = !tx_sync2;
    tx_edges++;
  end

  always @(posedge link0_clk) begin
    lane_value[0] = {link0_frame, link0_data};
    lane_ticks[0]++;
    lane_time     = $realtime;
    lane_known    = tx_edges >= 3;
    lane_in_reset = tx_reset_edge;
  end

  always @(posedge link1_clk) begin
    lane_value[1] = {link1_frame, link1_data};
    lane_ticks[1]++;
  end

  always @(posedge link2_clk) begin
    lane_value[2] = {link2_frame, link2_data};
    lane_ticks[2]++;
  end

  always @(posedge link3_clk) begin
    lane_value[3] = {link3_frame, link3_data};
    lane_ticks[3]++;
  end

  always @(negedge link0_clk) begin
    take_flit();
  end

  // Forwarded lane clocks
  initial begin : lane_clock_check
    forever begin
      @(posedge clk_tx);
      #0.3;
      if ({link3_clk, link2_clk, link1_clk, link0_clk} != 4'b0000) begin
        fail("a lane clock is high in the high phase of clk_tx");
      end
      @(negedge clk_tx);
      #0.3;
      if ({link3_clk, link2_clk, link1_clk, link0_clk} != 4'b1111) begin
        fail("a lane clock is low in the low phase of clk_tx");
      end
    end
  end

  function automatic longint backlog();
    return beats_logged - beats_taken;
  endfunction

  // An epoch-end record seen on the lanes means the framer has read it
  function automatic void note_flit(logic [127:0] flit);
    int epoch;
    epoch = int'(flit[23:16]);
    if (flit[1:0] == 2'd1 && end_offset[epoch] >= 0 &&
        flit == end_header(flit[23:16], 12'(end_offset[epoch]))) begin
      frame_end_epoch = epoch;
      if (!end_seen[epoch]) begin
        end_seen[epoch] = 1'b1;
        try_effect();
      end
    end
  endfunction

  function automatic void frame_start();
    if (hold_watch) begin
      fail("a frame started while TX_HOLD was set");
    end
    if (hold_count) begin
      hold_frames++;
    end
    if (idle_watch) begin
      fail("a frame started in the idle window");
    end
    if (probe_armed) begin
      probe_armed = 1'b0;
      probe_time  = lane_time;
    end
    frame_start_time = lane_time;
    frame_end_epoch  = -1;
  endfunction

  function automatic void take_flit();
    logic [127:0] flit;
    logic [3:0]   frames;
    bit           frame;
    if (!lane_known) begin
      return;
    end

    if (lane_synced) begin
      for (int n = 0; n < 4; n++) begin
        if (lane_ticks[n] != lane_ticks_seen[n] + 1) begin
          fail($sformatf("lane %0d was sampled %0d times in one flit", n, lane_ticks[n] - lane_ticks_seen[n]));
        end
      end
    end
    lane_ticks_seen = lane_ticks;
    lane_synced     = 1'b1;

    frames = {lane_value[3][32], lane_value[2][32], lane_value[1][32], lane_value[0][32]};
    flit   = {lane_value[3][31:0], lane_value[2][31:0], lane_value[1][31:0], lane_value[0][31:0]};
    if (frames != 4'b0000 && frames != 4'b1111) begin
      fail($sformatf("lanes disagree on the frame bit (%b)", frames));
    end
    frame = frames[0];

    if (lane_in_reset) begin
      if (frame || flit != IDLE_FLIT) begin
        fail($sformatf("lanes carry %h while the transmit domain is in reset", flit));
      end
      if (frame_index != 0) begin
        cut_frames++;
      end
      frame_index    = 0;
      parser_skip    = 1'b0;
      expect_frames  = 0;
      tx_reset_since = 1'b1;
      return;
    end
    if (parser_skip) begin
      return;
    end
    if (backlog() <= 40) begin
      backlog_low_time = lane_time;
    end

    // Throughput window
    if (link_arm && frame && frame_index == 0 && !link_counting) begin
      link_counting = 1'b1;
      note("first frame flit of the throughput window");
    end
    if (link_counting && !link_stop) begin
      link_cycles++;
      if (frame || frame_index != 0) begin
        link_flits++;
      end
    end

    if (frame_index == 0) begin
      if (frame) begin
        frame_start();
        frame_flits[0] = flit;
        note_flit(flit);
        frame_index = 1;
      end else if (flit != IDLE_FLIT) begin
        fail($sformatf("flit %h between frames is not an idle flit", flit));
      end else if (busy_check && !reg_hold && $realtime - hold_change_time > 300.0 &&
                   lane_time - backlog_low_time > 40.0) begin
        fail($sformatf("idle flit sent while %0d log beats wait", backlog()));
      end
    end else if (frame_index < 7) begin
      if (frame) begin
        fail($sformatf("frame bit high on flit %0d of a frame", frame_index));
        frame_start();
        frame_index = 0;
      end
      frame_flits[frame_index] = flit;
      note_flit(flit);
      frame_index++;
    end else begin
      if (frame) begin
        fail("frame bit high on a CRC flit");
      end
      frame_index     = 0;
      last_frame_time = lane_time;
      take_frame(flit);
    end
  endfunction

  function automatic void take_frame(logic [127:0] crc_flit);
    logic [991:0] text;
    logic [7:0]   epoch;
    logic [7:0]   session;
    int           offset;
    int           count;
    int           end_at;
    bit           has_end;
    bit           corrupt;
    bit           continues;
    bit           acknowledged;
    bit           padded;
    bit           rewound;
    real          since;
    real          timeout_ns;
    real          previous_end;
    real          reference_end;

    expect_frames++;
    frames_total++;
    previous_end = (frame_end_epoch >= 0) ? end_last_time[frame_end_epoch] : -1.0e9;
    if (frame_end_epoch >= 0) begin
      end_last_time[frame_end_epoch] = frame_start_time;
    end
    text = {crc_flit[127:32], frame_flits[6], frame_flits[5], frame_flits[4], frame_flits[3],
            frame_flits[2], frame_flits[1], frame_flits[0]};
    corrupt = corrupt_end_frames > 0 && frame_end_epoch >= 0;
    if (corrupt) begin
      corrupt_end_frames--;
      text[300] = !text[300];
    end
    if (crc32(text) != crc_flit[31:0]) begin
      if (!corrupt) begin
        fail($sformatf("CRC flit holds %h, the frame's CRC-32 is %h", crc_flit[31:0], crc32(text)));
      end
      dropped_frames++;
      return;
    end
    if (corrupt) begin
      fail("a frame with a flipped bit passed the CRC-32 check");
      return;
    end

    if (crc_flit[127:64] != '0 || crc_flit[47]) begin
      fail($sformatf("CRC flit %h has bits set outside its fields", crc_flit));
    end
    offset  = int'(crc_flit[43:32]);
    count   = int'(crc_flit[46:44]);
    epoch   = crc_flit[55:48];
    session = crc_flit[63:56];
    last_frame_session = session;

    if (trace) begin
      note($sformatf("frame epoch %0d offset %0d count %0d session %0d, backup holds %0d, end at %0d",
                     epoch, offset, count, session, held[epoch], end_offset[epoch]));
    end
    if (count < 1 || count > 7) begin
      fail($sformatf("frame count %0d", count));
      return;
    end
    if (session != core_session && !(session == old_session && $realtime - session_time < 400.0)) begin
      session_reports++;
      if (session_reports <= 3) begin
        fail($sformatf("frame carries session %0d, the core's session is %0d", session, core_session));
      end
    end

    // Pads and log beats. A frame read when its epoch's acknowledgement took
    // effect may end in pads in place of log beats, and keeps its count.
    acknowledged = effect_time[epoch] > 0.0 && frame_start_time > effect_time[epoch];
    padded       = 1'b0;
    for (int i = count; i < 7; i++) begin
      if (frame_flits[i] != pad_header(epoch)) begin
        fail($sformatf("flit %0d of a frame of epoch %0d is %h, expected a pad record", i, epoch, frame_flits[i]));
      end
    end
    for (int i = 0; i < count; i++) begin
      if (offset + i >= log_reference[epoch].size()) begin
        fail($sformatf("frame of epoch %0d offset %0d count %0d runs past the %0d beats written",
                       epoch, offset, count, log_reference[epoch].size()));
        return;
      end
      if (acknowledged && i > 0 && frame_flits[i] == pad_header(epoch)) begin
        padded = 1'b1;
      end else if (padded) begin
        fail($sformatf("log beat after a pad record in a frame of acknowledged epoch %0d", epoch));
      end else if (frame_flits[i] != log_reference[epoch][offset + i]) begin
        fail($sformatf("epoch %0d beat %0d is %h, expected %h", epoch, offset + i, frame_flits[i],
                       log_reference[epoch][offset + i]));
      end
    end
    if (padded) begin
      padded_frames++;
    end

    // Frames already in the transmit FIFO wait there while TX_HOLD is set
    if (effect_time[epoch] > 0.0 && frame_start_time > effect_time[epoch] + 100.0 &&
        frame_start_time > hold_change_time + 100.0) begin
      fail($sformatf("frame of epoch %0d at offset %0d started %0.1f ns after its acknowledgement took effect",
                     epoch, offset, frame_start_time - effect_time[epoch]));
      effect_time[epoch] = 1.0e9;
    end

    end_at  = end_offset[epoch];
    has_end = end_at >= offset && end_at < offset + count;
    if (has_end && end_at != offset + count - 1) begin
      fail($sformatf("end record of epoch %0d is not the last log beat of its frame", epoch));
    end
    if (count < 7 && !has_end && !acknowledged && $realtime - flush_change_time > 300.0) begin
      if (reg_flush == 8'd0) begin
        fail($sformatf("short frame of epoch %0d at offset %0d without an end record while FLUSH is 0", epoch, offset));
      end else if (frame_start_time - beat_time[epoch][offset] < real'(reg_flush) * core_period_ns) begin
        fail($sformatf("short frame of epoch %0d at offset %0d left %0.1f ns after its first beat, FLUSH is %0d",
                       epoch, offset, frame_start_time - beat_time[epoch][offset], reg_flush));
      end
    end

    // Overdue rewinds
    continues     = last_valid && ((epoch == last_epoch && offset == last_next) ||
                                   (last_had_end && epoch == 8'(last_epoch + 1) && offset == 0));
    reference_end = (frame_end_epoch == int'(epoch)) ? previous_end : end_last_time[epoch];
    rewound       = !continues && offset == 0 && draining && epoch == draining_epoch &&
                    reference_end > 0.0 && !tx_reset_since;
    if (rewound) begin
      overdue_rewinds++;
      expect_resends++;
      if (ack_on_rewind) begin
        ack_on_rewind = 1'b0;
        send_message(make_message(epoch, core_session, ACK_GOOD), $realtime);
      end
      raise_interrupt(IRQ_OVERDUE);
      since      = frame_start_time - reference_end;
      timeout_ns = real'(reg_ack_timeout) * core_period_ns;
      if (reg_ack_timeout == 16'd0) begin
        fail($sformatf("epoch %0d resent while ACK_TIMEOUT is 0", epoch));
      end else if (since < timeout_ns - 5.0 || since > timeout_ns + 150.0) begin
        fail($sformatf("epoch %0d resent %0.1f ns after its end record, ACK_TIMEOUT is %0.1f ns",
                       epoch, since, timeout_ns));
      end
    end

    // Restart at the oldest unacknowledged epoch after a transmit reset
    if (tx_reset_since) begin
      restart_frames++;
      if (offset != 0 || !(epoch == (draining ? draining_epoch : open_epoch) ||
                           (effect_time[epoch] > 0.0 && frame_start_time - effect_time[epoch] < 200.0))) begin
        fail($sformatf("first frame after a transmit reset is epoch %0d offset %0d, expected offset 0 of epoch %0d",
                       epoch, offset, draining ? draining_epoch : open_epoch));
      end
    end
    last_valid     = 1'b1;
    last_epoch     = epoch;
    last_next      = offset + count;
    last_had_end   = has_end;
    tx_reset_since = 1'b0;

    if (strict) begin
      if (epoch != stream_epoch || offset != stream_offset) begin
        fail($sformatf("frame of epoch %0d at offset %0d out of order, expected epoch %0d offset %0d",
                       epoch, offset, stream_epoch, stream_offset));
      end
      stream_epoch  = has_end ? epoch + 1 : epoch;
      stream_offset = has_end ? 0 : offset + count;
    end

    // Acceptance by offset; frames of an acknowledged epoch are dropped whole
    if (acknowledged) begin
      return;
    end
    if (drop_end_frames > 0 && has_end) begin
      drop_end_frames--;
      dropped_frames++;
      return;
    end
    if (drop_middle_frames > 0 && !has_end && offset > 0) begin
      drop_middle_frames--;
      dropped_frames++;
      return;
    end
    if (lose_until_rewind && epoch == lose_epoch) begin
      if (!rewound) begin
        dropped_frames++;
        return;
      end
      lose_until_rewind = 1'b0;
    end
    if (offset > held[epoch]) begin
      gaps++;
      if (strict) begin
        fail($sformatf("gap in epoch %0d: offset %0d after %0d beats", epoch, offset, held[epoch]));
      end
      return;
    end
    if (offset < held[epoch]) begin
      duplicates++;
      if (strict) begin
        fail($sformatf("epoch %0d offset %0d sent again", epoch, offset));
      end
    end
    if (offset + count > held[epoch]) begin
      beats_taken += offset + count - held[epoch];
      held[epoch]  = offset + count;
    end
    if (has_end && held[epoch] == end_at + 1) begin
      epoch_complete(epoch);
    end
  endfunction

  // ===========================================================================
  // Return lane
  // ===========================================================================

  typedef struct packed {
    logic [2:0]  length;
    logic [5:0]  frames;
    logic [47:0] data;
  } message_t;

  message_t     message_queue [$];
  real          message_due   [$];
  message_t     message       = '0;
  int           message_beat  = -1;
  bit           message_lost  = 1'b0;
  bit           ack_noise     = 1'b1;
  bit           cut_armed     = 1'b0;
  bit           cut_done      = 1'b0;
  int unsigned  messages_lost = 0;

  function automatic message_t make_message(logic [7:0] epoch, logic [7:0] session, int fault);
    /* verilator no_inline_task */
    message_t   result;
    logic [7:0] kind;
    kind          = (fault == ACK_BAD_TYPE) ? 8'hA4 : ACK_TYPE;
    result        = '0;
    result.length = 3'd4;
    result.frames = 6'b000001;
    result.data   = {16'd0, ACK_CHECK ^ kind ^ session ^ epoch, epoch, session, kind};
    case (fault)
      ACK_BAD_CHECK: result.data[31:24] = result.data[31:24] ^ 8'h10;
      // Frame again on beat 2, followed by the rest of a good message: a
      // receiver that restarted there would take it for an acknowledgement
      ACK_BAD_FRAME: begin
        result.length = 3'd6;
        result.frames = 6'b000101;
        result.data   = {ACK_CHECK ^ ACK_TYPE ^ session ^ epoch, epoch, session, ACK_TYPE, session, ACK_TYPE};
      end
      default: ;
    endcase
    return result;
  endfunction

  function automatic void send_message(message_t item, real due);
    message_queue.push_back(item);
    message_due.push_back(due);
  endfunction

  function automatic void epoch_complete(logic [7:0] epoch);
    if (!ack_auto) begin
      return;
    end
    if (skip_acks > 0) begin
      skip_acks--;
      return;
    end
    if (bad_check_acks > 0) begin
      bad_check_acks--;
      send_message(make_message(epoch, core_session, ACK_BAD_CHECK), $realtime + ack_delay_ns);
      return;
    end
    send_message(make_message(epoch, core_session, ACK_GOOD), $realtime + ack_delay_ns);
  endfunction

  function automatic void message_done(message_t item, real sampled);
    logic [7:0] kind;
    logic [7:0] session;
    logic [7:0] epoch;
    logic [7:0] check;
    kind    = item.data[7:0];
    session = item.data[15:8];
    epoch   = item.data[23:16];
    check   = item.data[31:24];
    if (trace) begin
      note($sformatf("message %h frames %b, epoch %0d draining %b", item.data[31:0], item.frames[3:0],
                     draining_epoch, draining));
    end
    if (item.frames[3:0] != 4'b0001 || kind != ACK_TYPE || check != (ACK_CHECK ^ kind ^ session ^ epoch)) begin
      expect_malformed++;
      raise_interrupt(IRQ_PROTOCOL);
      return;
    end
    expect_messages++;
    if (session != core_session) begin
      return;
    end
    if (draining && epoch == draining_epoch) begin
      ack_sent[epoch] = 1'b1;
      accepted_valid  = 1'b1;
      accepted_epoch  = epoch;
      if (ready_on_ack) begin
        ready_on_ack   = 1'b0;
        out_ready_rate = 100;
      end
      if (end_seen[epoch] && !measure_pending && head_waiting(epoch)) begin
        measure_pending = 1'b1;
        measure_start   = sampled;
        measure_epoch   = epoch;
      end
      try_effect();
      return;
    end
    if (accepted_valid && epoch == accepted_epoch) begin
      return;
    end
    expect_unexpected++;
    raise_interrupt(IRQ_PROTOCOL);
  endfunction

  // Beats change 0.5 ns after the rising edge and are sampled at the next one
  initial begin : return_lane
    forever begin
      @(posedge clk_ack);
      if (message_beat >= 0) begin
        if (!ack_sync2) begin
          message_lost = 1'b1;
        end
        if (message_beat == 3) begin
          if (message_lost) begin
            messages_lost++;
          end else begin
            message_done(message, $realtime);
          end
        end
        if (cut_armed && message_beat == 1 && message.frames[3:0] == 4'b0001) begin
          cut_armed = 1'b0;
          #0.3;
          rst_ack_n = 1'b0;
          cut_done  = 1'b1;
          #0.2;
        end else begin
          #0.5;
        end
        message_beat = (message_beat + 1 < int'(message.length)) ? message_beat + 1 : -1;
      end else begin
        #0.5;
      end

      if (message_beat < 0 && message_queue.size() > 0 && message_due[0] <= $realtime) begin
        message      = message_queue.pop_front();
        void'(message_due.pop_front());
        message_beat = 0;
        message_lost = 1'b0;
      end
      if (message_beat >= 0) begin
        ack_frame = message.frames[message_beat];
        ack_data  = message.data[8 * message_beat +: 8];
      end else begin
        ack_frame = 1'b0;
        ack_data  = ack_noise ? 8'($urandom) : 8'd0;
      end
    end
  end

  // ===========================================================================
  // Register bus
  // ===========================================================================

  int apb_edges      = 0;
  bit apb_reset_edge = 1'b1;

  always @(posedge pclk) begin : apb_monitor
    bit judge;
    bit shows_reset;
    judge          = apb_edges >= 3;
    shows_reset    = apb_reset_edge;
    apb_reset_edge = !apb_sync2;
    apb_edges++;
    pclk_cycle++;
    if (judge) begin
      if (shows_reset && !apb_sync2 && pready) begin
        fail("pready high while the APB logic is in reset");
      end
      if (!shows_reset && apb_sync2 && !pready) begin
        fail("pready low outside reset");
      end
      if (irq && (shows_reset || (irq_enable == 3'd0 && pclk_cycle > irq_enable_cycle + 2))) begin
        fail("irq high with no interrupt enabled");
      end
    end
  end

  localparam int APB_READ   = 0;
  localparam int APB_WRITE  = 1;
  localparam int APB_EXPECT = 2;
  localparam int APB_RAW    = 3;

  bit          apb_request       = 1'b0;
  int          apb_request_kind  = APB_READ;
  logic [11:0] apb_request_addr  = '0;
  logic [31:0] apb_request_value = '0;
  string       apb_request_name  = "";
  logic [31:0] apb_reply_data    = '0;
  logic        apb_reply_error   = 1'b0;

  function automatic bit register_mapped(logic [11:0] address);
    return address[1:0] == 2'd0 && address <= REG_FRAMES;
  endfunction

  function automatic bit register_writable(logic [11:0] address);
    return address inside {REG_CTRL, REG_FLUSH, REG_ACK_TIMEOUT, REG_SESSION, REG_IRQ_ENABLE, REG_IRQ_STATUS};
  endfunction

  function automatic void apb_written(logic [11:0] address, logic [31:0] value);
    case (address)
      REG_CTRL: begin
        reg_hold         = value[0];
        hold_change_time = $realtime;
        if (value[1]) begin
          clear_counts();
        end
      end
      REG_FLUSH: begin
        reg_flush         = value[7:0];
        flush_change_time = $realtime;
      end
      REG_ACK_TIMEOUT: reg_ack_timeout = value[15:0];
      REG_SESSION: reg_session = value[7:0];
      REG_IRQ_ENABLE: begin
        irq_enable       = value[2:0];
        irq_enable_cycle = pclk_cycle;
      end
      REG_IRQ_STATUS: expect_irq = expect_irq & ~value[2:0];
      default: ;
    endcase
  endfunction

  function automatic void apb_judge(int kind, logic [11:0] address, logic [31:0] value,
                                    logic [31:0] data, logic error, string name);
    bit expect_error;
    expect_error = (kind == APB_WRITE) ? !register_writable(address) : !register_mapped(address);
    if (kind == APB_RAW) begin
      return;
    end
    if (error != expect_error) begin
      fail($sformatf("%s of %h completed with pslverr %b", kind == APB_WRITE ? "write" : "read", address, error));
    end
    if (kind != APB_WRITE && error && data != 32'd0) begin
      fail($sformatf("read of unmapped %h returned %h", address, data));
    end
    if (kind == APB_EXPECT && data != value) begin
      fail($sformatf("%s reads %h, expected %h", name, data, value));
    end
    if (kind == APB_WRITE && !error) begin
      apb_written(address, value);
    end
  endfunction

  // One process drives the bus for every test, so that an access is not
  // expanded at each call. Signals change 1 ns after the edge.
  initial begin : apb_master
    int waited;
    forever begin
      wait (apb_request);
      @(posedge pclk);
      #1.0;
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = apb_request_kind == APB_WRITE;
      paddr   = apb_request_addr;
      pwdata  = (apb_request_kind == APB_WRITE) ? apb_request_value : $urandom;
      @(posedge pclk);
      #1.0;
      penable = 1'b1;
      waited  = 0;
      forever begin
        @(posedge pclk);
        if (pready) begin
          break;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("APB access to %h not completed", apb_request_addr));
          break;
        end
      end
      apb_reply_data  = prdata;
      apb_reply_error = pslverr;
      apb_judge(apb_request_kind, apb_request_addr, apb_request_value, prdata, pslverr, apb_request_name);
      apb_request = 1'b0;
      #1.0;
      psel    = 1'b0;
      penable = 1'b0;
      pwrite  = 1'b0;
    end
  end

  task automatic apb_call(int kind, logic [11:0] address, logic [31:0] value, string name);
    apb_request_kind  = kind;
    apb_request_addr  = address;
    apb_request_value = value;
    apb_request_name  = name;
    apb_request       = 1'b1;
    wait (!apb_request);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_call(APB_READ, address, 32'd0, "");
    data = apb_reply_data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    apb_call(APB_WRITE, address, value, "");
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    apb_call(APB_EXPECT, address, value, name);
  endtask

  // ===========================================================================
  // Helper process
  // ===========================================================================

  // The simulator expands every task into each process that calls it, so
  // the common procedures run in this one process and the tests call it
  // through a request.
  localparam int DO_WAIT     = 0;
  localparam int DO_CHECK    = 1;
  localparam int DO_CLOSE    = 2;
  localparam int DO_DRAIN    = 3;
  localparam int DO_FILL     = 4;
  localparam int DO_STOP     = 5;
  localparam int DO_FINAL    = 6;
  localparam int DO_DRAINING = 7;

  localparam int CHECK_CONFIG   = 1;
  localparam int CHECK_COUNTERS = 2;
  localparam int CHECK_STATUS   = 4;
  localparam int CHECK_IRQ      = 8;
  localparam int CHECK_ALL      = 15;

  bit    helper_busy   = 1'b0;
  int    helper_job    = DO_WAIT;
  int    helper_first  = 0;
  int    helper_second = 0;
  real   helper_time   = 0.0;
  string helper_what   = "";

  function automatic bit link_quiet();
    return frame_index == 0 && message_queue.size() == 0 && message_beat < 0 &&
           $realtime - last_frame_time > 200.0 * core_period_ns;
  endfunction

  function automatic logic [31:0] status_word();
    return {8'd0, core_session, 5'd0, 1'b1, 1'b0, draining, open_epoch};
  endfunction

  function automatic bit open_epoch_used();
    return cap_valid || log_reference[open_epoch].size() > 0 ||
           (writes.size() > 0 && writes[writes.size() - 1].tag == open_epoch);
  endfunction

  function automatic bit condition(int which, int argument);
    case (which)
      UNTIL_QUIET:        return !draining && !cap_valid && !cap_close_valid && !io_in_valid && link_quiet() &&
                                 held[open_epoch] == log_reference[open_epoch].size();
      UNTIL_DRAINED:      return condition(UNTIL_QUIET, 0) && writes.size() == 0 && !write_open;
      UNTIL_NOT_DRAINING: return !draining;
      UNTIL_LINES_SENT:   return !cap_valid && (cap_mode == CAP_OFF || lines_left == 0 ||
                                                (cap_mode == CAP_VECTORS && vector_next >= vector_count));
      UNTIL_WRITES_SENT:  return io_writes_left == 0 && !io_busy && !io_in_valid;
      UNTIL_CAP_READY:    return cap_ready;
      UNTIL_CLOSE_READY:  return cap_close_ready;
      UNTIL_MID_FRAME:    return frame_index >= 2 && frame_index <= 5;
      UNTIL_EPOCH_HELD:   return end_offset[argument] >= 0 && held[argument] > end_offset[argument];
      UNTIL_CUT_DONE:     return cut_done;
      UNTIL_CLOSED:       return closes_accepted >= argument;
      UNTIL_PROBE:        return !probe_armed;
      UNTIL_WRITES_HELD:  return writes_accepted >= argument && !write_open;
      UNTIL_MID_DRAINING: return draining && frame_index >= 2 && frame_index <= 5 &&
                                 held[draining_epoch] + 14 <= end_offset[draining_epoch];
      UNTIL_WRITE_OPEN:   return write_open;
      UNTIL_STORE_EMPTY:  return writes.size() == 0 && !write_open;
      UNTIL_RESENT:       return overdue_rewinds >= argument;
      default:            return 1'b1;
    endcase
  endfunction

  task automatic do_wait(int which, int argument, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!condition(which, argument)) begin
      @(posedge clk_core);
      if ($realtime > deadline) begin
        fail($sformatf("timed out after %0.0f ns waiting for %s", timeout_ns, what));
        break;
      end
    end
  endtask

  task automatic settle();
    repeat (24) @(posedge pclk);
  endtask

  task automatic do_checks(int mask);
    if (mask & CHECK_CONFIG) begin
      expect_register(REG_CTRL,        {31'd0, reg_hold},        "CTRL");
      expect_register(REG_FLUSH,       {24'd0, reg_flush},       "FLUSH");
      expect_register(REG_ACK_TIMEOUT, {16'd0, reg_ack_timeout}, "ACK_TIMEOUT");
      expect_register(REG_SESSION,     {24'd0, reg_session},     "SESSION");
      expect_register(REG_IRQ_ENABLE,  {29'd0, irq_enable},      "IRQ_ENABLE");
    end
    if (mask & CHECK_COUNTERS) begin
      expect_register(REG_LINES,      expect_lines,                     "LINE_COUNT");
      expect_register(REG_ACKS,       {16'd0, expect_acks[15:0]},       "ACK_COUNT");
      expect_register(REG_RESENDS,    {16'd0, expect_resends[15:0]},    "RESEND_COUNT");
      expect_register(REG_MESSAGES,   {16'd0, expect_messages[15:0]},   "MESSAGE_COUNT");
      expect_register(REG_MALFORMED,  {16'd0, expect_malformed[15:0]},  "MALFORMED_COUNT");
      expect_register(REG_UNEXPECTED, {16'd0, expect_unexpected[15:0]}, "UNEXPECTED_COUNT");
      expect_register(REG_FRAMES,     expect_frames,                    "FRAME_COUNT");
    end
    if (mask & CHECK_STATUS) begin
      expect_register(REG_STATUS, status_word(), "STATUS");
      expect_register(REG_OCCUPANCY, {7'd0, 9'(store_count()), 4'd0, 12'(log_held)}, "OCCUPANCY");
    end
    if (mask & CHECK_IRQ) begin
      expect_register(REG_IRQ_STATUS, {29'd0, expect_irq}, "IRQ_STATUS");
      repeat (3) @(posedge pclk);
      if (irq != |(expect_irq & irq_enable)) begin
        fail($sformatf("irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, expect_irq, irq_enable));
      end
    end
  endtask

  task automatic do_close(real timeout_ns);
    int target;
    target = closes_accepted + 1;
    close_wanted++;
    do_wait(UNTIL_CLOSED, target, timeout_ns, "a close to be accepted");
  endtask

  task automatic do_stop();
    cap_mode        = CAP_OFF;
    close_every_max = 0;
    io_writes_left  = 0;
    do_wait(UNTIL_LINES_SENT, 0, 20000.0, "the last line to be accepted");
    do_wait(UNTIL_WRITES_SENT, 0, 20000.0, "the last posted write to be accepted");
    lines_left     = -1;
    io_writes_left = -1;
    io_rate        = 0;
  endtask

  // A line held for credit waits for the close, so the close comes first
  task automatic do_drain(real timeout_ns);
    cap_mode        = CAP_OFF;
    close_every_max = 0;
    io_writes_left  = 0;
    do_wait(UNTIL_WRITES_SENT, 0, timeout_ns, "the last posted write to be accepted");
    for (int round = 0; round < 3 && open_epoch_used(); round++) begin
      do_wait(UNTIL_NOT_DRAINING, 0, timeout_ns, "the draining epoch's acknowledgement");
      do_close(timeout_ns);
      do_wait(UNTIL_LINES_SENT, 0, timeout_ns, "the last line to be accepted");
    end
    lines_left     = -1;
    io_writes_left = -1;
    io_rate        = 0;
    out_ready_rate = 100;
    do_wait(UNTIL_DRAINED, 0, timeout_ns, "every epoch acknowledged and every write released");
    settle();
  endtask

  task automatic do_fill(int lines, int posted);
    cap_mode       = CAP_MIX;
    cap_kind       = -1;
    cap_rate       = 100;
    lines_left     = lines;
    io_rate        = 100;
    io_gap         = 0;
    io_writes_left = posted;
    do_wait(UNTIL_LINES_SENT, 0, 2000.0, "the epoch's lines");
    do_wait(UNTIL_WRITES_SENT, 0, 2000.0, "the epoch's posted writes");
    cap_mode       = CAP_OFF;
    lines_left     = -1;
    io_writes_left = -1;
    io_rate        = 0;
  endtask

  task automatic do_final();
    int epoch;
    for (int k = 0; k < epochs_opened && k < 256; k++) begin
      epoch = int'(8'(open_epoch - 8'(k)));
      if (held[epoch] != log_reference[epoch].size()) begin
        fail($sformatf("the backup holds %0d of the %0d beats of epoch %0d", held[epoch],
                       log_reference[epoch].size(), epoch));
      end
    end
  endtask

  task automatic do_still_draining(logic [7:0] epoch, string what);
    logic [31:0] data;
    #200.0;
    settle();
    read_register(REG_STATUS, data);
    if (!data[8] || data[7:0] != 8'(epoch + 1)) begin
      fail($sformatf("after %s STATUS is %h, epoch %0d should still drain", what, data, epoch));
    end
    do_checks(CHECK_COUNTERS);
  endtask

  initial begin : helper_process
    forever begin
      wait (helper_busy);
      case (helper_job)
        DO_WAIT:     do_wait(helper_first, helper_second, helper_time, helper_what);
        DO_CHECK:    do_checks(helper_first);
        DO_CLOSE:    do_close(helper_time);
        DO_DRAIN:    do_drain(helper_time);
        DO_FILL:     do_fill(helper_first, helper_second);
        DO_STOP:     do_stop();
        DO_FINAL:    do_final();
        DO_DRAINING: do_still_draining(8'(helper_first), helper_what);
        default:     ;
      endcase
      helper_busy = 1'b0;
    end
  end

  task automatic helper(int job, int first, int second, real time_ns, string what);
    helper_job    = job;
    helper_first  = first;
    helper_second = second;
    helper_time   = time_ns;
    helper_what   = what;
    helper_busy   = 1'b1;
    wait (!helper_busy);
  endtask

  // ---------------------------------------------------------------------------
  // Calls from the tests
  // ---------------------------------------------------------------------------

  task automatic wait_until(int which, int argument, real timeout_ns, string what);
    helper(DO_WAIT, which, argument, timeout_ns, what);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic check_configuration();
    helper(DO_CHECK, CHECK_CONFIG, 0, 0.0, "");
  endtask

  task automatic check_counters();
    helper(DO_CHECK, CHECK_COUNTERS, 0, 0.0, "");
  endtask

  task automatic check_status();
    helper(DO_CHECK, CHECK_STATUS, 0, 0.0, "");
  endtask

  task automatic check_interrupts();
    helper(DO_CHECK, CHECK_IRQ, 0, 0.0, "");
  endtask

  task automatic check_everything();
    helper(DO_CHECK, CHECK_ALL, 0, 0.0, "");
  endtask

  task automatic close_epoch(real timeout_ns);
    helper(DO_CLOSE, 0, 0, timeout_ns, "");
  endtask

  task automatic stop_traffic();
    helper(DO_STOP, 0, 0, 0.0, "");
  endtask

  task automatic drain(real timeout_ns);
    helper(DO_DRAIN, 0, 0, timeout_ns, "");
  endtask

  task automatic fill_epoch(int lines, int posted);
    helper(DO_FILL, lines, posted, 0.0, "");
  endtask

  task automatic final_checks();
    helper(DO_FINAL, 0, 0, 0.0, "");
  endtask

  task automatic expect_still_draining(logic [7:0] epoch, string what);
    helper(DO_DRAINING, int'(epoch), 0, 0.0, what);
  endtask

  task automatic start_traffic(int rate, int close_min, int close_max, int writes_rate, int ready_rate);
    cap_mode        = CAP_MIX;
    cap_kind        = -1;
    cap_rate        = rate;
    lines_left      = -1;
    close_every_min = close_min;
    close_every_max = close_max;
    close_target    = lines_in_epoch + $urandom_range(close_max, close_min);
    io_rate         = writes_rate;
    io_gap          = 10;
    io_writes_left  = -1;
    out_ready_rate  = ready_rate;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  always @(negedge rst_core_n) begin
    core_reset_fall();
  end

  always @(posedge rst_core_n) begin
    if (!bringing_up) begin
      session_used[core_session] = 1'b1;
      old_session                = core_session;
      reg_session                = reg_session + 8'd1;
      core_session               = reg_session;
      session_time               = $realtime;
    end
  end

  // SESSION takes the core's session back from the first status copy
  always @(negedge presetn) begin
    if (!bringing_up) begin
      reg_hold         = 1'b0;
      reg_flush        = 8'd64;
      reg_ack_timeout  = 16'd2048;
      reg_session      = core_session;
      irq_enable       = 3'd0;
      irq_enable_cycle = pclk_cycle;
      expect_irq       = 3'd0;
    end
  end

  function automatic void core_reset_fall();
    for (int epoch = 0; epoch < 256; epoch++) begin
      clear_epoch(epoch);
    end
    open_epoch      = 8'd0;
    draining        = 1'b0;
    accepted_valid  = 1'b0;
    epochs_opened   = 1;
    log_held        = 0;
    beats_logged    = 0;
    beats_taken     = 0;
    freed_times.delete();
    freed_beats.delete();
    writes.delete();
    wrap_backlog    = 0;
    guard_on        = 1'b0;
    write_open      = 1'b0;
    out_beat        = 0;
    head_shown      = 1'b0;
    out_hold        = 1'b0;
    io_ready_budget = 0;
    measure_pending = 1'b0;
    clear_counts();
    stream_epoch    = 8'd0;
    stream_offset   = 0;
    last_valid      = 1'b0;
    parser_skip     = 1'b1;
    message_queue.delete();
    message_due.delete();
    close_wanted    = 0;
    close_raised    = 0;
    closes_accepted = 0;
    lines_in_epoch  = 0;
    close_target    = (close_every_max > 0) ? $urandom_range(close_every_max, close_every_min) : 0;
    core_resets++;
  endfunction

  // Reset release, away from clock edges
  task automatic release_after(input int domain);
    case (domain)
      0: begin @(posedge clk_core); #0.2; rst_core_n = 1'b1; end
      1: begin @(posedge clk_tx);   #0.2; rst_tx_n   = 1'b1; end
      2: begin @(posedge clk_ack);  #0.2; rst_ack_n  = 1'b1; end
      default: begin @(posedge pclk); #1.0; presetn = 1'b1; end
    endcase
  endtask

  // ===========================================================================
  // Bring-up
  // ===========================================================================

  task automatic bring_up();
    logic [31:0] data;
    #30.3;
    presetn = 1'b1;
    #40.1;
    rst_core_n = 1'b1;
    #1.7;
    rst_tx_n = 1'b1;
    #2.9;
    rst_ack_n = 1'b1;
    wait_until(UNTIL_CAP_READY, 0, 2000.0, "cap_ready after the first reset");
    settle();
    read_register(REG_SESSION, data);
    reg_session  = data[7:0];
    core_session = data[7:0];
    old_session  = data[7:0];
    bringing_up  = 1'b0;
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    real load_start;
    strict       = 1'b1;
    busy_check   = 1'b1;
    ack_delay_ns = 12.0;
    write_register(REG_IRQ_ENABLE, 32'h1);

    link_arm   = 1'b1;
    load_start = $realtime;
    start_traffic(100, 120, 280, 6, 85);
    wait_ns(1500.0);
    full_start = $realtime;
    wait_ns(9000.0);
    full_end = $realtime;

    // Hub stops offering lines
    cap_mode = CAP_OFF;
    wait_until(UNTIL_LINES_SENT, 0, 5000.0, "the last line to be accepted");
    link_stop = 1'b1;
    note($sformatf("%0d lines, %0d closes, %0d posted writes in %0.0f ns", expect_lines,
                   closes_accepted, writes_accepted, $realtime - load_start));

    drain(15000.0);
    ack_noise = 1'b0;
    wait_ns(200.0);

    idle_start = $realtime;
    idle_watch = 1'b1;
    wait_ns(2200.0);
    idle_watch = 1'b0;
    idle_end   = $realtime;

    if (link_cycles == 0) begin
      fail("no frame flit in the throughput window");
    end else begin
      $display("FIGURE link_flits_per_cycle %0.4f", real'(link_flits) / real'(link_cycles));
    end
    if (release_samples == 0) begin
      fail("no acknowledgement found its epoch's write waiting");
    end
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);

    final_checks();
    check_everything();
    write_register(REG_IRQ_STATUS, 32'h7);
    check_interrupts();
  endtask

  // ---------------------------------------------------------------------------
  // Incompressible burst into an empty log
  // ---------------------------------------------------------------------------

  task automatic run_burst();
    real start;
    strict       = 1'b1;
    busy_check   = 1'b1;
    ack_delay_ns = 0.0;

    cap_mode        = CAP_MIX;
    cap_kind        = 8;
    cap_rate        = 100;
    lines_left      = -1;
    burst_counting  = 1'b1;
    start           = $realtime;
    wait_ns(100.0);
    while (cap_low_run < 40 && $realtime - start < 3000.0) begin
      @(posedge clk_core);
    end
    burst_counting = 1'b0;
    note($sformatf("%0d lines accepted back to back, %0d log beats free", burst_lines, LOG_BEATS - log_held));
    if (burst_lines < 550) begin
      fail($sformatf("only %0d lines accepted back to back from an empty log", burst_lines));
    end
    if (LOG_BEATS - log_held > 80) begin
      fail($sformatf("capture stalled with %0d log beats free", LOG_BEATS - log_held));
    end

    // Close into a full log
    close_epoch(40.0);
    note($sformatf("close accepted with %0d log beats free", LOG_BEATS - log_held));
    wait_until(UNTIL_NOT_DRAINING, 0, 8000.0, "the acknowledgement of the full epoch");
    wait_ns(1000.0);
    drain(10000.0);
    final_checks();
    check_everything();

    // Close alone with room left for one line and its end record only
    cap_mode   = CAP_MIX;
    cap_kind   = 8;
    lines_left = (LOG_BEATS - log_held - 6) / 5;
    wait_until(UNTIL_LINES_SENT, 0, 3000.0, "the raw lines");
    cap_kind   = 0;
    lines_left = LOG_BEATS - log_held - 6;
    wait_until(UNTIL_LINES_SENT, 0, 200.0, "the zero lines");
    cap_mode = CAP_OFF;
    wait_ns(50.0);
    if (LOG_BEATS - log_held != 6) begin
      fail($sformatf("%0d log beats free before the lone close, expected 6", LOG_BEATS - log_held));
    end
    close_epoch(200.0);
    wait_ns(50.0);
    cap_kind   = -1;
    lines_left = -1;
    drain(10000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Encodings and fit boundaries
  // ---------------------------------------------------------------------------

  task automatic run_encodings();
    int group;
    strict       = 1'b1;
    io_beats_max = 1;
    ack_delay_ns = 5.0;
    cap_rate     = 100;
    vector_next  = 0;
    group        = 0;
    while (vector_next < vector_count) begin
      wait_until(UNTIL_NOT_DRAINING, 0, 3000.0, "the previous epoch's acknowledgement");
      wait_until(UNTIL_CLOSE_READY, 0, 1000.0, "cap_close_ready");
      lines_left = 9;
      cap_mode   = CAP_VECTORS;
      case (group % 3)
        // Line and close together
        0: begin
          lines_left = 8;
          wait_until(UNTIL_LINES_SENT, 0, 2000.0, "the group's lines");
          wait_until(UNTIL_CLOSE_READY, 0, 1000.0, "cap_close_ready");
          if (vector_next < vector_count) begin
            close_with_line = 1'b1;
            lines_left      = 1;
            io_writes_left  = 1;
            io_start_now    = 1'b1;
            wait_until(UNTIL_CLOSED, closes_accepted + 1, 2000.0, "the close with the line");
          end else begin
            close_epoch(2000.0);
          end
        end
        // Close alone
        1: begin
          wait_until(UNTIL_LINES_SENT, 0, 2000.0, "the group's lines");
          close_epoch(2000.0);
        end
        // Close, then an empty epoch
        default: begin
          wait_until(UNTIL_LINES_SENT, 0, 2000.0, "the group's lines");
          close_epoch(2000.0);
          wait_until(UNTIL_NOT_DRAINING, 0, 3000.0, "the acknowledgement");
          close_epoch(2000.0);
        end
      endcase
      group++;
    end
    cap_mode = CAP_OFF;

    // Deltas just past each encoding's range, in epochs of up to 240 lines
    for (int code = 2; code <= 7; code++) begin
      for (int first = 0; first < edge_lines(code); first += 240) begin
        for (int index = first; index < first + 240 && index < edge_lines(code); index++) begin
          line_queue.push_back(edge_line(code, index));
        end
        lines_left = line_queue.size();
        cap_mode   = CAP_QUEUE;
        wait_until(UNTIL_LINES_SENT, 0, 3000.0, "the edge lines");
        cap_mode = CAP_OFF;
        close_epoch(5000.0);
      end
    end
    lines_left = -1;
    note($sformatf("%0d vectors in %0d groups, %0d closes with a line, %0d alone, %0d with a posted write",
                   vector_next, group, same_cycle_close, lone_close, write_closes));
    if (write_closes < group / 3) begin
      fail($sformatf("only %0d closes were accepted together with a posted write", write_closes));
    end
    if (same_cycle_close < group / 3) begin
      fail($sformatf("only %0d of %0d closes were accepted together with a line", same_cycle_close, group / 3));
    end
    for (int code = 0; code < 9; code++) begin
      if (code_count[code] == 0) begin
        fail($sformatf("no line of encoding %0d was sent", code));
      end
    end
    drain(5000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic run_rst_core();
    logic [31:0] data;
    logic [7:0]  session_before;
    logic [7:0]  lost_epoch;
    int          rewinds;
    int          together;
    real         accepted;
    real         latency;
    real         flush_ns;
    strict       = 1'b1;
    ack_delay_ns = 30.0;
    write_register(REG_FLUSH, 32'd200);
    write_register(REG_ACK_TIMEOUT, 32'd3000);
    write_register(REG_IRQ_ENABLE, 32'h7);
    write_register(REG_SESSION, 32'h5C);
    session_before = core_session;
    settle();
    check_configuration();
    check_status();

    start_traffic(60, 50, 70, 10, 70);
    wait_ns(2500.0);

    // Hold the next acknowledgement back, so that nothing is acknowledged
    // between the clear of IRQ_STATUS and the reset
    wait_until(UNTIL_NOT_DRAINING, 0, 3000.0, "the draining epoch's acknowledgement");
    ack_delay_ns = 20000.0;
    close_epoch(3000.0);
    wait_ns(400.0);
    write_register(REG_IRQ_STATUS, 32'h7);
    wait_until(UNTIL_MID_FRAME, 0, 2000.0, "a frame in progress");
    if (writes.size() == 0) begin
      note("no posted write held at the reset");
    end
    if (!draining) begin
      fail("no epoch draining at the core reset");
    end
    lost_epoch = draining_epoch;
    #0.37;
    rst_core_n = 1'b0;
    note($sformatf("core reset with %0d writes held and epoch %0d draining", writes.size(), draining_epoch));
    cap_rate        = 100;
    lines_left      = cap_valid ? 0 : 1;
    close_every_max = 0;
    io_writes_left  = 0;
    wait_ns(180.0);

    // Accesses in the first cycle
    release_after(0);
    io_writes_left = 1;
    io_start_now   = 1'b1;
    ack_delay_ns   = 30.0;
    read_register(REG_ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %h after the core reset", data));
    end
    wait_until(UNTIL_LINES_SENT, 0, 400.0, "the line offered across the reset");
    accepted = last_line_time;

    // FLUSH resent to the core
    probe_armed = 1'b1;
    wait_until(UNTIL_PROBE, 0, 1000.0, "the flush of the first line after the reset");
    latency  = probe_time - accepted;
    flush_ns = 200.0 * core_period_ns;
    if (latency < flush_ns || latency > flush_ns + 60.0) begin
      fail($sformatf("first frame after the core reset left %0.1f ns after its line, FLUSH is %0.1f ns",
                     latency, flush_ns));
    end
    wait_until(UNTIL_WRITES_SENT, 0, 400.0, "the posted write offered after the reset");
    settle();
    if (reg_session != 8'h5D || core_session != 8'h5D) begin
      fail("session model did not advance from the written value");
    end
    check_everything();

    // Old session ignored, also for the epoch that drained at the reset
    ack_auto = 1'b0;
    close_epoch(400.0);
    wait_until(UNTIL_EPOCH_HELD, 0, 2000.0, "epoch 0 at the backup");
    send_message(make_message(lost_epoch, session_before, ACK_GOOD), $realtime);
    send_message(make_message(8'd0, session_before, ACK_GOOD), $realtime);
    wait_ns(300.0);
    settle();
    check_everything();
    send_message(make_message(8'd0, core_session, ACK_GOOD), $realtime);
    wait_until(UNTIL_NOT_DRAINING, 0, 500.0, "the acknowledgement of epoch 0");
    ack_auto = 1'b1;

    start_traffic(80, 40, 80, 8, 80);
    wait_ns(2000.0);
    drain(8000.0);
    final_checks();
    check_everything();

    // Epoch 0 of a new session lost on the link, epoch 1 arriving first
    strict = 1'b0;
    write_register(REG_ACK_TIMEOUT, 32'd400);
    #0.41;
    rst_core_n = 1'b0;
    wait_ns(60.0);
    release_after(0);
    wait_until(UNTIL_CAP_READY, 0, 1000.0, "cap_ready after the second core reset");
    rewinds           = overdue_rewinds;
    lose_epoch        = 8'd0;
    lose_until_rewind = 1'b1;
    fill_epoch(12, 3);
    close_epoch(500.0);
    fill_epoch(30, 3);
    wait_until(UNTIL_NOT_DRAINING, 0, 3000.0, "the acknowledgement of epoch 0 after its resend");
    if (overdue_rewinds == rewinds || lose_until_rewind) begin
      fail("epoch 0 of the new session was acknowledged without an overdue resend");
    end
    if (held[1] == 0) begin
      fail("no beat of epoch 1 reached the backup before epoch 0 was acknowledged");
    end
    drain(6000.0);
    final_checks();
    check_everything();

    // First close after a core reset, taken with a raw line behind a held
    // partial frame. Nine beats then wait, six of them in the closing record.
    write_register(REG_FLUSH, 32'd0);
    #0.43;
    rst_core_n = 1'b0;
    wait_ns(60.0);
    release_after(0);
    wait_until(UNTIL_CAP_READY, 0, 1000.0, "cap_ready after the third core reset");
    cap_mode   = CAP_MIX;
    cap_kind   = 3;
    lines_left = 1;
    wait_until(UNTIL_LINES_SENT, 0, 200.0, "the held line");
    wait_ns(300.0);
    together        = same_cycle_close;
    cap_kind        = 8;
    close_with_line = 1'b1;
    lines_left      = 1;
    wait_until(UNTIL_CLOSED, 1, 500.0, "the close with the raw line");
    if (same_cycle_close == together) begin
      fail("the raw line and the first close after the core reset were not accepted together");
    end
    cap_mode   = CAP_OFF;
    cap_kind   = -1;
    lines_left = -1;
    drain(4000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Transmit reset in mid-frame
  // ---------------------------------------------------------------------------

  task automatic run_rst_tx();
    int         lines_before;
    int         beats_before;
    int         resent_before;
    int         restarts_before;
    logic [7:0] cut_epoch;
    strict       = 1'b0;
    ack_delay_ns = 20.0;
    start_traffic(15, 40, 60, 8, 80);
    wait_ns(2000.0);

    // Draining epoch with a backlog on the link
    close_every_max = 0;
    wait_until(UNTIL_NOT_DRAINING, 0, 3000.0, "the draining epoch's acknowledgement");
    cap_kind = 8;
    cap_rate = 100;
    wait_ns(250.0);
    close_epoch(500.0);
    cap_kind  = -1;
    io_rate   = 60;
    cut_epoch = draining_epoch;
    wait_until(UNTIL_MID_DRAINING, 0, 2000.0, "a frame of the draining epoch in progress");

    #0.1;
    rst_tx_n        = 1'b0;
    lines_before    = lines_during;
    beats_before    = beats_during;
    resent_before   = duplicates;
    restarts_before = restart_frames;
    note($sformatf("transmit reset in flit %0d of a frame of epoch %0d, %0d of its %0d beats held",
                   frame_index, cut_epoch, held[cut_epoch], end_offset[cut_epoch] + 1));
    wait_ns(14.0);
    release_after(1);
    io_start_now = 1'b1;
    if (lines_during == lines_before || beats_during == beats_before) begin
      fail("capture or posted-write port stopped during the transmit reset");
    end
    repeat (4) @(posedge clk_core);
    start_traffic(15, 40, 60, 8, 80);
    wait_ns(2000.0);
    if (cut_frames == 0) begin
      fail("the transmit reset cut no frame");
    end
    if (restart_frames == restarts_before || duplicates == resent_before) begin
      fail($sformatf("no resend of epoch %0d after the transmit reset", cut_epoch));
    end
    if (draining && draining_epoch == cut_epoch) begin
      fail($sformatf("epoch %0d not acknowledged 2 us after the transmit reset", cut_epoch));
    end

    // TX_HOLD resent after the reset
    stop_traffic();
    wait_until(UNTIL_NOT_DRAINING, 0, 4000.0, "the draining epoch's acknowledgement");
    write_register(REG_CTRL, 32'h1);
    wait_ns(200.0);
    @(posedge clk_tx);
    #0.3;
    rst_tx_n = 1'b0;
    wait_ns(10.0);
    release_after(1);
    wait_ns(300.0);
    hold_watch = 1'b1;
    start_traffic(60, 1000, 1000, 5, 90);
    wait_ns(800.0);
    hold_watch = 1'b0;
    cap_mode   = CAP_OFF;
    write_register(REG_CTRL, 32'h0);
    start_traffic(15, 40, 60, 8, 80);
    wait_ns(1500.0);
    drain(8000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Return-lane reset in mid-message
  // ---------------------------------------------------------------------------

  task automatic run_rst_ack();
    logic [7:0] lost_epoch;
    strict       = 1'b0;
    ack_delay_ns = 10.0;
    write_register(REG_ACK_TIMEOUT, 32'd400);
    write_register(REG_IRQ_ENABLE, 32'h2);
    start_traffic(40, 30, 40, 10, 80);
    wait_ns(1500.0);

    cut_armed = 1'b1;
    wait_until(UNTIL_CUT_DONE, 0, 3000.0, "an acknowledgement to cut");
    lost_epoch = draining_epoch;
    note($sformatf("return-lane reset in the acknowledgement of epoch %0d", lost_epoch));

    // Message dropped after the reset
    repeat (4) @(posedge clk_ack);
    #0.2;
    rst_ack_n = 1'b1;
    message_queue.push_front(make_message(lost_epoch, core_session, ACK_GOOD));
    message_due.push_front($realtime);

    wait_until(UNTIL_NOT_DRAINING, 0, 4000.0, "the resend and acknowledgement of the lost epoch");
    if (overdue_rewinds == 0) begin
      fail($sformatf("epoch %0d was not resent", lost_epoch));
    end
    wait_ns(1000.0);
    drain(8000.0);
    final_checks();
    check_everything();

    // Return-lane noise
    send_message(make_message(open_epoch, core_session, ACK_BAD_CHECK), $realtime);
    send_message(make_message(open_epoch, core_session, ACK_BAD_FRAME), $realtime);
    send_message(make_message(open_epoch + 8'd40, core_session, ACK_GOOD), $realtime);
    send_message(make_message(lost_epoch, core_session ^ 8'h01, ACK_GOOD), $realtime);
    send_message(make_message(open_epoch - 8'd1, core_session, ACK_GOOD), $realtime);
    wait_ns(200.0);
    settle();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // APB reset in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic run_rst_apb();
    logic [31:0] data;
    logic [7:0]  held_session;
    logic        error;
    int          closes_before;
    int          lines_before;
    strict       = 1'b1;
    ack_delay_ns = 20.0;
    drain(1000.0);
    write_register(REG_FLUSH, 32'd90);
    write_register(REG_ACK_TIMEOUT, 32'd2500);
    write_register(REG_IRQ_ENABLE, 32'h7);
    settle();
    check_configuration();
    check_status();

    start_traffic(50, 40, 60, 8, 80);
    wait_ns(1500.0);
    #0.9;
    presetn       = 1'b0;
    closes_before = closes_accepted;
    lines_before  = expect_lines;

    // Engine runs during presetn
    wait_ns(1500.0);
    drain(8000.0);
    if (closes_accepted == closes_before || expect_lines == lines_before) begin
      fail("the engine stopped while presetn was low");
    end

    // Access in the first cycle: STATUS holds its reset value until the
    // first copy from the core arrives, which carries the core's session
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_call(APB_RAW, REG_STATUS, 32'd0, "");
    data  = apb_reply_data;
    error = apb_reply_error;
    if (error || (data != 32'd0 && data != status_word())) begin
      fail($sformatf("first read after presetn gave STATUS %h, pslverr %b", data, error));
    end
    expect_register(REG_FLUSH, 32'd64, "FLUSH");
    settle();
    clear_counts();
    check_everything();

    start_traffic(50, 40, 60, 8, 80);
    wait_ns(1500.0);
    drain(8000.0);
    final_checks();
    check_everything();

    // A later core reset moves past the core's session
    #3.3;
    rst_core_n = 1'b0;
    wait_ns(50.0);
    release_after(0);
    wait_until(UNTIL_CAP_READY, 0, 1000.0, "cap_ready after the core reset");

    // Acknowledgement of epoch 0 held back across presetn and a core reset
    ack_auto     = 1'b0;
    held_session = core_session;
    fill_epoch(10, 3);
    close_epoch(500.0);
    wait_until(UNTIL_EPOCH_HELD, 0, 2000.0, "epoch 0 at the backup");
    @(posedge pclk);
    #2.1;
    presetn = 1'b0;
    wait_ns(40.0);
    release_after(3);

    // Read set up in the cycle after the APB logic leaves reset, before or
    // after the first status copy
    wait (apb_sync2);
    apb_call(APB_RAW, REG_STATUS, 32'd0, "");
    if (apb_reply_error || (apb_reply_data != 32'd0 && apb_reply_data != status_word())) begin
      fail($sformatf("STATUS read as the APB logic left reset gave %h, expected 0 or %h",
                     apb_reply_data, status_word()));
    end
    settle();
    clear_counts();
    write_register(REG_IRQ_ENABLE, 32'h7);
    check_everything();

    #1.3;
    rst_core_n = 1'b0;
    wait_ns(50.0);
    release_after(0);
    wait_until(UNTIL_CAP_READY, 0, 1000.0, "cap_ready after the core reset");
    settle();
    read_register(REG_STATUS, data);
    if (session_used[data[23:16]]) begin
      fail($sformatf("the core reset after presetn gave session %0d, used before", data[23:16]));
    end
    fill_epoch(10, 3);
    close_epoch(500.0);
    wait_until(UNTIL_EPOCH_HELD, 0, 2000.0, "epoch 0 of the new session at the backup");
    send_message(make_message(8'd0, held_session, ACK_GOOD), $realtime);
    wait_ns(300.0);
    settle();
    check_everything();
    send_message(make_message(8'd0, core_session, ACK_GOOD), $realtime);
    wait_until(UNTIL_NOT_DRAINING, 0, 500.0, "the acknowledgement of the new epoch 0");
    ack_auto = 1'b1;

    start_traffic(50, 40, 60, 8, 80);
    wait_ns(800.0);
    drain(6000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Faults on the return lane and the link
  // ---------------------------------------------------------------------------

  task automatic run_ack_faults();
    logic [7:0] epoch;
    int         rewinds;
    int         lost;
    strict         = 1'b0;
    ack_auto       = 1'b0;
    out_ready_rate = 100;
    write_register(REG_ACK_TIMEOUT, 32'd6000);
    write_register(REG_IRQ_ENABLE, 32'h7);

    fill_epoch(20, 6);
    epoch = open_epoch;
    close_epoch(200.0);
    wait_until(UNTIL_EPOCH_HELD, epoch, 2000.0, "the epoch at the backup");

    send_message(make_message(epoch, core_session, ACK_BAD_CHECK), $realtime);
    expect_still_draining(epoch, "a bad check byte");
    check_interrupts();
    write_register(REG_IRQ_STATUS, 32'h4);
    check_interrupts();

    send_message(make_message(epoch, core_session, ACK_BAD_TYPE), $realtime);
    send_message(make_message(epoch, core_session, ACK_BAD_FRAME), $realtime);
    expect_still_draining(epoch, "a bad type and a frame bit on beat 2");

    send_message(make_message(epoch, core_session ^ 8'h80, ACK_GOOD), $realtime);
    send_message(make_message(epoch + 8'd9, core_session ^ 8'h55, ACK_GOOD), $realtime);
    expect_still_draining(epoch, "acknowledgements of another session");

    send_message(make_message(epoch + 8'd7, core_session, ACK_GOOD), $realtime);
    expect_still_draining(epoch, "an unexpected epoch");
    check_interrupts();

    send_message(make_message(epoch, core_session, ACK_GOOD), $realtime);
    wait_until(UNTIL_DRAINED, 0, 2000.0, "the acknowledgement to take effect");
    settle();
    check_everything();

    // Repeated acknowledgement
    send_message(make_message(epoch, core_session, ACK_GOOD), $realtime);
    wait_ns(200.0);
    settle();
    check_counters();
    check_status();

    // Early acknowledgement
    write_register(REG_CTRL, 32'h1);
    wait_ns(150.0);
    hold_watch = 1'b1;
    fill_epoch(12, 4);
    epoch = open_epoch;
    close_epoch(200.0);
    wait_ns(200.0);
    send_message(make_message(epoch, core_session, ACK_GOOD), $realtime);
    wait_ns(400.0);
    settle();
    check_counters();
    check_status();
    hold_watch = 1'b0;
    write_register(REG_CTRL, 32'h0);
    wait_until(UNTIL_DRAINED, 0, 3000.0, "the held acknowledgement to take effect");
    settle();
    check_everything();

    // Faults recovered by resend
    write_register(REG_ACK_TIMEOUT, 32'd500);
    ack_auto = 1'b1;
    for (int fault = 0; fault < 7; fault++) begin
      rewinds = overdue_rewinds;
      lost    = gaps;
      case (fault)
        0:       drop_end_frames    = 1;
        1:       corrupt_end_frames = 1;
        2:       skip_acks          = 1;
        // Acknowledgement during the resend
        3: begin
          skip_acks     = 1;
          ack_on_rewind = 1'b1;
        end
        4:       bad_check_acks     = 1;
        5:       drop_middle_frames = 1;
        default: skip_acks          = 1;
      endcase
      fill_epoch((fault == 3) ? 60 : (fault == 6) ? 80 : 15, 3);
      epoch = open_epoch;
      if (fault == 3) begin
        cap_mode   = CAP_MIX;
        cap_rate   = 20;
        lines_left = -1;
      end
      close_epoch(200.0);
      if (fault == 3) begin
        wait_until(UNTIL_NOT_DRAINING, 0, 3000.0, "the acknowledgement during the resend");
        wait_ns(300.0);
        cap_mode = CAP_OFF;
      end

      // Acknowledgement while TX_HOLD stalls the resend
      if (fault == 6) begin
        wait_until(UNTIL_RESENT, rewinds + 1, 3000.0, "the overdue resend");
        write_register(REG_CTRL, 32'h1);
        wait_ns(100.0);
        send_message(make_message(epoch, core_session, ACK_GOOD), $realtime);
        wait_ns(100.0);
        write_register(REG_CTRL, 32'h0);
      end
      wait_until(UNTIL_DRAINED, 0, 3000.0, "the overdue resend and its acknowledgement");
      if (overdue_rewinds != rewinds + 1) begin
        fail($sformatf("fault %0d gave %0d overdue resends, expected one", fault, overdue_rewinds - rewinds));
      end
      if (fault == 5 && gaps == lost) begin
        fail("no frame after the lost one was dropped for its gap");
      end
    end
    settle();
    check_everything();
    write_register(REG_IRQ_STATUS, 32'h1);
    check_interrupts();
    write_register(REG_IRQ_STATUS, 32'h6);
    check_interrupts();

    // Repeat and the draining epoch's acknowledgement back to back
    ack_auto = 1'b0;
    fill_epoch(10, 3);
    epoch = open_epoch;
    close_epoch(200.0);
    wait_until(UNTIL_EPOCH_HELD, epoch, 2000.0, "the epoch at the backup");
    send_message(make_message(epoch - 8'd1, core_session, ACK_GOOD), $realtime);
    send_message(make_message(epoch, core_session, ACK_GOOD), $realtime);
    wait_until(UNTIL_DRAINED, 0, 2000.0, "the acknowledgement behind the repeat");
    settle();
    check_everything();
    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // Release across several acknowledged epochs
  // ---------------------------------------------------------------------------

  task automatic run_release();
    logic [7:0]  first;
    logic [31:0] data;
    int          closes;
    strict       = 1'b1;
    busy_check   = 1'b0;
    ack_delay_ns = 10.0;
    out_ready_rate = 100;

    // Three epochs in the store
    io_gap = 10;
    fill_epoch(40, 200);
    out_ready_rate = 20;
    close_epoch(500.0);
    for (int k = 0; k < 2; k++) begin
      wait_until(UNTIL_NOT_DRAINING, 0, 2000.0, "the acknowledgement");
      fill_epoch(6, 12);
      close_epoch(500.0);
    end
    wait_until(UNTIL_NOT_DRAINING, 0, 2000.0, "the acknowledgement");
    fill_epoch(4, 10);
    note($sformatf("posted writes of %0d epochs held at once", most_tags));
    if (most_tags < 4) begin
      fail($sformatf("posted writes of only %0d epochs were held at once", most_tags));
    end
    wait_ns(500.0);
    drain(6000.0);

    // Full store
    out_ready_rate = 100;
    io_rate        = 100;
    io_gap         = 0;
    io_writes_left = STORE_WRITES + 1;
    wait_until(UNTIL_WRITES_HELD, writes_accepted + STORE_WRITES, 3000.0, "256 posted writes");
    repeat (300) @(posedge clk_core);
    if (!io_busy || store_count() != STORE_WRITES) begin
      fail($sformatf("%0d writes held, a further write is offered %b", store_count(), io_busy));
    end
    settle();
    expect_register(REG_OCCUPANCY, {7'd0, 9'(STORE_WRITES), 4'd0, 12'(log_held)}, "OCCUPANCY");
    close_epoch(500.0);
    wait_until(UNTIL_WRITES_SENT, 0, 3000.0, "the write that waited for room");
    drain(3000.0);

    // Close held by old tags
    out_ready_rate = 0;
    io_beats_max   = 1;
    io_writes_left = 3;
    io_rate        = 100;
    wait_until(UNTIL_WRITES_SENT, 0, 200.0, "three posted writes");
    io_writes_left = -1;
    io_rate        = 0;
    io_beats_max   = 4;
    first          = open_epoch;
    ack_delay_ns   = 0.0;
    closes         = 0;
    while (8'(open_epoch - first) < 8'd127 && error_count == 0) begin
      close_epoch(600.0);
      closes++;
      if (closes % 16 == 8) begin
        io_writes_left = 1;
        io_start_now   = 1'b1;
        wait_until(UNTIL_WRITES_SENT, 0, 200.0, "a posted write of a later epoch");
        io_writes_left = -1;
      end
    end
    close_wanted++;
    wait_ns(800.0);
    read_register(REG_STATUS, data);
    if (data[7:0] != 8'(first + 8'd127)) begin
      fail($sformatf("a close was accepted with posted writes 127 epochs behind, STATUS %h", data));
    end
    out_ready_rate = 100;
    wait_until(UNTIL_CLOSED, closes_accepted + 1, 1000.0, "the close after the old writes left");
    drain(3000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  task automatic measure_flush(output real latency);
    real accepted;
    wait_ns(100.0);
    cap_mode    = CAP_MIX;
    cap_kind    = 2;
    lines_left  = 1;
    probe_armed = 1'b1;
    wait_until(UNTIL_LINES_SENT, 0, 200.0, "one line");
    accepted = last_line_time;
    wait_until(UNTIL_PROBE, 0, 1000.0, "the flushed frame");
    latency    = probe_time - accepted;
    cap_mode   = CAP_OFF;
    cap_kind   = -1;
    lines_left = -1;
    wait_ns(50.0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped [7];
    real         short_wait;
    real         long_wait;
    real         default_wait;
    strict       = 1'b1;
    ack_delay_ns = 10.0;

    // Reset values
    if (reg_session != 8'd1) begin
      fail($sformatf("SESSION is %0d after the first core reset, expected 1", reg_session));
    end
    check_everything();

    // Unmapped and read-only addresses
    unmapped = '{12'h040, 12'h044, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      read_register(unmapped[k], data);
      write_register(unmapped[k], 32'hFFFF_FFFF);
    end
    for (logic [11:0] address = REG_STATUS; address <= REG_FRAMES; address += 12'd4) begin
      write_register(address, 32'hFFFF_FFFF);
    end
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID");
    settle();
    check_everything();

    // Read and write
    write_register(REG_FLUSH, 32'hFFFF_FFFF);
    write_register(REG_ACK_TIMEOUT, 32'hFFFF_FFFF);
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    check_configuration();
    write_register(REG_FLUSH, 32'h5A);
    write_register(REG_ACK_TIMEOUT, 32'h1234);
    write_register(REG_IRQ_ENABLE, 32'h5);
    write_register(REG_CTRL, 32'hFFFF_FFFD);
    check_configuration();
    write_register(REG_CTRL, 32'h0);
    write_register(REG_FLUSH, 32'd64);
    write_register(REG_ACK_TIMEOUT, 32'd2048);
    write_register(REG_IRQ_ENABLE, 32'h0);
    check_configuration();

    // Partial frame flush
    measure_flush(default_wait);
    write_register(REG_FLUSH, 32'd20);
    measure_flush(short_wait);
    write_register(REG_FLUSH, 32'd180);
    measure_flush(long_wait);
    note($sformatf("partial frame left after %0.1f, %0.1f and %0.1f ns with FLUSH 64, 20 and 180",
                   default_wait, short_wait, long_wait));
    if (short_wait < 20.0 * core_period_ns || long_wait < 180.0 * core_period_ns ||
        default_wait < 64.0 * core_period_ns) begin
      fail("a partial frame left before FLUSH cycles");
    end
    if (long_wait - short_wait < 156.0 * core_period_ns || long_wait - short_wait > 164.0 * core_period_ns ||
        default_wait - short_wait < 40.0 * core_period_ns || default_wait - short_wait > 48.0 * core_period_ns) begin
      fail("partial frame wait does not follow FLUSH");
    end
    write_register(REG_FLUSH, 32'd0);
    wait_ns(100.0);
    cap_mode    = CAP_MIX;
    cap_kind    = 3;
    lines_left  = 1;
    probe_armed = 1'b1;
    wait_ns(1500.0);
    if (!probe_armed) begin
      fail("a partial frame left with FLUSH 0");
    end
    close_epoch(200.0);
    wait_until(UNTIL_PROBE, 0, 500.0, "the frame of the closed epoch");
    cap_mode   = CAP_OFF;
    cap_kind   = -1;
    lines_left = -1;
    write_register(REG_FLUSH, 32'd64);
    drain(2000.0);

    // Transmit hold
    write_register(REG_CTRL, 32'h1);
    wait_ns(150.0);
    hold_watch = 1'b1;
    cap_mode   = CAP_MIX;
    cap_rate   = 100;
    lines_left = 30;
    wait_until(UNTIL_LINES_SENT, 0, 500.0, "the lines");
    lines_left = -1;
    cap_mode   = CAP_OFF;
    wait_ns(800.0);
    settle();
    check_counters();
    hold_watch = 1'b0;
    write_register(REG_CTRL, 32'h0);
    drain(3000.0);
    check_everything();
  endtask

  // Register run, second process
  task automatic run_registers_timeouts();
    int resend_start;

    // Acknowledgement timeout of 0
    write_register(REG_IRQ_STATUS, 32'h7);
    write_register(REG_ACK_TIMEOUT, 32'd0);
    ack_delay_ns = 2600.0;
    fill_epoch(10, 2);
    close_epoch(200.0);
    wait_until(UNTIL_DRAINED, 0, 4000.0, "the slow acknowledgement");
    settle();
    check_everything();

    // Acknowledgement timeout of 300
    strict = 1'b0;
    write_register(REG_ACK_TIMEOUT, 32'd300);
    ack_delay_ns = 700.0;
    resend_start = overdue_rewinds;
    fill_epoch(10, 2);
    close_epoch(200.0);
    wait_until(UNTIL_DRAINED, 0, 4000.0, "the acknowledgement after resends");
    if (overdue_rewinds - resend_start < 2) begin
      fail($sformatf("%0d overdue resends in 700 ns with ACK_TIMEOUT 300", overdue_rewinds - resend_start));
    end
    ack_delay_ns = 10.0;
    write_register(REG_ACK_TIMEOUT, 32'd2048);
    settle();
    check_everything();

    // PROTOCOL, IRQ_ENABLE, W1C and irq
    send_message(make_message(open_epoch, core_session, ACK_BAD_CHECK), $realtime);
    wait_ns(100.0);
    settle();
    check_interrupts();
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      write_register(REG_IRQ_ENABLE, 32'h1 << bit_index);
      check_interrupts();
    end
    write_register(REG_IRQ_STATUS, 32'h0);
    check_interrupts();
    write_register(REG_IRQ_STATUS, 32'h4);
    check_interrupts();
    write_register(REG_IRQ_ENABLE, 32'h7);
    check_interrupts();
    write_register(REG_IRQ_STATUS, 32'h2);
    check_interrupts();
    write_register(REG_IRQ_STATUS, 32'h1);
    check_interrupts();

    // Counter clear
    send_message(make_message(open_epoch + 8'd3, core_session, ACK_GOOD), $realtime);
    wait_ns(100.0);
    settle();
    check_counters();
    write_register(REG_IRQ_STATUS, 32'h7);
    write_register(REG_CTRL, 32'h2);
    settle();
    check_everything();

    // Traffic afterwards
    start_traffic(60, 30, 60, 8, 80);
    wait_ns(1500.0);
    drain(6000.0);
    final_checks();
    check_everything();

    // Session write, kept from the running core
    write_register(REG_SESSION, 32'hFFFF_FFA5);
    settle();
    check_configuration();
    check_status();
    start_traffic(60, 30, 60, 8, 80);
    wait_ns(800.0);
    drain(4000.0);
    final_checks();
    check_everything();
  endtask


  // ---------------------------------------------------------------------------
  // Close guard: a write left open, and a head fetch
  // ---------------------------------------------------------------------------

  task automatic run_close_guard();
    logic [31:0] data;
    logic [7:0]  first;
    int          target;
    strict         = 1'b1;
    busy_check     = 1'b0;
    ack_delay_ns   = 0.0;
    out_ready_rate = 100;

    // First beat of a two-beat write accepted with a close
    io_beats_min = 2;
    io_beats_max = 2;
    for (int attempt = 0; attempt < 4 && write_closes == 0; attempt++) begin
      wait_until(UNTIL_NOT_DRAINING, 0, 1000.0, "the draining epoch's acknowledgement");
      wait_until(UNTIL_CLOSE_READY, 0, 1000.0, "cap_close_ready");
      // A gap of 100 holds the second beat back until it is lowered
      wait_ns(0.2);
      io_gap         = 100;
      io_writes_left = 1;
      io_start_now   = 1'b1;
      close_wanted++;
      wait_until(UNTIL_WRITE_OPEN, 0, 200.0, "the first beat of the write");
      if (write_closes == 0) begin
        io_gap = 0;
        drain(3000.0);
      end
    end
    if (write_closes == 0) begin
      fail("no first beat was accepted together with a close");
    end
    first = writes[writes.size() - 1].tag;
    note($sformatf("write of epoch %0d left open after its first beat", first));

    // Closes without pause, cap_close_valid held high throughout
    target       = closes_accepted + 126;
    close_wanted = close_raised + 400;
    wait_until(UNTIL_CLOSED, target, 30000.0, "126 closes behind the open write");
    wait_ns(600.0);
    read_register(REG_STATUS, data);
    if (closes_accepted != target || data[7:0] != 8'(first + 8'd127) || data[8]) begin
      fail($sformatf("close accepted with the write of epoch %0d open 127 epochs behind, STATUS %h",
                     first, data));
    end

    // Last beat lets the next close in
    io_gap = 0;
    wait_until(UNTIL_CLOSED, target + 1, 500.0, "the close after the last beat");
    wait_until(UNTIL_STORE_EMPTY, 0, 500.0, "the release of the write");
    close_wanted = close_raised;
    wait_until(UNTIL_CLOSED, close_raised, 1000.0, "the last close offered");
    io_beats_min = 1;
    io_beats_max = 1;
    drain(3000.0);

    // Old writes held on io_out, acknowledgement taking effect as they leave
    out_ready_rate = 0;
    io_rate        = 100;
    io_writes_left = 3;
    wait_until(UNTIL_WRITES_SENT, 0, 200.0, "three posted writes");
    io_rate        = 0;
    io_writes_left = -1;
    first          = open_epoch;
    target         = closes_accepted + 126;
    close_wanted   = close_raised + 126;
    wait_until(UNTIL_CLOSED, target, 30000.0, "126 closes behind the old writes");
    wait_until(UNTIL_NOT_DRAINING, 0, 1000.0, "the acknowledgement of the 126th close");
    ack_delay_ns = 200.0;
    ready_on_ack = 1'b1;
    close_wanted = close_raised + 20;
    wait_until(UNTIL_CLOSED, target + 1, 1000.0, "the close that puts the writes 127 behind");
    while (writes.size() > 0 && error_count == 0) begin
      @(posedge clk_core);
      if (8'(open_epoch - first) > 8'd127) begin
        fail($sformatf("close accepted with a write of epoch %0d held, epoch %0d open", first, open_epoch));
      end
    end
    ack_delay_ns = 0.0;
    wait_until(UNTIL_CLOSED, target + 2, 1000.0, "a close after the old writes left");
    close_wanted = close_raised;
    wait_until(UNTIL_CLOSED, close_raised, 1000.0, "the last close offered");
    drain(3000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Epoch numbers past 255, writes and the close guard across the wrap
  // ---------------------------------------------------------------------------

  // The writes of epoch 160 are 127 behind when epoch 31 is open, so the
  // guard holds with the open epoch numerically below the oldest tag.
  localparam logic [7:0] WRAP_GUARD_TAG = 8'd160;
  localparam int         WRAP_HOLD_NS   = 800;

  task automatic wrap_close(string phase);
    int  target;
    real deadline;
    target   = closes_accepted + 1;
    deadline = $realtime + 1000.0;
    close_wanted++;
    while (closes_accepted < target) begin
      @(posedge clk_core);
      if ($realtime > deadline) begin
        fail($sformatf("%s: close of epoch %0d not accepted within 1000 ns (core cycle %0d), draining %b, oldest posted write %0d epochs behind; the guard holds only at 127",
                       phase, open_epoch, core_cycle, draining, oldest_behind()));
        break;
      end
    end
  endtask

  task automatic expect_wrap_status(logic [7:0] epoch, string where);
    logic [31:0] data;
    wait_until(UNTIL_NOT_DRAINING, 0, 1000.0, "the acknowledgement before a STATUS read");
    settle();
    read_register(REG_STATUS, data);
    if (data != status_word() || data[7:0] != epoch || data[8]) begin
      fail($sformatf("%s: STATUS reads %h (open epoch %0d, draining %b), expected %h (open epoch %0d, not draining), core cycle %0d",
                     where, data, data[7:0], data[8], status_word(), epoch, core_cycle));
    end
  endtask

  task automatic run_epoch_wrap();
    int          first_close;
    int unsigned first_ack;
    int unsigned first_write;
    int          first_release;
    int          first_wrap;
    int          first_guard;
    int          first_guard_wrap;
    int          held_closes;
    int          count;
    real         hold_start;
    strict         = 1'b1;
    busy_check     = 1'b0;
    ack_delay_ns   = 0.0;
    io_gap         = 0;
    io_beats_min   = 1;
    io_beats_max   = 4;
    out_ready_rate = 80;

    first_close   = closes_accepted;
    first_ack     = expect_acks;
    first_write   = writes_accepted;
    first_release = writes_released;
    first_wrap    = epoch_wraps;

    // Up to the guard tag, writes released after each acknowledgement
    count = 0;
    while ((open_epoch != WRAP_GUARD_TAG || count == 0) && error_count == 0) begin
      fill_epoch((count % 3 == 0) ? 3 : 0, (count % 2 == 0) ? 1 : 0);
      wrap_close("epochs before the guard tag");
      count++;
    end
    wait_until(UNTIL_NOT_DRAINING, 0, 1000.0, "the acknowledgement before the guard tag");
    wait_until(UNTIL_STORE_EMPTY, 0, 2000.0, "the release of the earlier writes");
    if (error_count > 0) begin
      return;
    end

    // Three one-beat writes of the guard tag, io_out held from here
    out_ready_rate = 0;
    io_beats_max   = 1;
    fill_epoch(2, 3);
    io_beats_max   = 4;
    note($sformatf("io_out held, three writes of epoch %0d", open_epoch));

    // One write in every epoch up to 127 behind, through the wrap
    while (8'(open_epoch - WRAP_GUARD_TAG) < 8'd127 && error_count == 0) begin
      wrap_close("epochs up to the guard");
      if (open_epoch == 8'd255) begin
        expect_wrap_status(8'd255, "before the wrap");
      end
      if (open_epoch == 8'd0) begin
        expect_wrap_status(8'd0, "after the wrap");
        note($sformatf("epoch 0 open, %0d posted writes of earlier epochs held", held_at_wrap));
      end
      fill_epoch((open_epoch % 4 == 0) ? 2 : 0, 1);
    end
    if (error_count > 0) begin
      return;
    end

    // Close held by the guard
    held_closes = closes_accepted;
    first_guard      = guard_cycles;
    first_guard_wrap = guard_wrap_cycles;
    hold_start       = $realtime;
    close_wanted++;
    wait_ns(real'(WRAP_HOLD_NS));
    if (closes_accepted != held_closes || open_epoch != 8'(WRAP_GUARD_TAG + 8'd127)) begin
      fail($sformatf("close accepted with writes of epoch %0d held: epoch %0d open, expected %0d; %0d closes in the hold",
                     WRAP_GUARD_TAG, open_epoch, 8'(WRAP_GUARD_TAG + 8'd127), closes_accepted - held_closes));
    end
    note($sformatf("close of epoch %0d held by the guard for %0d core cycles, %0d of them across the wrap",
                   open_epoch, guard_cycles - first_guard, guard_wrap_cycles - first_guard_wrap));
    if (guard_cycles - first_guard < 600) begin
      fail($sformatf("close guard held the close of epoch %0d for %0d core cycles in %0d ns, expected at least 600",
                     open_epoch, guard_cycles - first_guard, WRAP_HOLD_NS));
    end
    if (guard_wrap_cycles - first_guard_wrap < 600) begin
      fail($sformatf("close guard held across the wrap for %0d core cycles, expected at least 600 (open epoch below the oldest tag)",
                     guard_wrap_cycles - first_guard_wrap));
    end
    expect_wrap_status(8'(WRAP_GUARD_TAG + 8'd127), "close held by the guard");
    if (error_count > 0) begin
      return;
    end

    // Writes released in order, then the held close
    out_ready_rate = 100;
    wait_until(UNTIL_CLOSED, held_closes + 1, 2000.0, "the close held by the guard");
    if (guard_left_time < hold_start) begin
      fail($sformatf("close of epoch %0d accepted at %0.3f ns with no write of epoch %0d released",
                     8'(WRAP_GUARD_TAG + 8'd127), last_close_time, WRAP_GUARD_TAG));
    end else if (last_close_time - guard_left_time > 100.0) begin
      fail($sformatf("close accepted %0.1f ns after the last write of epoch %0d left, expected within 100 ns",
                     last_close_time - guard_left_time, WRAP_GUARD_TAG));
    end else begin
      note($sformatf("held close accepted %0.1f ns after the last write of epoch %0d left",
                     last_close_time - guard_left_time, WRAP_GUARD_TAG));
    end

    // Epochs after the wrap, writes released after each acknowledgement
    out_ready_rate = 70;
    for (int k = 0; k < 16 && error_count == 0; k++) begin
      fill_epoch((k % 2 == 0) ? 2 : 0, 1);
      wrap_close("epochs after the guard");
    end
    drain(6000.0);
    final_checks();
    check_everything();

    // Run totals
    note($sformatf("%0d closes, %0d acknowledgements, %0d wraps, %0d writes held across the wrap, %0d of %0d writes released",
                   closes_accepted - first_close, expect_acks - first_ack, epoch_wraps - first_wrap,
                   held_across_wrap, writes_released - first_release, writes_accepted - first_write));
    if (closes_accepted - first_close <= 256) begin
      fail($sformatf("%0d closes accepted, expected more than 256", closes_accepted - first_close));
    end
    if (expect_acks - first_ack <= 256) begin
      fail($sformatf("%0d acknowledgements took effect, expected more than 256", expect_acks - first_ack));
    end
    if (epoch_wraps - first_wrap < 1) begin
      fail("the open epoch never wrapped from 255 to 0");
    end
    if (held_at_wrap != 3 + 255 - int'(WRAP_GUARD_TAG)) begin
      fail($sformatf("%0d posted writes held when epoch 0 opened, expected %0d", held_at_wrap,
                     3 + 255 - int'(WRAP_GUARD_TAG)));
    end
    if (held_across_wrap != held_at_wrap) begin
      fail($sformatf("%0d of the %0d writes held at the wrap were released after it", held_across_wrap, held_at_wrap));
    end
    if (writes_released - first_release != int'(writes_accepted - first_write) || writes.size() != 0) begin
      fail($sformatf("%0d posted writes released, %0d accepted, %0d left in the reference",
                     writes_released - first_release, writes_accepted - first_write, writes.size()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // clk_ack starting after epoch 0 was closed
  // ---------------------------------------------------------------------------

  // ACK_TIMEOUT is 0 until the first acknowledgement, so that no overdue
  // resend moves a counter while clk_ack starts
  task automatic run_ack_clock_late();
    strict       = 1'b1;
    ack_auto     = 1'b0;
    ack_delay_ns = 10.0;
    write_register(REG_ACK_TIMEOUT, 32'd0);
    write_register(REG_IRQ_ENABLE, 32'h7);

    // Epoch 0 closed and sent, clk_ack still low
    fill_epoch(16, 5);
    close_epoch(200.0);
    wait_until(UNTIL_EPOCH_HELD, 0, 2000.0, "epoch 0 at the backup");
    wait_ns(100.0);
    settle();
    check_everything();

    // No message on the lane once clk_ack runs
    #0.37;
    ack_clock_held = 1'b0;
    note("clk_ack starts");
    wait_ns(400.0);
    settle();
    check_everything();
    if (writes.size() == 0) begin
      fail("no posted write of epoch 0 held when the acknowledgement is sent");
    end

    // First real acknowledgement
    send_message(make_message(8'd0, core_session, ACK_GOOD), $realtime);
    wait_until(UNTIL_DRAINED, 0, 2000.0, "the acknowledgement of epoch 0");
    settle();
    check_everything();

    ack_auto = 1'b1;
    write_register(REG_ACK_TIMEOUT, 32'd2048);
    start_traffic(60, 30, 60, 8, 80);
    wait_ns(1500.0);
    drain(6000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Shared steps of the reset tests
  // ---------------------------------------------------------------------------

  // Core reset of ordinary length, ended once the ports are ready again
  task automatic restart_core(string what);
    #0.29;
    rst_core_n = 1'b0;
    wait_ns(40.0);
    release_after(0);
    wait_until(UNTIL_CAP_READY, 0, 1000.0, what);
    settle();
  endtask

  task automatic read_sessions(output logic [7:0] core, output logic [7:0] register);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    core = data[23:16];
    read_register(REG_SESSION, data);
    register = data[7:0];
  endtask

  function automatic void expect_core_ports_low(string when);
    if (cap_ready) begin
      fail($sformatf("cap_ready high %s: the capture port accepts nothing while the core is in reset", when));
    end
    if (cap_close_ready) begin
      fail($sformatf("cap_close_ready high %s: the capture port accepts nothing while the core is in reset", when));
    end
    if (io_in_ready) begin
      fail($sformatf("io_in_ready high %s: the posted-write port accepts nothing while the core is in reset", when));
    end
    if (io_out_valid) begin
      fail($sformatf("io_out_valid high %s: no write is released while the core is in reset", when));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ready and valid outputs from the fall of a reset pin
  // ---------------------------------------------------------------------------

  // In this run the resets fall 10 ps after time zero, before any clock
  // edge. A reset flop in simulation acts only on an edge of its reset,
  // whereas real power-up holds the pins low from the start. The outputs
  // must then be low before the first clock edge, whatever state the
  // registers start in.
  initial begin : power_up_resets
    if ($test$plusargs("test=reset_outputs")) begin
      rst_core_n = 1'b1;
      rst_tx_n   = 1'b1;
      rst_ack_n  = 1'b1;
      presetn    = 1'b1;
      #0.01;
      rst_core_n = 1'b0;
      rst_tx_n   = 1'b0;
      rst_ack_n  = 1'b0;
      presetn    = 1'b0;
    end
  end

  initial begin : power_up_core_check
    int edges;
    #0.01;
    if (test_name == "reset_outputs") begin
      #0.04;
      expect_core_ports_low("at power-up, before the first clk_core edge");
      edges = 0;
      while (!rst_core_n) begin
        @(posedge clk_core);
        edges++;
        if (!rst_core_n) begin
          expect_core_ports_low($sformatf("at clk_core edge %0d of power-up with rst_core_n low", edges));
        end
      end
    end
  end

  initial begin : power_up_apb_check
    int edges;
    #0.05;
    if (test_name == "reset_outputs") begin
      if (pready) begin
        fail("pready high at power-up, before the first pclk edge: an APB access is held while the APB logic is in reset");
      end
      edges = 0;
      while (!presetn) begin
        @(posedge pclk);
        edges++;
        if (!presetn && pready) begin
          fail($sformatf("pready high at pclk edge %0d of power-up with presetn low: an APB access is held while the APB logic is in reset",
                         edges));
        end
      end
    end
  end

  task automatic run_reset_outputs();
    logic [31:0] data;
    real         deadline;
    bit          found;
    strict       = 1'b1;
    ack_delay_ns = 10.0;

    // Released write held on io_out, posted writes offered
    fill_epoch(6, 3);
    out_ready_rate = 0;
    close_epoch(200.0);
    wait_until(UNTIL_NOT_DRAINING, 0, 2000.0, "the acknowledgement of epoch 0");
    io_rate        = 100;
    io_gap         = 0;
    io_writes_left = -1;
    deadline       = $realtime + 500.0;
    found          = 1'b0;
    while (!found && $realtime < deadline) begin
      @(posedge clk_core);
      found = io_in_valid && io_in_ready && io_out_valid && cap_ready && cap_close_ready;
    end
    if (!found) begin
      fail("no clk_core edge with a posted-write beat accepted, a released beat offered and both capture readies high");
    end

    // Core reset between two clk_core edges
    #0.2;
    rst_core_n = 1'b0;
    note("rst_core_n falls 0.2 ns after a clk_core edge that accepted a posted-write beat");
    io_rate        = 0;
    out_ready_rate = 100;
    #0.05;
    expect_core_ports_low("0.05 ns after rst_core_n fell");
    #(core_period_ns - 0.35);
    expect_core_ports_low("just before the first clk_core edge after rst_core_n fell");
    @(posedge clk_core);
    expect_core_ports_low("at the first clk_core edge after rst_core_n fell");
    wait_ns(40.0);
    release_after(0);
    wait_until(UNTIL_CAP_READY, 0, 1000.0, "cap_ready after the core reset");
    settle();

    // APB write whose access edge follows the fall of presetn. The master
    // keeps the access until pready, so the write completes once the APB
    // logic has left reset and FLUSH then holds the written value.
    fork
      write_register(REG_FLUSH, 32'd90);
      begin
        wait (psel && !penable && pwrite);
        @(posedge pclk);
        #3.0;
        presetn = 1'b0;
        note("presetn falls between the setup and access edges of a write to FLUSH");
        #0.1;
        if (pready) begin
          fail("pready high 0.1 ns after presetn fell: an APB access is held while the APB logic is in reset");
        end
        @(posedge pclk);
        if (pready) begin
          fail("pready high at the access edge after presetn fell: the write to FLUSH completes while the APB logic is in reset");
        end
        repeat (2) @(posedge pclk);
        release_after(3);
      end
    join
    settle();
    clear_counts();
    read_register(REG_FLUSH, data);
    if (data != 32'd90) begin
      fail($sformatf("FLUSH reads %0d after a write held across presetn, expected 90: the held write must complete once the APB logic has left reset, not be lost in reset",
                     data));
    end
    write_register(REG_FLUSH, 32'd64);

    // Traffic afterwards
    write_register(REG_IRQ_ENABLE, 32'h7);
    fill_epoch(20, 4);
    drain(3000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset shorter than a pclk cycle
  // ---------------------------------------------------------------------------

  // The configuration is sent only once the pclk domain has seen the core
  // reset end, two pclk edges or more after the pin rises, so a port that is
  // ready within two pclk cycles has not waited for it.
  task automatic short_core_reset(real width_ns, string what);
    logic [7:0] core;
    logic [7:0] register;
    real        rise;
    bit         early;
    @(posedge pclk);
    #3.0;
    rst_core_n = 1'b0;
    #(width_ns);
    rst_core_n = 1'b1;
    rise  = $realtime;
    early = 1'b0;
    while ($realtime - rise < 20.0 && !early) begin
      @(posedge clk_core);
      if (cap_ready || io_in_ready) begin
        early = 1'b1;
        fail($sformatf("cap_ready %b, io_in_ready %b %0.1f ns after a %0.1f ns core reset (%s): the ports stay not ready until the configuration with the new session has arrived",
                       cap_ready, io_in_ready, $realtime - rise, width_ns, what));
      end
    end
    wait_until(UNTIL_CAP_READY, 0, 1000.0, "cap_ready after the short core reset");
    settle();

    read_sessions(core, register);
    if (register != core_session) begin
      fail($sformatf("SESSION reads %0d after a %0.1f ns core reset (%s), expected %0d: SESSION advances by one when a core reset ends",
                     register, width_ns, what, core_session));
    end
    if (core != core_session) begin
      fail($sformatf("STATUS shows core session %0d after a %0.1f ns core reset (%s), expected %0d: the core restarts with the advanced SESSION",
                     core, width_ns, what, core_session));
    end

    // Frames of the new epoch 0
    fill_epoch(8, 0);
    close_epoch(300.0);
    wait_until(UNTIL_EPOCH_HELD, 0, 2000.0, "epoch 0 at the backup");
    if (last_frame_session != core_session) begin
      fail($sformatf("frames of epoch 0 after a %0.1f ns core reset (%s) carry session %0d, expected %0d: the restarted log runs in the new session",
                     width_ns, what, last_frame_session, core_session));
    end
  endtask

  task automatic run_core_pulse();
    strict       = 1'b0;
    ack_delay_ns = 10.0;

    // Pulses with either parity of configuration transfers. The reset
    // before each gives a known start, and the FLUSH write of the second
    // changes the parity whether or not a reset's resend counts.
    restart_core("cap_ready after the first core reset");
    short_core_reset(1.0, "no configuration write before it");
    restart_core("cap_ready after the second core reset");
    write_register(REG_FLUSH, 32'd64);
    settle();
    short_core_reset(1.0, "one configuration write before it");
    restart_core("cap_ready after the third core reset");
    drain(2000.0);

    // Short transmit resets after TX_HOLD was set, then cleared together
    // with a counter clear. A stale transmit word would hold the framer or
    // clear FRAME_COUNT again.
    write_register(REG_CTRL, 32'h1);
    wait_ns(100.0);
    write_register(REG_CTRL, 32'h2);
    settle();
    for (int pulse = 0; pulse < 2; pulse++) begin
      @(posedge pclk);
      #3.0;
      rst_tx_n = 1'b0;
      #1.0;
      rst_tx_n = 1'b1;
      busy_check = 1'b1;
      fill_epoch(30, 2);
      close_epoch(300.0);
      wait_until(UNTIL_NOT_DRAINING, 0, 2000.0, "an epoch sent after a 1 ns transmit reset, TX_HOLD clear");
      busy_check = 1'b0;
      settle();
      check_counters();
      write_register(REG_FLUSH, 32'd64);
      settle();
    end
    drain(3000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // TX_HOLD through transmit resets
  // ---------------------------------------------------------------------------

  task automatic run_hold_tx_reset();
    real widths [4];
    strict       = 1'b0;
    ack_delay_ns = 10.0;
    widths       = '{1.0, 4.0, 12.0, 30.0};
    restart_core("cap_ready after the core reset");

    // Log beats waiting behind TX_HOLD
    write_register(REG_CTRL, 32'h1);
    wait_ns(150.0);
    hold_watch = 1'b1;
    fill_epoch(40, 0);
    wait_ns(100.0);
    hold_watch = 1'b0;

    // Frame starts on the lanes around each transmit reset
    hold_frames = 0;
    hold_count  = 1'b1;
    for (int pulse = 0; pulse < 8; pulse++) begin
      @(posedge clk_tx);
      #0.3;
      rst_tx_n = 1'b0;
      #(widths[pulse % 4]);
      rst_tx_n = 1'b1;
      wait_ns(120.0);
    end
    hold_count = 1'b0;
    note($sformatf("%0d frames started over 8 transmit resets with TX_HOLD set", hold_frames));
    if (hold_frames > 0) begin
      fail($sformatf("%0d frames started in the 120 ns after 8 transmit resets while TX_HOLD was set: the framer starts no frame while TX_HOLD is set, and the transmit configuration is sent again after the reset",
                     hold_frames));
    end

    write_register(REG_CTRL, 32'h0);
    drain(3000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset soon after presetn
  // ---------------------------------------------------------------------------

  // Delays from the rise of presetn to the fall of rst_core_n. The pins do
  // not overlap, and the first delays come before the first status copy.
  task automatic run_preset_session();
    int         delays [6];
    logic [7:0] core;
    logic [7:0] register;
    logic [7:0] previous;
    strict       = 1'b0;
    ack_delay_ns = 10.0;
    delays       = '{25, 30, 36, 42, 48, 60};
    foreach (delays[k]) begin
      write_register(REG_SESSION, 32'd1);
      restart_core("cap_ready after the core reset to session 2");
      read_sessions(previous, register);
      if (previous != 8'd2) begin
        fail($sformatf("core session %0d after SESSION was written 1 and the core reset, expected 2", previous));
      end

      @(posedge pclk);
      #2.1;
      presetn = 1'b0;
      wait_ns(40.0);
      release_after(3);
      #(real'(delays[k]));
      rst_core_n = 1'b0;
      wait_ns(30.0);
      release_after(0);
      wait_until(UNTIL_CAP_READY, 0, 1000.0, "cap_ready after the core reset");
      settle();
      clear_counts();

      read_sessions(core, register);
      note($sformatf("core reset %0d ns after presetn rose: core session %0d, SESSION %0d", delays[k], core, register));
      if (core != core_session || register != core_session) begin
        fail($sformatf("core reset %0d ns after presetn rose gives core session %0d and SESSION %0d from session %0d, expected %0d: presetn alone keeps the session, so the next core reset moves past it",
                       delays[k], core, register, previous, core_session));
      end
    end
    drain(2000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Acknowledgement of session 0 just after a core reset
  // ---------------------------------------------------------------------------

  // The held acknowledgement's first beat is driven 0.5 ns after a clk_ack
  // edge, so the phase at which rst_core_n rises sets its start: 24.0 ns
  // after the rise with a phase of 1.5 ns, 25.3 ns with 0.2 ns.
  task automatic run_old_session_ack();
    logic [31:0] data;
    real         phases [2];
    real         rise;
    strict       = 1'b0;
    ack_delay_ns = 10.0;
    phases       = '{1.5, 0.2};
    foreach (phases[k]) begin
      // Core in session 0, epoch 0 held by the backup
      write_register(REG_SESSION, 32'd255);
      restart_core("cap_ready after the core reset to session 0");
      ack_auto = 1'b0;
      fill_epoch(10, 2);
      close_epoch(300.0);
      wait_until(UNTIL_EPOCH_HELD, 0, 2000.0, "epoch 0 of session 0 at the backup");
      write_register(REG_IRQ_STATUS, 32'h7);

      // 40 ns core reset, then the held acknowledgement
      @(posedge clk_ack);
      #(phases[k]);
      rst_core_n = 1'b0;
      repeat (16) @(posedge clk_ack);
      #(phases[k]);
      rst_core_n = 1'b1;
      rise = $realtime;
      send_message(make_message(8'd0, 8'd0, ACK_GOOD), rise + 23.5);
      wait (message_beat >= 0);
      note($sformatf("acknowledgement of epoch 0, session 0, starts %0.1f ns after rst_core_n rose", $realtime - rise));
      wait_ns(200.0);
      settle();

      // Every well-formed message counts in MESSAGE_COUNT, ignored or not,
      // and the core counters restarted with the reset, so it reads 1
      read_register(REG_UNEXPECTED, data);
      if (data != 32'd0) begin
        fail($sformatf("UNEXPECTED_COUNT reads %0d after an acknowledgement of the old session 0 arrived after the core reset: a message whose session differs from the core's is ignored",
                       data));
      end
      read_register(REG_IRQ_STATUS, data);
      if (data[IRQ_PROTOCOL]) begin
        fail("IRQ_STATUS.PROTOCOL set by an acknowledgement of the old session 0 after the core reset: a message of another session is ignored without a protocol error");
      end
      read_register(REG_MESSAGES, data);
      if (data != 32'd1) begin
        fail($sformatf("MESSAGE_COUNT reads %0d after one well-formed message following the core reset, expected 1", data));
      end
      write_register(REG_IRQ_STATUS, 32'h7);

      // Epoch 0 of the new session acknowledged after its own frames
      ack_auto = 1'b1;
      fill_epoch(10, 3);
      close_epoch(300.0);
      wait_until(UNTIL_NOT_DRAINING, 0, 2000.0, "the acknowledgement of epoch 0 of the new session");
    end

    // Traffic after a further reset, with every counter checked
    restart_core("cap_ready after the last core reset");
    fill_epoch(10, 3);
    drain(3000.0);
    final_checks();
    check_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Status copies after a long presetn
  // ---------------------------------------------------------------------------

  // The core closes an epoch and takes lines and posted writes while presetn
  // is low, then stays still for more than 12 pclk cycles before the release.
  // Every STATUS read after the release is either the reset value, before the
  // first copy, or the core's present status. A copy taken before presetn fell
  // would still show the old open epoch.
  task automatic run_preset_status();
    logic [31:0] previous;
    logic [31:0] data;
    real         fall;
    int          first;
    strict       = 1'b0;
    ack_delay_ns = 10.0;
    settle();
    read_register(REG_STATUS, previous);

    // Core status changed during a 1.5 us presetn
    @(posedge pclk);
    #2.1;
    presetn = 1'b0;
    fall    = $realtime;
    wait_ns(100.0);
    fill_epoch(12, 3);
    close_epoch(300.0);
    wait_until(UNTIL_NOT_DRAINING, 0, 2000.0, "the acknowledgement of the epoch closed during presetn");
    fill_epoch(6, 2);
    settle();
    if ($realtime - fall < 1500.0) begin
      wait_ns(1500.0 - ($realtime - fall));
    end
    if (status_word() == previous) begin
      fail($sformatf("the close during presetn left the core status at %h", previous));
    end
    release_after(3);

    // Back-to-back reads from the release
    first = -1;
    for (int k = 0; k < 16; k++) begin
      apb_call(APB_RAW, REG_STATUS, 32'd0, "");
      data = apb_reply_data;
      if (apb_reply_error) begin
        fail($sformatf("STATUS read %0d after presetn rose completed with pslverr", k));
      end else if (!data[10]) begin
        if (first >= 0 || data != 32'd0) begin
          fail($sformatf("STATUS read %0d after presetn rose gave %h: it holds 0 until the first status copy and keeps [10] set from then on",
                         k, data));
        end
      end else begin
        if (first < 0) begin
          first = k;
        end
        if (data != status_word()) begin
          fail($sformatf("STATUS read %0d after presetn rose gave %h, expected %h (%h before presetn): a read returns status at most 12 pclk cycles old, and the status has been still for longer",
                         k, data, status_word(), previous));
        end
      end
    end
    if (first < 0) begin
      fail("STATUS [10] still clear 16 reads after presetn rose");
    end else begin
      note($sformatf("STATUS read %0d after presetn rose is the first with [10] set", first));
    end

    settle();
    clear_counts();
    check_everything();
    drain(3000.0);
    final_checks();
    check_everything();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog at %0.0f ns in %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // Each run is a process of its own, which keeps each one small
  bit run_start = 1'b0;
  bit run_done  = 1'b0;

  initial begin : workload_run
    wait (run_start);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin : burst_run
    wait (run_start);
    if (test_name == "burst") begin
      run_burst();
      run_done = 1'b1;
    end
  end

  initial begin : encodings_run
    wait (run_start);
    if (test_name == "encodings") begin
      run_encodings();
      run_done = 1'b1;
    end
  end

  initial begin : rst_core_run
    wait (run_start);
    if (test_name == "rst_core") begin
      run_rst_core();
      run_done = 1'b1;
    end
  end

  initial begin : rst_tx_run
    wait (run_start);
    if (test_name == "rst_tx") begin
      run_rst_tx();
      run_done = 1'b1;
    end
  end

  initial begin : rst_ack_run
    wait (run_start);
    if (test_name == "rst_ack") begin
      run_rst_ack();
      run_done = 1'b1;
    end
  end

  initial begin : rst_apb_run
    wait (run_start);
    if (test_name == "rst_apb") begin
      run_rst_apb();
      run_done = 1'b1;
    end
  end


  initial begin : release_run
    wait (run_start);
    if (test_name == "release") begin
      run_release();
      run_done = 1'b1;
    end
  end

  initial begin : close_guard_run
    wait (run_start);
    if (test_name == "close_guard") begin
      run_close_guard();
      run_done = 1'b1;
    end
  end

  initial begin : ack_clock_late_run
    wait (run_start);
    if (test_name == "ack_clock_late") begin
      run_ack_clock_late();
      run_done = 1'b1;
    end
  end

  initial begin : reset_outputs_run
    wait (run_start);
    if (test_name == "reset_outputs") begin
      run_reset_outputs();
      run_done = 1'b1;
    end
  end

  // Tests that can also follow another in the same run (+then=NAME,NAME)
  // start when the main process gives them their name
  int test_step = 0;

  initial begin : follower_runs
    bit known;
    wait (run_start);
    forever begin
      known = 1'b1;
      case (test_name)
        "ack_faults":      run_ack_faults();
        "epoch_wrap":      run_epoch_wrap();
        "core_pulse":      run_core_pulse();
        "hold_tx_reset":   run_hold_tx_reset();
        "preset_session":  run_preset_session();
        "old_session_ack": run_old_session_ack();
        "preset_status":   run_preset_status();
        default:           known = 1'b0;
      endcase
      if (known) begin
        run_done = 1'b1;
      end
      @(test_step);
    end
  end

  bit registers_half = 1'b0;

  initial begin : registers_run
    wait (run_start);
    if (test_name == "registers") begin
      run_registers();
      registers_half = 1'b1;
    end
  end

  initial begin : registers_timeouts_run
    wait (registers_half);
    run_registers_timeouts();
    run_done = 1'b1;
  end

  initial begin : main
    int    period_ps;
    int    start;
    bit    refused;
    string then_list;
    string followers [$];
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("then=%s", then_list)) begin
      then_list = "";
    end
    start = 0;
    for (int k = 0; k <= then_list.len(); k++) begin
      if (k == then_list.len() || then_list[k] == ",") begin
        if (k > start) begin
          followers.push_back(then_list.substr(start, k - 1));
        end
        start = k + 1;
      end
    end
    void'($value$plusargs("period_ns=%f", core_period_ns));
    trace          = $test$plusargs("trace");
    ack_clock_held = test_name == "ack_clock_late";
    period_ps      = int'(core_period_ns * 1000.0 + 0.5);
    core_high_ns   = real'(period_ps / 2) / 1000.0;
    core_low_ns    = real'(period_ps - period_ps / 2) / 1000.0;

    for (int epoch = 0; epoch < 256; epoch++) begin
      clear_epoch(epoch);
    end
    for (int code = 0; code < 9; code++) begin
      code_count[code] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      lane_value[n]      = '0;
      lane_ticks[n]      = 0;
      lane_ticks_seen[n] = 0;
    end
    for (int i = 0; i < 7; i++) begin
      frame_flits[i] = '0;
    end
    note($sformatf("test %s, clk_core period %0.3f ns", test_name, core_period_ns));

    void'(check_vectors());
    bring_up();
    if (!(test_name inside {"workload", "burst", "encodings", "rst_core", "rst_tx", "rst_ack",
                            "rst_apb", "ack_faults", "release", "registers", "close_guard",
                            "ack_clock_late", "epoch_wrap", "reset_outputs", "core_pulse",
                            "hold_tx_reset", "preset_session", "old_session_ack",
                            "preset_status"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1'b1;
    end
    refused = 1'b0;
    foreach (followers[k]) begin
      if (!(followers[k] inside {"ack_faults", "epoch_wrap", "core_pulse", "hold_tx_reset",
                                 "preset_session", "old_session_ack", "preset_status"}) ||
          followers[k] == test_name) begin
        fail($sformatf("test %s cannot follow test %s", followers[k], test_name));
        refused = 1'b1;
      end
    end
    if (refused) begin
      followers.delete();
      run_done = 1'b1;
    end
    run_start = 1'b1;
    wait (run_done);

    // Further tests in the same run
    foreach (followers[k]) begin
      note($sformatf("test %s ends with %0d errors, test %s follows", test_name, error_count, followers[k]));
      run_done  = 1'b0;
      test_name = followers[k];
      test_step++;
      wait (run_done);
    end

    if (release_samples > 0) begin
      $display("FIGURE ack_release_ns %0.3f", release_max_ns);
    end
    note($sformatf("%0d frames, %0d duplicates, %0d gaps, %0d dropped, %0d ended in pads, %0d overdue resends, %0d messages lost",
                   frames_total, duplicates, gaps, dropped_frames, padded_frames, overdue_rewinds, messages_lost));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
