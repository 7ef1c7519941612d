// =============================================================================
// cle_packer.sv         Record header and payload beats
// =============================================================================

module cle_packer
  import cle_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // Chosen encoding and its operands
  input  logic             in_line_valid,
  input  logic             in_close_valid,
  input  logic [45:0]      in_addr,
  input  logic [7:0]       in_epoch,
  input  logic [8:0]       in_encoding,
  input  logic [63:0]      in_base,
  input  logic [7:0][63:0] in_operand,

  // Records to the log
  output logic             rec_valid,
  output logic [2:0]       rec_beats,
  output logic [639:0]     rec_data,
  output logic             rec_close,
  output logic [7:0]       rec_close_epoch
);

  // ---------------------------------------------------------------------------
  // Deltas in line order
  // ---------------------------------------------------------------------------

  // Each slice keeps the 8-byte delta [31:0], the upper 4-byte delta [47:32]
  // and the 2-byte deltas of quarters 1 and 3 [55:48] and [63:56]. The others
  // are the low bytes of the 8-byte delta.
  logic [7:0][31:0]  delta_b8;
  logic [15:0][15:0] delta_b4;
  logic [31:0][7:0]  delta_b2;

  for (genvar i = 0; i < 8; i++) begin : g_delta
    assign delta_b8[i]     = in_operand[i][31:0];
    assign delta_b4[2*i]   = in_operand[i][15:0];
    assign delta_b4[2*i+1] = in_operand[i][47:32];
    assign delta_b2[4*i]   = in_operand[i][7:0];
    assign delta_b2[4*i+1] = in_operand[i][55:48];
    assign delta_b2[4*i+2] = in_operand[i][39:32];
    assign delta_b2[4*i+3] = in_operand[i][63:56];
  end

  // ---------------------------------------------------------------------------
  // Payload of each encoding
  // ---------------------------------------------------------------------------

  logic [511:0] repeat_payload;
  logic [511:0] b8d1_payload;
  logic [511:0] b8d2_payload;
  logic [511:0] b8d4_payload;
  logic [511:0] b4d1_payload;
  logic [511:0] b4d2_payload;
  logic [511:0] b2d1_payload;
  logic [511:0] raw_payload;

  assign repeat_payload = {448'd0, in_base};

  assign b8d1_payload[63:0]    = in_base;
  assign b8d2_payload[63:0]    = in_base;
  assign b8d4_payload[63:0]    = in_base;
  assign b8d1_payload[511:128] = '0;
  assign b8d2_payload[511:192] = '0;
  assign b8d4_payload[511:320] = '0;

  for (genvar j = 0; j < 8; j++) begin : g_base8
    assign b8d1_payload[64+8*j +: 8]   = delta_b8[j][7:0];
    assign b8d2_payload[64+16*j +: 16] = delta_b8[j][15:0];
    assign b8d4_payload[64+32*j +: 32] = delta_b8[j];
  end

  assign b4d1_payload[31:0]    = in_base[31:0];
  assign b4d2_payload[31:0]    = in_base[31:0];
  assign b4d1_payload[511:160] = '0;
  assign b4d2_payload[511:288] = '0;

  for (genvar j = 0; j < 16; j++) begin : g_base4
    assign b4d1_payload[32+8*j +: 8]   = delta_b4[j][7:0];
    assign b4d2_payload[32+16*j +: 16] = delta_b4[j];
  end

  assign b2d1_payload[15:0]    = in_base[15:0];
  assign b2d1_payload[511:272] = '0;

  for (genvar j = 0; j < 32; j++) begin : g_base2
    assign b2d1_payload[16+8*j +: 8] = delta_b2[j];
  end

  assign raw_payload = {in_operand[7:1], in_base};

  logic [511:0] payload;

  assign payload = (repeat_payload & {512{in_encoding[ENC_REPEAT]}})
                 | (b8d1_payload   & {512{in_encoding[ENC_B8D1]}})
                 | (b8d2_payload   & {512{in_encoding[ENC_B8D2]}})
                 | (b4d1_payload   & {512{in_encoding[ENC_B4D1]}})
                 | (b8d4_payload   & {512{in_encoding[ENC_B8D4]}})
                 | (b4d2_payload   & {512{in_encoding[ENC_B4D2]}})
                 | (b2d1_payload   & {512{in_encoding[ENC_B2D1]}})
                 | (raw_payload    & {512{in_encoding[ENC_RAW]}});

  // ---------------------------------------------------------------------------
  // Header
  // ---------------------------------------------------------------------------

  logic [3:0]   encoding_code;
  logic [2:0]   payload_beats;
  logic [127:0] header;

  always_comb begin
    encoding_code = '0;
    for (int e = 0; e < 9; e++) begin
      encoding_code = encoding_code | (in_encoding[e] ? 4'(e) : 4'd0);
    end
  end

  assign payload_beats = enc_beats(encoding_code);

  always_comb begin
    header                     = '0;
    header[HDR_TYPE_LSB +: 2]  = REC_LINE;
    header[HDR_ENC_LSB +: 4]   = encoding_code;
    header[HDR_BEATS_LSB +: 3] = payload_beats;
    header[HDR_EPOCH_LSB +: 8] = in_epoch;
    header[HDR_ADDR_LSB +: 46] = in_addr;
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_close <= 1'b0;
    end else begin
      rec_valid <= in_line_valid;
      rec_close <= in_close_valid;
    end
  end

  logic record_clk;
  logic close_clk;

  cle_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (in_line_valid),
    .test_enable (scan_mode),
    .gated_clk   (record_clk)
  );

  cle_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (in_close_valid),
    .test_enable (scan_mode),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_beats <= payload_beats + 3'd1;
    rec_data  <= {payload, header};
  end

  always_ff @(posedge close_clk) begin
    rec_close_epoch <= in_epoch;
  end

endmodule
