// =============================================================================
// cle_comp_select.sv    Choice of the smallest fitting encoding
// =============================================================================

module cle_comp_select
  import cle_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // Slice results, by word
  input  logic             in_line_valid,
  input  logic             in_close_valid,
  input  logic [45:0]      in_addr,
  input  logic [7:0]       in_epoch,
  input  logic [7:0][63:0] in_word,
  input  logic [7:0][63:0] in_delta,
  input  logic [7:0]       in_zero,
  input  logic [7:0]       in_same,
  input  logic [7:0]       in_fit_b8d1,
  input  logic [7:0]       in_fit_b8d2,
  input  logic [7:0]       in_fit_b8d4,
  input  logic [7:0]       in_fit_b4d1,
  input  logic [7:0]       in_fit_b4d2,
  input  logic [7:0]       in_fit_b2d1,

  // Chosen encoding, one-hot by code, and its operands
  output logic             out_line_valid,
  output logic             out_close_valid,
  output logic [45:0]      out_addr,
  output logic [7:0]       out_epoch,
  output logic [8:0]       out_encoding,
  output logic [63:0]      out_base,
  output logic [7:0][63:0] out_operand
);

  // ---------------------------------------------------------------------------
  // Encoding
  // ---------------------------------------------------------------------------

  logic [8:0] line_fits;
  logic [8:0] encoding;

  assign line_fits[ENC_ZERO]   = &in_zero;
  assign line_fits[ENC_REPEAT] = &in_same;
  assign line_fits[ENC_B8D1]   = &in_fit_b8d1;
  assign line_fits[ENC_B8D2]   = &in_fit_b8d2;
  assign line_fits[ENC_B4D1]   = &in_fit_b4d1;
  assign line_fits[ENC_B8D4]   = &in_fit_b8d4;
  assign line_fits[ENC_B4D2]   = &in_fit_b4d2;
  assign line_fits[ENC_B2D1]   = &in_fit_b2d1;
  assign line_fits[ENC_RAW]    = 1'b1;

  // First fitting encoding in the order of the codes
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < 9; e++) begin
      encoding[e] = line_fits[e] & !taken;
      taken       = taken | line_fits[e];
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  // A raw line keeps its words and every other encoding its deltas, so one
  // register per word carries either. Word 0 is kept whole as the base.
  logic [7:0][63:0] operand;

  assign operand[0] = in_delta[0];

  for (genvar i = 1; i < 8; i++) begin : g_operand
    assign operand[i] = encoding[ENC_RAW] ? in_word[i] : in_delta[i];
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_line_valid  <= 1'b0;
      out_close_valid <= 1'b0;
    end else begin
      out_line_valid  <= in_line_valid;
      out_close_valid <= in_close_valid;
    end
  end

  logic data_clk;
  logic field_clk;

  cle_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_line_valid),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  cle_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (in_line_valid | in_close_valid),
    .test_enable (scan_mode),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge data_clk) begin
    out_encoding <= encoding;
    out_base     <= in_word[0];
    out_operand  <= operand;
  end

  always_ff @(posedge field_clk) begin
    out_addr  <= in_addr;
    out_epoch <= in_epoch;
  end

endmodule
