// =============================================================================
// cle_tx_fifo.sv        Asynchronous FIFO of flits, core to transmit
// =============================================================================

module cle_tx_fifo
  import cle_pkg::*;
(
  // Core side
  input  logic                      wr_clk,
  input  logic                      wr_rst_n,
  input  logic                      wr_far_rst_n,
  input  logic                      wr_en,
  input  logic [FIFO_WORD_BITS-1:0] wr_word,
  output logic [4:0]                wr_free,
  output logic                      end_read,

  // Transmit side
  input  logic                      rd_clk,
  input  logic                      rd_rst_n,
  input  logic                      rd_en,
  output logic [FIFO_WORD_BITS-1:0] rd_word,
  output logic [4:0]                rd_count,

  input  logic                      scan_mode
);

  localparam logic [4:0] DEPTH = 5'(FIFO_DEPTH);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ===========================================================================
  // Write side
  // ===========================================================================

  // The transmit reset also clears this side, to match the emptied read side
  logic wr_reset_n;

  assign wr_reset_n = wr_rst_n & wr_far_rst_n;

  // Write pointer
  logic [4:0] wr_binary;
  logic [4:0] wr_binary_next;
  logic [4:0] wr_gray;
  logic [3:0] wr_addr;

  assign wr_binary_next = wr_binary + 5'd1;
  assign wr_addr        = wr_binary[3:0];

  always_ff @(posedge wr_clk) begin
    if (!wr_reset_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_en) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Storage, one gated entry per address
  logic [FIFO_WORD_BITS-1:0] entry [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic                      entry_clk;
    logic [FIFO_WORD_BITS-1:0] word;

    cle_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_en & (wr_addr == 4'(i))),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_word;
    end

    assign entry[i] = word;
  end

  // Read pointer into the core domain
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_core;
  logic [4:0] rd_binary_core;

  cle_sync #(
    .WIDTH (5)
  ) u_rd_sync (
    .clk      (wr_clk),
    .rst_n    (wr_reset_n),
    .async_in (rd_gray),
    .sync_out (rd_gray_core)
  );

  assign rd_binary_core = gray_to_binary(rd_gray_core);

  // Free entries, none while in reset
  logic [4:0] wr_used;

  assign wr_used = wr_binary - rd_binary_core;
  assign wr_free = wr_reset_n ? DEPTH - wr_used : 5'd0;

  // Epoch-end entries passed by the read pointer
  logic [4:0] rd_seen;
  logic [4:0] rd_passed;
  logic [3:0] seen_addr;
  logic [3:0] seen_addr_next;
  logic       end_first;
  logic       end_second;
  logic       end_pending;

  assign rd_passed      = rd_binary_core - rd_seen;
  assign seen_addr      = rd_seen[3:0];
  assign seen_addr_next = seen_addr + 4'd1;
  assign end_first      = (rd_passed != 5'd0) & entry[seen_addr][FW_END];
  assign end_second     = (rd_passed >= 5'd2) & entry[seen_addr_next][FW_END];

  // The synchronized pointer can pass two entries in one core cycle. When
  // both hold an epoch end, the second pulse is held over to the next cycle.
  always_ff @(posedge wr_clk) begin
    if (!wr_reset_n) begin
      rd_seen     <= '0;
      end_read    <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      rd_seen     <= rd_binary_core;
      end_read    <= end_first | end_second | end_pending;
      end_pending <= (end_first & end_second) | (end_pending & (end_first | end_second));
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  // Read pointer
  logic [4:0] rd_binary;
  logic [4:0] rd_binary_next;
  logic [3:0] rd_addr;

  assign rd_binary_next = rd_binary + 5'd1;
  assign rd_addr        = rd_binary[3:0];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_en) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Write pointer into the transmit domain
  logic [4:0] wr_gray_tx;
  logic [4:0] wr_binary_tx;

  cle_sync #(
    .WIDTH (5)
  ) u_wr_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray),
    .sync_out (wr_gray_tx)
  );

  assign wr_binary_tx = gray_to_binary(wr_gray_tx);

  // Entries available, none while in reset
  logic [4:0] rd_used;
  logic       rd_ready;

  assign rd_used  = wr_binary_tx - rd_binary;
  assign rd_ready = rd_used != 5'd0;
  assign rd_count = rd_rst_n ? rd_used : 5'd0;

  // Head entry, qualified by the synchronized write pointer
  assign rd_word = rd_ready ? entry[rd_addr] : '0;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always @(posedge wr_clk) begin
    if (wr_reset_n) begin
      assert (!wr_en || wr_free != 5'd0);
      assert (rd_passed <= 5'd2);
      assert (!(end_pending & end_first & end_second));
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      assert (!rd_en || rd_count != 5'd0);
    end
  end

endmodule
