// =============================================================================
// cle_apb_regs.sv       Registers, interrupt and configuration handshakes
// =============================================================================

module cle_apb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart_n,

  // Register bus
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // Far resets, synchronized to clk
  input  logic         core_rst_n,
  input  logic         tx_rst_n,

  // Configuration
  output logic [32:0]  cfg_core,
  output logic         cfg_core_send,
  input  logic         cfg_core_busy,
  output logic [1:0]   cfg_tx,
  output logic         cfg_tx_send,
  input  logic         cfg_tx_busy,

  // Status
  input  logic [150:0] sts_core,
  input  logic         sts_core_load,
  input  logic         sts_core_valid,
  input  logic [31:0]  sts_tx,
  // The frame count reads zero until its first copy, so it needs no qualifier
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         sts_tx_load,
  input  logic         sts_tx_valid
  /* verilator lint_on UNUSEDSIGNAL */
);

  // ===========================================================================
  // Address map
  // ===========================================================================

  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CTRL             = 12'h004;
  localparam logic [11:0] ADDR_FLUSH            = 12'h008;
  localparam logic [11:0] ADDR_ACK_TIMEOUT      = 12'h00C;
  localparam logic [11:0] ADDR_SESSION          = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS       = 12'h018;
  localparam logic [11:0] ADDR_STATUS           = 12'h01C;
  localparam logic [11:0] ADDR_OCCUPANCY        = 12'h020;
  localparam logic [11:0] ADDR_LINE_COUNT       = 12'h024;
  localparam logic [11:0] ADDR_ACK_COUNT        = 12'h028;
  localparam logic [11:0] ADDR_RESEND_COUNT     = 12'h02C;
  localparam logic [11:0] ADDR_MESSAGE_COUNT    = 12'h030;
  localparam logic [11:0] ADDR_MALFORMED_COUNT  = 12'h034;
  localparam logic [11:0] ADDR_UNEXPECTED_COUNT = 12'h038;
  localparam logic [11:0] ADDR_FRAME_COUNT      = 12'h03C;

  localparam logic [31:0] ID_VALUE              = 32'h4E4B_4301;
  localparam logic [7:0]  FLUSH_RESET           = 8'd64;
  localparam logic [15:0] ACK_TIMEOUT_RESET     = 16'd2048;

  // ===========================================================================
  // Status fields
  // ===========================================================================

  logic [7:0]  status_open_epoch;
  logic        status_draining;
  logic        status_overdue;
  logic [7:0]  status_session;
  logic [11:0] status_log_used;
  logic [8:0]  status_store_used;
  logic [31:0] status_line_count;
  logic [15:0] status_ack_count;
  logic [15:0] status_resend_count;
  logic [15:0] status_message_count;
  logic [15:0] status_malformed_count;
  logic [15:0] status_unexpected_count;

  assign status_open_epoch       = sts_core[7:0];
  assign status_draining         = sts_core[8];
  assign status_overdue          = sts_core[9];
  assign status_session          = sts_core[17:10];
  assign status_log_used         = sts_core[29:18];
  assign status_store_used       = sts_core[38:30];
  assign status_line_count       = sts_core[70:39];
  assign status_ack_count        = sts_core[86:71];
  assign status_resend_count     = sts_core[102:87];
  assign status_message_count    = sts_core[118:103];
  assign status_malformed_count  = sts_core[134:119];
  assign status_unexpected_count = sts_core[150:135];

  // ===========================================================================
  // Bus decode
  // ===========================================================================

  logic capture;
  logic write;
  logic select_ctrl;
  logic select_flush;
  logic select_ack_timeout;
  logic select_session;
  logic select_irq_enable;
  logic select_irq_status;
  logic writable;

  assign capture = psel & !(penable & pready);
  assign write   = psel & penable & pready & pwrite;

  assign select_ctrl        = paddr == ADDR_CTRL;
  assign select_flush       = paddr == ADDR_FLUSH;
  assign select_ack_timeout = paddr == ADDR_ACK_TIMEOUT;
  assign select_session     = paddr == ADDR_SESSION;
  assign select_irq_enable  = paddr == ADDR_IRQ_ENABLE;
  assign select_irq_status  = paddr == ADDR_IRQ_STATUS;

  assign writable = select_ctrl
                  | select_flush
                  | select_ack_timeout
                  | select_session
                  | select_irq_enable
                  | select_irq_status;

  logic write_ctrl;
  logic write_flush;
  logic write_ack_timeout;
  logic write_session;
  logic write_irq_enable;
  logic write_irq_status;
  logic clear_request;

  assign write_ctrl        = write & select_ctrl;
  assign write_flush       = write & select_flush;
  assign write_ack_timeout = write & select_ack_timeout;
  assign write_session     = write & select_session;
  assign write_irq_enable  = write & select_irq_enable;
  assign write_irq_status  = write & select_irq_status;
  assign clear_request     = write_ctrl & pwdata[1];

  // ===========================================================================
  // Control registers
  // ===========================================================================

  logic        tx_hold;
  logic [7:0]  flush_cycles;
  logic [15:0] ack_timeout;
  logic [7:0]  session;
  logic [2:0]  irq_enable;
  logic        core_rst_delayed;
  logic        core_reset_done;

  // Seen as high during a restart, so that the end of a restart does not
  // advance the session. An APB reset alone does not reset it, so that the end
  // of a core reset that meets an APB reset is still seen.
  always_ff @(posedge clk) begin
    if (!restart_n) begin
      core_rst_delayed <= 1'b1;
    end else begin
      core_rst_delayed <= core_rst_n;
    end
  end

  assign core_reset_done = core_rst_n & !core_rst_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_hold      <= 1'b0;
      flush_cycles <= FLUSH_RESET;
      ack_timeout  <= ACK_TIMEOUT_RESET;
      irq_enable   <= 3'b000;
    end else begin
      if (write_ctrl) begin
        tx_hold <= pwdata[0];
      end
      if (write_flush) begin
        flush_cycles <= pwdata[7:0];
      end
      if (write_ack_timeout) begin
        ack_timeout <= pwdata[15:0];
      end
      if (write_irq_enable) begin
        irq_enable <= pwdata[2:0];
      end
    end
  end

  // Session, software write first. After an APB reset alone the core keeps
  // running in its own session, so the register keeps it too, and the next
  // core reset advances past it. Only a restart returns it to 0.
  always_ff @(posedge clk) begin
    if (!restart_n) begin
      session <= 8'd0;
    end else if (write_session) begin
      session <= pwdata[7:0];
    end else if (core_reset_done) begin
      session <= session + 8'd1;
    end
  end

  // ===========================================================================
  // Configuration transfers
  // ===========================================================================

  logic core_pending;
  logic core_clear;
  logic core_reason;
  logic core_take;
  logic core_clear_take;
  logic tx_pending;
  logic tx_clear;
  logic tx_reason;
  logic tx_take;

  // Transfer reasons, a far reset held until it ends
  assign core_reason = write_flush
                     | write_ack_timeout
                     | write_session
                     | clear_request
                     | !core_rst_n;
  assign tx_reason   = write_ctrl
                     | !tx_rst_n;

  // The core word waits out the cycle in which the session advances
  assign cfg_core_send   = core_pending & core_rst_n & core_rst_delayed;
  assign cfg_tx_send     = tx_pending & tx_rst_n;
  assign core_take       = cfg_core_send & !cfg_core_busy;
  assign tx_take         = cfg_tx_send & !cfg_tx_busy;
  assign core_clear_take = core_take & core_clear;

  // Reset pending with clear, to clear the counters of the other domains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_pending <= 1'b1;
      core_clear   <= 1'b1;
      tx_pending   <= 1'b1;
      tx_clear     <= 1'b1;
    end else begin
      core_pending <= core_reason | (core_pending & !core_take);
      core_clear   <= clear_request | (core_clear & !core_take);
      tx_pending   <= tx_reason | (tx_pending & !tx_take);
      tx_clear     <= clear_request | (tx_clear & !tx_take);
    end
  end

  assign cfg_core = {core_clear, session, ack_timeout, flush_cycles};
  assign cfg_tx   = {tx_clear, tx_hold};

  // ===========================================================================
  // Counter events
  // ===========================================================================

  typedef enum logic [1:0] {
    COUNT_BASELINE,
    COUNT_LIVE,
    COUNT_CLEARING,
    COUNT_SETTLE
  } count_phase_t;

  count_phase_t count_phase;
  logic         count_compare;
  logic         count_capture;
  logic [15:0]  previous_ack_count;
  logic [15:0]  previous_resend_count;
  logic [15:0]  previous_malformed_count;
  logic [15:0]  previous_unexpected_count;

  // After a clear is taken, the first status copy that arrives once the core
  // has acknowledged it can still predate the clear, so it is skipped. The
  // next one is compared against zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_phase <= COUNT_BASELINE;
    end else if (!core_rst_n) begin
      count_phase <= COUNT_BASELINE;
    end else if (core_clear_take) begin
      count_phase <= COUNT_CLEARING;
    end else if (count_phase == COUNT_CLEARING) begin
      if (!cfg_core_busy) begin
        count_phase <= COUNT_SETTLE;
      end
    end else if (sts_core_load) begin
      count_phase <= COUNT_LIVE;
    end
  end

  assign count_compare = sts_core_load & (count_phase == COUNT_LIVE);
  assign count_capture = sts_core_load & ((count_phase == COUNT_LIVE) | (count_phase == COUNT_BASELINE));

  // Previous copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_ack_count        <= '0;
      previous_resend_count     <= '0;
      previous_malformed_count  <= '0;
      previous_unexpected_count <= '0;
    end else if (core_clear_take) begin
      previous_ack_count        <= '0;
      previous_resend_count     <= '0;
      previous_malformed_count  <= '0;
      previous_unexpected_count <= '0;
    end else if (count_capture) begin
      previous_ack_count        <= status_ack_count;
      previous_resend_count     <= status_resend_count;
      previous_malformed_count  <= status_malformed_count;
      previous_unexpected_count <= status_unexpected_count;
    end
  end

  // ===========================================================================
  // Interrupt
  // ===========================================================================

  logic [2:0] irq_status;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign irq_set[0] = count_compare & (status_ack_count != previous_ack_count);
  assign irq_set[1] = count_compare & (status_resend_count != previous_resend_count);
  assign irq_set[2] = count_compare & ((status_malformed_count != previous_malformed_count)
                                     | (status_unexpected_count != previous_unexpected_count));

  assign irq_clear = write_irq_status ? pwdata[2:0] : 3'b000;

  // Set wins over clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 3'b000;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // ===========================================================================
  // Read data and response
  // ===========================================================================

  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = 32'd0;
    mapped     = 1'b1;
    case (paddr)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_CTRL:             read_value = {31'd0, tx_hold};
      ADDR_FLUSH:            read_value = {24'd0, flush_cycles};
      ADDR_ACK_TIMEOUT:      read_value = {16'd0, ack_timeout};
      ADDR_SESSION:          read_value = {24'd0, session};
      ADDR_IRQ_ENABLE:       read_value = {29'd0, irq_enable};
      ADDR_IRQ_STATUS:       read_value = {29'd0, irq_status};
      ADDR_STATUS:           read_value = {8'd0, status_session, 5'd0, sts_core_valid,
                                           status_overdue, status_draining, status_open_epoch};
      ADDR_OCCUPANCY:        read_value = {7'd0, status_store_used, 4'd0, status_log_used};
      ADDR_LINE_COUNT:       read_value = status_line_count;
      ADDR_ACK_COUNT:        read_value = {16'd0, status_ack_count};
      ADDR_RESEND_COUNT:     read_value = {16'd0, status_resend_count};
      ADDR_MESSAGE_COUNT:    read_value = {16'd0, status_message_count};
      ADDR_MALFORMED_COUNT:  read_value = {16'd0, status_malformed_count};
      ADDR_UNEXPECTED_COUNT: read_value = {16'd0, status_unexpected_count};
      ADDR_FRAME_COUNT:      read_value = sts_tx;
      default:               mapped     = 1'b0;
    endcase
  end

  // Read data and error are registered before the access cycle, because the
  // bus budgets leave no time for a path from paddr to prdata within it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata  <= 32'd0;
      pslverr <= 1'b0;
    end else begin
      prdata  <= (capture & !pwrite) ? read_value : 32'd0;
      pslverr <= capture & (!mapped | (pwrite & !writable));
    end
  end

  // Held low for a cycle after reset as well, so that an access waiting through
  // the reset has its read data registered before it completes
  logic bus_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ready <= 1'b0;
    end else begin
      bus_ready <= 1'b1;
    end
  end

  // The synchronized reset holds an access at once, without waiting for an
  // edge, so that no write completes into registers being reset
  assign pready = bus_ready & rst_n;

endmodule
