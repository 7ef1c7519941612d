// =============================================================================
// check_four_state_bench.sv  Unknown control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module check_four_state_bench;

  import cle_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  localparam realtime CORE_PERIOD = 0.943;
  localparam realtime TX_PERIOD   = 1.25;
  localparam realtime ACK_PERIOD  = 2.5;
  localparam realtime APB_PERIOD  = 10.0;

  // Resets are held for ten register-bus cycles and checked from the sixth on
  localparam realtime CHECK_FROM  = 60.0;
  localparam realtime RELEASE_AT  = 100.0;
  localparam realtime END_AT      = 600.0;

  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_ack  = 1'b0;
  logic pclk     = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(TX_PERIOD / 2)   clk_tx   = ~clk_tx;
  always #(ACK_PERIOD / 2)  clk_ack  = ~clk_ack;
  always #(APB_PERIOD / 2)  pclk     = ~pclk;

  // ---------------------------------------------------------------------------
  // Ports held quiet
  // ---------------------------------------------------------------------------
  logic                   rst_core_n      = 1'b0;
  logic                   rst_tx_n        = 1'b0;
  logic                   rst_ack_n       = 1'b0;
  logic                   presetn         = 1'b0;
  logic                   cap_valid       = 1'b0;
  logic [511:0]           cap_data        = '0;
  logic [45:0]            cap_addr        = '0;
  logic                   cap_close_valid = 1'b0;
  logic                   io_in_valid     = 1'b0;
  logic [127:0]           io_in_data      = '0;
  logic [15:0]            io_in_strb      = '0;
  logic [43:0]            io_in_addr      = '0;
  logic                   io_in_last      = 1'b0;
  logic                   io_out_ready    = 1'b0;
  logic [7:0]             ack_data        = '0;
  logic                   ack_frame       = 1'b0;
  logic                   psel            = 1'b0;
  logic                   penable         = 1'b0;
  logic                   pwrite          = 1'b0;
  logic [11:0]            paddr           = '0;
  logic [31:0]            pwdata          = '0;
  logic                   scan_en         = 1'b0;
  logic                   scan_mode       = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in         = '0;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  logic                   cap_ready;
  logic                   cap_close_ready;
  logic                   io_in_ready;
  logic                   io_out_valid;
  logic [127:0]           io_out_data;
  logic [15:0]            io_out_strb;
  logic [43:0]            io_out_addr;
  logic                   io_out_last;
  logic [31:0]            link0_data;
  logic                   link0_frame;
  logic                   link0_clk;
  logic [31:0]            link1_data;
  logic                   link1_frame;
  logic                   link1_clk;
  logic [31:0]            link2_data;
  logic                   link2_frame;
  logic                   link2_clk;
  logic [31:0]            link3_data;
  logic                   link3_frame;
  logic                   link3_clk;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  nikau_cle dut (.*);

  // ---------------------------------------------------------------------------
  // Control outputs, every output but the data buses
  // ---------------------------------------------------------------------------
  localparam int CONTROLS = 16;

  logic [CONTROLS-1:0] controls;
  assign controls = {cap_ready, cap_close_ready, io_in_ready, io_out_valid, io_out_last,
                     link0_frame, link1_frame, link2_frame, link3_frame,
                     link0_clk, link1_clk, link2_clk, link3_clk,
                     pready, pslverr, irq};

  string names [CONTROLS] = '{"cap_ready", "cap_close_ready", "io_in_ready", "io_out_valid",
                              "io_out_last", "link0_frame", "link1_frame", "link2_frame",
                              "link3_frame", "link0_clk", "link1_clk", "link2_clk",
                              "link3_clk", "pready", "pslverr", "irq"};

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  // Outputs are sampled at every edge of any clock, so that a value which is
  // unknown for less than a core cycle is still seen.
  logic [CONTROLS-1:0] seen_unknown = '0;
  int                  samples      = 0;
  bit                  checking     = 1'b0;

  always @(clk_core or clk_tx or clk_ack or pclk) begin
    if (checking) begin
      #0.1;
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ((controls[CONTROLS-1-i] !== 1'b0) && (controls[CONTROLS-1-i] !== 1'b1)
            && !seen_unknown[i]) begin
          seen_unknown[i] = 1'b1;
          $display("unknown %s = %b at %0.3f ns", names[i], controls[CONTROLS-1-i], $realtime);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    #(CHECK_FROM);
    checking = 1'b1;

    #(RELEASE_AT - CHECK_FROM);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_ack_n  = 1'b1;
    presetn    = 1'b1;

    #(END_AT - RELEASE_AT);
    $display("four_state samples %0d unknown %0d", samples, $countones(seen_unknown));
    $finish;
  end

endmodule
