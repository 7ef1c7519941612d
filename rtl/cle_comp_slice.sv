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

  // True when x - y, read as a signed number of the given width, lies in the
  // signed range of the given bytes. The test waits for no carry across the
  // width. With k the bits below the sign, the bits from k up must be equal,
  // or one apart in the direction of the borrow out of the bits below k. A
  // one-apart test needs no carry either, because a + 1 differs from a in a
  // run of low bits whose top bit a holds at zero and whose others it holds
  // at one.
  function automatic logic one_above(input logic [63:0] a, input logic [63:0] b, input int low,
                                     input int width);
    logic [63:0] differ;
    logic        result;
    differ = a ^ b;
    result = differ[low];
    for (int i = low; i < width - 1; i++) begin
      result = result & (!differ[i+1] | differ[i]) & (!differ[i] | (b[i] == differ[i+1]));
    end
    return result;
  endfunction

  function automatic logic difference_fits(input logic [63:0] x, input logic [63:0] y, input int width,
                                           input int bytes);
    int          low;
    logic [63:0] low_mask;
    logic        borrow;
    logic        equal;
    low      = 8 * bytes - 1;
    low_mask = (64'd1 << low) - 64'd1;
    borrow   = (x & low_mask) < (y & low_mask);
    equal    = 1'b1;
    for (int i = low; i < width; i++) begin
      equal = equal & (x[i] == y[i]);
    end
    return equal | (borrow ? one_above(x, y, low, width) : one_above(y, x, low, width));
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

    logic [63:0] low_word;

    assign low_word = IS_BASE ? base : word;

    assign fit_b8d1 = difference_fits(low_word, base, 64, 1);
    assign fit_b8d2 = difference_fits(low_word, base, 64, 2);
    assign fit_b8d4 = difference_fits(low_word, base, 64, 4);

    assign fit_b4d1 = difference_fits({32'd0, low_word[31:0]}, {32'd0, base[31:0]}, 32, 1)
                    & difference_fits({32'd0, word[63:32]}, {32'd0, base[31:0]}, 32, 1);
    assign fit_b4d2 = difference_fits({32'd0, low_word[31:0]}, {32'd0, base[31:0]}, 32, 2)
                    & difference_fits({32'd0, word[63:32]}, {32'd0, base[31:0]}, 32, 2);

    assign fit_b2d1 = difference_fits({48'd0, low_word[15:0]}, {48'd0, base[15:0]}, 16, 1)
                    & difference_fits({48'd0, word[31:16]}, {48'd0, base[15:0]}, 16, 1)
                    & difference_fits({48'd0, word[47:32]}, {48'd0, base[15:0]}, 16, 1)
                    & difference_fits({48'd0, word[63:48]}, {48'd0, base[15:0]}, 16, 1);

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
