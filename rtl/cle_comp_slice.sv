// =============================================================================
// cle_comp_slice.sv     Compressor word slice, deltas and fit flags
// =============================================================================

module cle_comp_slice #(
  parameter int WORDS      = 1,
  parameter bit BASE_FIRST = 1'b0
) (
  input  logic                   clk,
  input  logic                   scan_mode,
  input  logic [WORDS-1:0]       load,
  input  logic [63:0]            word,
  input  logic [63:0]            base,

  output logic [WORDS-1:0][63:0] word_out,
  output logic [WORDS-1:0][63:0] delta_out,
  output logic [WORDS-1:0]       zero_out,
  output logic [WORDS-1:0]       same_out,
  output logic [WORDS-1:0]       fit_b8d1_out,
  output logic [WORDS-1:0]       fit_b8d2_out,
  output logic [WORDS-1:0]       fit_b8d4_out,
  output logic [WORDS-1:0]       fit_b4d1_out,
  output logic [WORDS-1:0]       fit_b4d2_out,
  output logic [WORDS-1:0]       fit_b2d1_out
);

  // ---------------------------------------------------------------------------
  // Deltas against the base
  // ---------------------------------------------------------------------------

  // The low half and the low quarter of the 8-byte delta are also the 4- and
  // 2-byte deltas of the word's low bytes, so only the upper half and the odd
  // quarters have subtractors of their own.
  logic [63:0] delta_b8;
  logic [31:0] delta_b4_upper;
  logic [15:0] delta_b2_first;
  logic [15:0] delta_b2_third;

  assign delta_b8       = word - base;
  assign delta_b4_upper = word[63:32] - base[31:0];
  assign delta_b2_first = word[31:16] - base[15:0];
  assign delta_b2_third = word[63:48] - base[15:0];

  // Sign fits in the given bytes
  function automatic logic fits_signed(input logic [63:0] value, input int width, input int bytes);
    logic all_ones;
    logic all_zeros;
    all_ones  = 1'b1;
    all_zeros = 1'b1;
    for (int i = 8 * bytes - 1; i < width; i++) begin
      all_ones  = all_ones & value[i];
      all_zeros = all_zeros & !value[i];
    end
    return all_ones | all_zeros;
  endfunction

  // ---------------------------------------------------------------------------
  // Results, one register per word
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < WORDS; p++) begin : g_word
    // Word 0 is the base itself, so its 8-byte delta is known to be zero
    localparam bit IS_BASE = BASE_FIRST && (p == 0);

    logic [63:0] delta_low;
    logic        fit_b8d1;
    logic        fit_b8d2;
    logic        fit_b8d4;
    logic        fit_b4d1;
    logic        fit_b4d2;
    logic        fit_b2d1;

    assign delta_low = IS_BASE ? 64'd0 : delta_b8;

    assign fit_b8d1 = fits_signed(delta_low, 64, 1);
    assign fit_b8d2 = fits_signed(delta_low, 64, 2);
    assign fit_b8d4 = fits_signed(delta_low, 64, 4);

    assign fit_b4d1 = fits_signed({32'd0, delta_low[31:0]}, 32, 1)
                    & fits_signed({32'd0, delta_b4_upper}, 32, 1);
    assign fit_b4d2 = fits_signed({32'd0, delta_low[31:0]}, 32, 2)
                    & fits_signed({32'd0, delta_b4_upper}, 32, 2);

    assign fit_b2d1 = fits_signed({48'd0, delta_low[15:0]}, 16, 1)
                    & fits_signed({48'd0, delta_b2_first}, 16, 1)
                    & fits_signed({48'd0, delta_b4_upper[15:0]}, 16, 1)
                    & fits_signed({48'd0, delta_b2_third}, 16, 1);

    logic word_clk;

    cle_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[p]),
      .test_enable (scan_mode),
      .gated_clk   (word_clk)
    );

    logic [63:0] word_q;
    logic [63:0] delta_q;
    logic        zero_q;
    logic        same_q;
    logic        fit_b8d1_q;
    logic        fit_b8d2_q;
    logic        fit_b8d4_q;
    logic        fit_b4d1_q;
    logic        fit_b4d2_q;
    logic        fit_b2d1_q;

    // Delta bytes kept: 8-byte delta [31:0], upper 4-byte delta [47:32],
    // 2-byte deltas of quarters 1 and 3 [55:48] and [63:56]
    always_ff @(posedge word_clk) begin
      word_q     <= word;
      delta_q    <= {delta_b2_third[7:0], delta_b2_first[7:0], delta_b4_upper[15:0], delta_low[31:0]};
      zero_q     <= word == 64'd0;
      same_q     <= IS_BASE || (word == base);
      fit_b8d1_q <= fit_b8d1;
      fit_b8d2_q <= fit_b8d2;
      fit_b8d4_q <= fit_b8d4;
      fit_b4d1_q <= fit_b4d1;
      fit_b4d2_q <= fit_b4d2;
      fit_b2d1_q <= fit_b2d1;
    end

    assign word_out[p]     = word_q;
    assign delta_out[p]    = delta_q;
    assign zero_out[p]     = zero_q;
    assign same_out[p]     = same_q;
    assign fit_b8d1_out[p] = fit_b8d1_q;
    assign fit_b8d2_out[p] = fit_b8d2_q;
    assign fit_b8d4_out[p] = fit_b8d4_q;
    assign fit_b4d1_out[p] = fit_b4d1_q;
    assign fit_b4d2_out[p] = fit_b4d2_q;
    assign fit_b2d1_out[p] = fit_b2d1_q;
  end

endmodule
