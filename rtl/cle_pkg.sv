// =============================================================================
// cle_pkg.sv            Shared sizes and formats of Nikau-CLE
// =============================================================================

package cle_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LINE_BITS    = 512;
  localparam int ADDR_BITS    = 46;
  localparam int BEAT_BITS    = 128;
  localparam int LOG_BANKS    = 12;
  localparam int BANK_DEPTH   = 256;
  localparam int LOG_BEATS    = LOG_BANKS * BANK_DEPTH;
  localparam int PTR_BITS     = 12;
  localparam int FRAME_FLITS  = 7;
  localparam int LANES        = 4;
  localparam int LANE_BITS    = 32;
  localparam int FIFO_DEPTH   = 16;
  localparam int STORE_DEPTH  = 256;
  localparam int IO_ADDR_BITS = 44;
  localparam int SCAN_CHAINS  = 28;

  // ---------------------------------------------------------------------------
  // Record header
  // ---------------------------------------------------------------------------
  localparam logic [1:0] REC_LINE      = 2'd0;
  localparam logic [1:0] REC_EPOCH_END = 2'd1;
  localparam logic [1:0] REC_PAD       = 2'd2;

  localparam int HDR_TYPE_LSB   = 0;
  localparam int HDR_ENC_LSB    = 2;
  localparam int HDR_BEATS_LSB  = 6;
  localparam int HDR_EPOCH_LSB  = 16;
  localparam int HDR_ADDR_LSB   = 32;
  localparam int HDR_COUNT_LSB  = 32;

  // ---------------------------------------------------------------------------
  // Encodings, in order of preference
  // ---------------------------------------------------------------------------
  localparam logic [3:0] ENC_ZERO   = 4'd0;
  localparam logic [3:0] ENC_REPEAT = 4'd1;
  localparam logic [3:0] ENC_B8D1   = 4'd2;
  localparam logic [3:0] ENC_B8D2   = 4'd3;
  localparam logic [3:0] ENC_B4D1   = 4'd4;
  localparam logic [3:0] ENC_B8D4   = 4'd5;
  localparam logic [3:0] ENC_B4D2   = 4'd6;
  localparam logic [3:0] ENC_B2D1   = 4'd7;
  localparam logic [3:0] ENC_RAW    = 4'd8;

  function automatic logic [2:0] enc_beats(input logic [3:0] enc);
    case (enc)
      ENC_ZERO:                      return 3'd0;
      ENC_REPEAT, ENC_B8D1:          return 3'd1;
      ENC_B8D2, ENC_B4D1:            return 3'd2;
      ENC_B8D4, ENC_B4D2, ENC_B2D1:  return 3'd3;
      default:                       return 3'd4;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------------------
  localparam logic [31:0]  IDLE_LANE = 32'h3C3C_C3C3;
  localparam logic [127:0] IDLE_FLIT = {4{IDLE_LANE}};

  localparam int CRCF_OFFSET_LSB  = 32;
  localparam int CRCF_COUNT_LSB   = 44;
  localparam int CRCF_EPOCH_LSB   = 48;
  localparam int CRCF_SESSION_LSB = 56;

  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB8_8320;

  // FIFO word: flit, frame start, epoch-end header, frame sideband
  localparam int SIDE_BITS      = 31;
  localparam int FIFO_WORD_BITS = BEAT_BITS + 2 + SIDE_BITS;
  localparam int FW_START       = 128;
  localparam int FW_END         = 129;
  localparam int FW_OFFSET_LSB  = 130;
  localparam int FW_COUNT_LSB   = 142;
  localparam int FW_EPOCH_LSB   = 145;
  localparam int FW_SESSION_LSB = 153;

  // ---------------------------------------------------------------------------
  // Acknowledgement message
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ACK_TYPE  = 8'hA5;
  localparam logic [7:0] ACK_CHECK = 8'h5A;

endpackage
