// =============================================================================
// cle_compressor.sv     Compressor slices and their stage control
// =============================================================================

module cle_compressor #(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  // Input register
  input  logic                    in_line_valid,
  input  logic                    in_close_valid,
  input  logic [511:0]            in_line,
  input  logic [SLICES-1:0][63:0] in_base,
  input  logic [45:0]             in_addr,
  input  logic [7:0]              in_epoch,

  // Slice results, by word
  output logic                    out_line_valid,
  output logic                    out_close_valid,
  output logic [45:0]             out_addr,
  output logic [7:0]              out_epoch,
  output logic [7:0][63:0]        out_word,
  output logic [7:0][63:0]        out_delta,
  output logic [7:0]              out_zero,
  output logic [7:0]              out_same,
  output logic [7:0]              out_fit_b8d1,
  output logic [7:0]              out_fit_b8d2,
  output logic [7:0]              out_fit_b8d4,
  output logic [7:0]              out_fit_b4d1,
  output logic [7:0]              out_fit_b4d2,
  output logic [7:0]              out_fit_b2d1
);

  localparam int PASSES = (8 + SLICES - 1) / SLICES;

  // ---------------------------------------------------------------------------
  // Stage control, one stage per pass
  // ---------------------------------------------------------------------------

  logic [PASSES-1:0]       stage_line;
  logic [PASSES-1:0]       stage_close;
  logic [PASSES-1:0][45:0] stage_addr;
  logic [PASSES-1:0][7:0]  stage_epoch;

  // Entry p is what pass p works on, entry 0 being the input register
  logic [PASSES-1:0]       line_at;
  logic [PASSES-1:0]       close_at;
  logic [PASSES-1:0][45:0] addr_at;
  logic [PASSES-1:0][7:0]  epoch_at;

  assign line_at[0]  = in_line_valid;
  assign close_at[0] = in_close_valid;
  assign addr_at[0]  = in_addr;
  assign epoch_at[0] = in_epoch;

  for (genvar p = 1; p < PASSES; p++) begin : g_entry
    assign line_at[p]  = stage_line[p-1];
    assign close_at[p] = stage_close[p-1];
    assign addr_at[p]  = stage_addr[p-1];
    assign epoch_at[p] = stage_epoch[p-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_line  <= '0;
      stage_close <= '0;
    end else begin
      stage_line  <= line_at;
      stage_close <= close_at;
    end
  end

  for (genvar p = 0; p < PASSES; p++) begin : g_stage
    logic        field_clk;
    logic [45:0] addr;
    logic [7:0]  epoch;

    cle_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_at[p] | close_at[p]),
      .test_enable (scan_mode),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      addr  <= addr_at[p];
      epoch <= epoch_at[p];
    end

    assign stage_addr[p]  = addr;
    assign stage_epoch[p] = epoch;
  end

  assign out_line_valid  = stage_line[PASSES-1];
  assign out_close_valid = stage_close[PASSES-1];
  assign out_addr        = stage_addr[PASSES-1];
  assign out_epoch       = stage_epoch[PASSES-1];

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  // Slice s takes word s in the first pass and word s + SLICES in the second
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int WORDS = (8 - s + SLICES - 1) / SLICES;

    logic [WORDS-1:0]       load;
    logic [63:0]            word;
    logic [WORDS-1:0][63:0] word_out;
    logic [WORDS-1:0][63:0] delta_out;
    logic [WORDS-1:0]       zero_out;
    logic [WORDS-1:0]       same_out;
    logic [WORDS-1:0]       fit_b8d1_out;
    logic [WORDS-1:0]       fit_b8d2_out;
    logic [WORDS-1:0]       fit_b8d4_out;
    logic [WORDS-1:0]       fit_b4d1_out;
    logic [WORDS-1:0]       fit_b4d2_out;
    logic [WORDS-1:0]       fit_b2d1_out;

    assign load = line_at[WORDS-1:0];

    // The input register moves the second word into the first one's place
    // for the second pass
    assign word = in_line[64*s +: 64];

    cle_comp_slice #(
      .WORDS      (WORDS),
      .BASE_FIRST (s == 0)
    ) u_slice (
      .clk          (clk),
      .scan_mode    (scan_mode),
      .load         (load),
      .word         (word),
      .base         (in_base[s]),
      .word_out     (word_out),
      .delta_out    (delta_out),
      .zero_out     (zero_out),
      .same_out     (same_out),
      .fit_b8d1_out (fit_b8d1_out),
      .fit_b8d2_out (fit_b8d2_out),
      .fit_b8d4_out (fit_b8d4_out),
      .fit_b4d1_out (fit_b4d1_out),
      .fit_b4d2_out (fit_b4d2_out),
      .fit_b2d1_out (fit_b2d1_out)
    );

    for (genvar p = 0; p < WORDS; p++) begin : g_word
      assign out_word[s+p*SLICES]     = word_out[p];
      assign out_delta[s+p*SLICES]    = delta_out[p];
      assign out_zero[s+p*SLICES]     = zero_out[p];
      assign out_same[s+p*SLICES]     = same_out[p];
      assign out_fit_b8d1[s+p*SLICES] = fit_b8d1_out[p];
      assign out_fit_b8d2[s+p*SLICES] = fit_b8d2_out[p];
      assign out_fit_b8d4[s+p*SLICES] = fit_b8d4_out[p];
      assign out_fit_b4d1[s+p*SLICES] = fit_b4d1_out[p];
      assign out_fit_b4d2[s+p*SLICES] = fit_b4d2_out[p];
      assign out_fit_b2d1[s+p*SLICES] = fit_b2d1_out[p];
    end
  end

endmodule
