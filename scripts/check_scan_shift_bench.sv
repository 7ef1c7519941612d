// =============================================================================
// check_scan_shift_bench.sv  Shift mode through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module check_scan_shift_bench;

  // CHAINS, LENGTHS, INVERTED and CYCLES, traced from the netlist
  `include "chains.svh"

  // ---------------------------------------------------------------------------
  // Clocks and shift mode
  // ---------------------------------------------------------------------------
  localparam realtime SHIFT_PERIOD = 5.0;

  logic clock = 1'b0;

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // Functional inputs stay unconnected, so that any path from them into a
  // chain shows up as an unknown at scan_out.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  nikau_cle dut (
    .clk_core   (clock),
    .clk_tx     (clock),
    .clk_ack    (clock),
    .pclk       (clock),
    .rst_core_n (1'b1),
    .rst_tx_n   (1'b1),
    .rst_ack_n  (1'b1),
    .presetn    (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // Bit t enters at rising edge t, so after edge t the chain's last flop holds
  // bit t - length + 1, through the chain's inversion.
  logic [CHAINS-1:0] shifted [CYCLES];
  int                length   [CHAINS];
  int                compared [CHAINS];
  int                errors   [CHAINS];
  int                early    [CHAINS];

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      length[i]   = LENGTHS[16*i +: 16];
      compared[i] = 0;
      errors[i]   = 0;
      early[i]    = 0;
    end

    scan_in    = CHAINS'({$urandom, $urandom});
    shifted[0] = scan_in;

    for (int t = 0; t < CYCLES - 1; t++) begin
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++) begin
        if (t < length[i] - 1) begin
          if (!$isunknown(scan_out[i])) begin
            early[i]++;
          end
        end else begin
          compared[i]++;
          if (scan_out[i] !== (shifted[t - length[i] + 1][i] ^ INVERTED[i])) begin
            errors[i]++;
          end
        end
      end
      scan_in        = CHAINS'({$urandom, $urandom});
      shifted[t + 1] = scan_in;
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d inverted %0d compared %0d errors %0d early %0d",
               i, length[i], INVERTED[i], compared[i], errors[i], early[i]);
    end
    $display("scan_shift done");
    $finish;
  end

endmodule
