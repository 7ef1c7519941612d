// =============================================================================
// cle_log_bank.sv       Log bank with write-holding register
// =============================================================================

module cle_log_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // Write from the record bus
  input  logic         write_valid,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  // Read from the link reader
  input  logic         read_valid,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data
);

  logic         hold_load;
  logic         hold_clk;
  logic         hold_valid;
  logic [7:0]   hold_addr;
  logic [127:0] hold_data;

  logic         read_pending;
  logic         channel_clk;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  // ---------------------------------------------------------------------------
  // Write-holding register
  // ---------------------------------------------------------------------------

  // A beat that loses its bank to the reader waits here one cycle
  assign hold_load = write_valid & read_valid;

  cle_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= write_addr;
    hold_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load | (hold_valid & read_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------

  assign sram_ce    = read_valid | write_valid | hold_valid;
  assign sram_we    = ~read_valid & (write_valid | hold_valid);
  assign sram_addr  = read_valid ? read_addr : (hold_valid ? hold_addr : write_addr);
  assign sram_wdata = hold_valid ? hold_data : write_data;

  cle_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Channel register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  cle_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_mode),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    read_data <= sram_rdata;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      // A second beat for this bank before the held one is written is lost
      assert (!write_valid || !hold_valid);

      // The reader never takes this bank in two consecutive cycles
      assert (!hold_valid || !read_valid);
    end
  end

endmodule
