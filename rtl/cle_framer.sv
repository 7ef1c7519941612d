// =============================================================================
// cle_framer.sv         Frame sequencer and CRC flit of the link
// =============================================================================

module cle_framer
  import cle_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,

  // Control
  input  logic                      cfg_valid,
  input  logic                      cfg_hold,
  input  logic                      count_clear,

  // FIFO head
  input  logic [4:0]                fifo_count,
  input  logic [FIFO_WORD_BITS-1:0] fifo_word,
  output logic                      fifo_rd_en,

  // Lanes
  output logic [BEAT_BITS-1:0]      lane_flit,
  output logic                      lane_frame,

  // Status
  output logic [31:0]               frame_count
);

  localparam logic [2:0] FLIT_FIRST = 3'd0;
  localparam logic [2:0] FLIT_CRC   = 3'd7;

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Slot 0 is idle or the first flit, 1 to 6 the other flits, 7 the CRC flit
  logic [2:0] flit_index;
  logic       frame_start;
  logic       data_flit;
  logic       crc_flit;
  logic       index_load;
  logic       index_clk;

  // No frame starts before the configuration has arrived after a reset,
  // because the hold bit reads clear until then
  assign frame_start = (flit_index == FLIT_FIRST) & (fifo_count >= 5'(FRAME_FLITS)) & cfg_valid & !cfg_hold;
  assign data_flit   = frame_start | ((flit_index != FLIT_FIRST) & (flit_index != FLIT_CRC));
  assign crc_flit    = flit_index == FLIT_CRC;
  assign index_load  = frame_start | (flit_index != FLIT_FIRST) | !rst_n;
  assign fifo_rd_en  = data_flit;

  cle_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (scan_mode),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      flit_index <= FLIT_FIRST;
    end else begin
      flit_index <= flit_index + 3'd1;
    end
  end

  // ===========================================================================
  // Frame sideband
  // ===========================================================================

  logic [11:0] side_offset;
  logic [2:0]  side_count;
  logic [7:0]  side_epoch;
  logic [7:0]  side_session;
  logic        side_clk;

  cle_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_mode),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_offset  <= fifo_word[FW_OFFSET_LSB  +: 12];
    side_count   <= fifo_word[FW_COUNT_LSB   +: 3];
    side_epoch   <= fifo_word[FW_EPOCH_LSB   +: 8];
    side_session <= fifo_word[FW_SESSION_LSB +: 8];
  end

  // ===========================================================================
  // CRC
  // ===========================================================================

  logic [BEAT_BITS-1:0] head_flit;
  logic [31:0]          crc;
  logic [31:0]          crc_seed;
  logic [31:0]          crc_next;
  logic                 crc_clk;

  assign head_flit = fifo_word[BEAT_BITS-1:0];
  assign crc_seed  = frame_start ? 32'hFFFF_FFFF : crc;

  cle_crc32 #(
    .WIDTH (BEAT_BITS)
  ) u_flit_crc (
    .crc_in  (crc_seed),
    .data    (head_flit),
    .crc_out (crc_next)
  );

  cle_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (data_flit),
    .test_enable (scan_mode),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= crc_next;
  end

  // Trailer bits 127 to 32 of the CRC flit close the CRC
  logic [BEAT_BITS-1:32] trailer;
  logic [31:0]           crc_trailer;
  logic [31:0]           crc_final;

  always_comb begin
    trailer                            = '0;
    trailer[CRCF_OFFSET_LSB  +: 12]    = side_offset;
    trailer[CRCF_COUNT_LSB   +: 3]     = side_count;
    trailer[CRCF_EPOCH_LSB   +: 8]     = side_epoch;
    trailer[CRCF_SESSION_LSB +: 8]     = side_session;
  end

  cle_crc32 #(
    .WIDTH (BEAT_BITS - 32)
  ) u_trailer_crc (
    .crc_in  (crc),
    .data    (trailer),
    .crc_out (crc_trailer)
  );

  assign crc_final = ~crc_trailer;

  // ===========================================================================
  // Lane flit
  // ===========================================================================

  always_comb begin
    if (data_flit) begin
      lane_flit = head_flit;
    end else if (crc_flit) begin
      lane_flit = {trailer, crc_final};
    end else begin
      lane_flit = IDLE_FLIT;
    end
  end

  assign lane_frame = frame_start;

  // ===========================================================================
  // Frame counter
  // ===========================================================================

  logic [31:0] count_base;
  logic        count_load;
  logic        count_clk;

  // A clear in the cycle of a CRC flit still counts that frame
  assign count_base = count_clear ? 32'd0 : frame_count;
  assign count_load = crc_flit | count_clear | !rst_n;

  cle_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= count_base + 32'(crc_flit);
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Frames are formed whole by the log reader, each headed by its start flag
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!frame_start || fifo_word[FW_START]);
      assert (!fifo_rd_en || frame_start || !fifo_word[FW_START]);
    end
  end

endmodule
