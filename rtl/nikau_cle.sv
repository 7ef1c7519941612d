// =============================================================================
// nikau_cle.sv          Checkpoint log engine, top level
// =============================================================================

module nikau_cle
  import cle_pkg::*;
#(
  parameter int SLICES = 4
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_tx,
  input  logic         clk_ack,
  input  logic         pclk,
  input  logic         rst_core_n,
  input  logic         rst_tx_n,
  input  logic         rst_ack_n,
  input  logic         presetn,

  // Capture port
  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [511:0] cap_data,
  input  logic [45:0]  cap_addr,
  input  logic         cap_close_valid,
  output logic         cap_close_ready,

  // Posted write in
  input  logic         io_in_valid,
  output logic         io_in_ready,
  input  logic [127:0] io_in_data,
  input  logic [15:0]  io_in_strb,
  input  logic [43:0]  io_in_addr,
  input  logic         io_in_last,

  // Released write out
  output logic         io_out_valid,
  input  logic         io_out_ready,
  output logic [127:0] io_out_data,
  output logic [15:0]  io_out_strb,
  output logic [43:0]  io_out_addr,
  output logic         io_out_last,

  // Transmit lanes
  output logic [31:0]  link0_data,
  output logic         link0_frame,
  output logic         link0_clk,
  output logic [31:0]  link1_data,
  output logic         link1_frame,
  output logic         link1_clk,
  output logic [31:0]  link2_data,
  output logic         link2_frame,
  output logic         link2_clk,
  output logic [31:0]  link3_data,
  output logic         link3_frame,
  output logic         link3_clk,

  // Return lane
  input  logic [7:0]   ack_data,
  input  logic         ack_frame,

  // Register bus
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic tx_rst_n;
  logic ack_rst_n;
  logic p_rst_n;

  cle_reset_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // A core reset also resets the transmit and return-lane domains
  cle_reset_sync u_tx_rst (
    .clk       (clk_tx),
    .rst_in_n  (rst_tx_n & core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tx_rst_n)
  );

  cle_reset_sync u_ack_rst (
    .clk       (clk_ack),
    .rst_in_n  (rst_ack_n & core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ack_rst_n)
  );

  cle_reset_sync u_p_rst (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (p_rst_n)
  );

  // Copies for the receiving side of each crossing. Each is taken from the
  // sender's synchronized reset, so that it is released only after the
  // sender's clock has run through its own reset. A reset of the receiver
  // alone is handed back to the sender inside each bus crossing.
  logic tx_rst_core_n;
  logic ack_rst_core_n;
  logic p_rst_core_n;
  logic p_rst_tx_n;
  logic core_rst_p_n;
  logic tx_rst_p_n;

  // The transmit and return-lane resets gate logic in clk_core that they do
  // not reset, so each is taken through a plain synchronizer and asserts on a
  // clk_core edge. Either domain stays in reset for a whole period of its own
  // clock or more, longer than a clk_core period, so the copy cannot miss it.
  cle_sync u_tx_rst_core (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (tx_rst_n),
    .sync_out (tx_rst_core_n)
  );

  cle_sync u_ack_rst_core (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (ack_rst_n),
    .sync_out (ack_rst_core_n)
  );

  cle_reset_sync u_p_rst_core (
    .clk       (clk_core),
    .rst_in_n  (p_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (p_rst_core_n)
  );

  cle_reset_sync u_p_rst_tx (
    .clk       (clk_tx),
    .rst_in_n  (p_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (p_rst_tx_n)
  );

  cle_reset_sync u_core_rst_p (
    .clk       (pclk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_p_n)
  );

  cle_reset_sync u_tx_rst_p (
    .clk       (pclk),
    .rst_in_n  (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tx_rst_p_n)
  );

  // Low only while both pins are low, a restart of the whole engine, which
  // alone returns the session number to its reset value
  logic restart_p_n;

  cle_reset_sync u_restart_rst (
    .clk       (pclk),
    .rst_in_n  (presetn | rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (restart_p_n)
  );

  // ===========================================================================
  // Configuration and status crossings
  // ===========================================================================

  localparam int CFG_CORE_BITS = 33;
  localparam int CFG_TX_BITS   = 2;
  localparam int STS_CORE_BITS = 151;
  localparam int STS_TX_BITS   = 32;

  localparam logic [CFG_CORE_BITS-1:0] CFG_CORE_RESET = {1'b0, 8'd0, 16'd2048, 8'd64};
  localparam logic [CFG_TX_BITS-1:0]   CFG_TX_RESET   = '0;

  logic [CFG_CORE_BITS-1:0] cfg_core_src;
  logic                     cfg_core_send;
  logic                     cfg_core_busy;
  logic [CFG_CORE_BITS-1:0] cfg_core;
  logic                     cfg_core_load;
  logic                     cfg_core_valid;

  logic [CFG_TX_BITS-1:0]   cfg_tx_src;
  logic                     cfg_tx_send;
  logic                     cfg_tx_busy;
  logic [CFG_TX_BITS-1:0]   cfg_tx;
  logic                     cfg_tx_load;
  logic                     cfg_tx_valid;

  logic [STS_CORE_BITS-1:0] sts_core_src;
  logic                     sts_core_busy;
  logic [STS_CORE_BITS-1:0] sts_core;
  logic                     sts_core_load;
  logic                     sts_core_valid;

  logic [STS_TX_BITS-1:0]   sts_tx_src;
  logic                     sts_tx_busy;
  logic [STS_TX_BITS-1:0]   sts_tx;
  logic                     sts_tx_load;
  logic                     sts_tx_valid;

  cle_cdc_bus #(
    .WIDTH       (CFG_CORE_BITS),
    .RESET_VALUE (CFG_CORE_RESET)
  ) u_cfg_core (
    .scan_mode     (scan_mode),
    .src_clk       (pclk),
    .src_rst_n     (p_rst_n),
    .src_far_rst_n (core_rst_p_n),
    .src_send      (cfg_core_send),
    .src_data      (cfg_core_src),
    .src_busy      (cfg_core_busy),
    .dst_clk       (clk_core),
    .dst_rst_n     (core_rst_n),
    .dst_far_rst_n (p_rst_core_n),
    .dst_load      (cfg_core_load),
    .dst_valid     (cfg_core_valid),
    .dst_data      (cfg_core)
  );

  cle_cdc_bus #(
    .WIDTH       (CFG_TX_BITS),
    .RESET_VALUE (CFG_TX_RESET)
  ) u_cfg_tx (
    .scan_mode     (scan_mode),
    .src_clk       (pclk),
    .src_rst_n     (p_rst_n),
    .src_far_rst_n (tx_rst_p_n),
    .src_send      (cfg_tx_send),
    .src_data      (cfg_tx_src),
    .src_busy      (cfg_tx_busy),
    .dst_clk       (clk_tx),
    .dst_rst_n     (tx_rst_n),
    .dst_far_rst_n (p_rst_tx_n),
    .dst_load      (cfg_tx_load),
    .dst_valid     (cfg_tx_valid),
    .dst_data      (cfg_tx)
  );

  // Status is sent again as soon as the last copy has been taken
  cle_cdc_bus #(
    .WIDTH       (STS_CORE_BITS),
    .RESET_VALUE ('0)
  ) u_sts_core (
    .scan_mode     (scan_mode),
    .src_clk       (clk_core),
    .src_rst_n     (core_rst_n),
    .src_far_rst_n (p_rst_core_n),
    .src_send      (1'b1),
    .src_data      (sts_core_src),
    .src_busy      (sts_core_busy),
    .dst_clk       (pclk),
    .dst_rst_n     (p_rst_n),
    .dst_far_rst_n (core_rst_p_n),
    .dst_load      (sts_core_load),
    .dst_valid     (sts_core_valid),
    .dst_data      (sts_core)
  );

  cle_cdc_bus #(
    .WIDTH       (STS_TX_BITS),
    .RESET_VALUE ('0)
  ) u_sts_tx (
    .scan_mode     (scan_mode),
    .src_clk       (clk_tx),
    .src_rst_n     (tx_rst_n),
    .src_far_rst_n (p_rst_tx_n),
    .src_send      (1'b1),
    .src_data      (sts_tx_src),
    .src_busy      (sts_tx_busy),
    .dst_clk       (pclk),
    .dst_rst_n     (p_rst_n),
    .dst_far_rst_n (tx_rst_p_n),
    .dst_load      (sts_tx_load),
    .dst_valid     (sts_tx_valid),
    .dst_data      (sts_tx)
  );

  // Core configuration fields
  logic [7:0]  cfg_flush_cycles;
  logic [15:0] cfg_ack_timeout;
  logic [7:0]  cfg_session;
  logic        core_count_clear;

  assign cfg_flush_cycles = cfg_core[7:0];
  assign cfg_ack_timeout  = cfg_core[23:8];
  assign cfg_session      = cfg_core[31:24];
  assign core_count_clear = cfg_core_load & cfg_core[32];

  // Transmit configuration fields
  logic cfg_tx_hold;
  logic tx_count_clear;

  assign cfg_tx_hold    = cfg_tx[0];
  assign tx_count_clear = cfg_tx_load & cfg_tx[1];

  // ===========================================================================
  // Signals between the core datapath, the link and the commit controller
  // ===========================================================================

  // Epochs
  logic [7:0]  open_epoch;
  logic        draining;
  logic        close_allow;
  logic        close_accept;
  logic        ack_free;
  logic [7:0]  session;
  logic        end_sent;
  logic [7:0]  end_sent_epoch;

  // Log status
  logic [11:0] log_used;
  logic        overdue;
  logic [15:0] resend_count;
  logic [31:0] line_count;

  // Transmit FIFO, core side
  logic                      fifo_wr_en;
  logic [FIFO_WORD_BITS-1:0] fifo_wr_word;
  logic [4:0]                fifo_free;
  logic                      fifo_end_read;

  // ===========================================================================
  // Core datapath: capture, compressor, packer, log
  // ===========================================================================

  // Records handed from the packer to the log
  logic         rec_valid;
  logic [2:0]   rec_beats;
  logic [639:0] rec_data;
  logic         rec_close;
  logic [7:0]   rec_close_epoch;
  logic [12:0]  log_free;

  // Input register to slices
  logic                    capture_line_valid;
  logic                    capture_close_valid;
  logic [511:0]            capture_line;
  logic [SLICES-1:0][63:0] capture_base;
  logic [45:0]             capture_addr;
  logic [7:0]              capture_epoch;

  // Slices to encoding select
  logic                    slice_line_valid;
  logic                    slice_close_valid;
  logic [45:0]             slice_addr;
  logic [7:0]              slice_epoch;
  logic [7:0][63:0]        slice_word;
  logic [7:0][63:0]        slice_delta;
  logic [7:0]              slice_zero;
  logic [7:0]              slice_same;
  logic [7:0]              slice_fit_b8d1;
  logic [7:0]              slice_fit_b8d2;
  logic [7:0]              slice_fit_b8d4;
  logic [7:0]              slice_fit_b4d1;
  logic [7:0]              slice_fit_b4d2;
  logic [7:0]              slice_fit_b2d1;

  // Encoding select to packer
  logic                    select_line_valid;
  logic                    select_close_valid;
  logic [45:0]             select_addr;
  logic [7:0]              select_epoch;
  logic [8:0]              select_encoding;
  logic [63:0]             select_base;
  logic [7:0][63:0]        select_operand;

  cle_capture #(
    .SLICES (SLICES)
  ) u_capture (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .port_enable     (cfg_core_valid),
    .count_clear     (core_count_clear),
    .cap_valid       (cap_valid),
    .cap_ready       (cap_ready),
    .cap_data        (cap_data),
    .cap_addr        (cap_addr),
    .cap_close_valid (cap_close_valid),
    .cap_close_ready (cap_close_ready),
    .close_allow     (close_allow),
    .close_accept    (close_accept),
    .open_epoch      (open_epoch),
    .log_free        (log_free),
    .out_line_valid  (capture_line_valid),
    .out_close_valid (capture_close_valid),
    .out_line        (capture_line),
    .out_base        (capture_base),
    .out_addr        (capture_addr),
    .out_epoch       (capture_epoch),
    .line_count      (line_count)
  );

  cle_compressor #(
    .SLICES (SLICES)
  ) u_compressor (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .in_line_valid   (capture_line_valid),
    .in_close_valid  (capture_close_valid),
    .in_line         (capture_line),
    .in_base         (capture_base),
    .in_addr         (capture_addr),
    .in_epoch        (capture_epoch),
    .out_line_valid  (slice_line_valid),
    .out_close_valid (slice_close_valid),
    .out_addr        (slice_addr),
    .out_epoch       (slice_epoch),
    .out_word        (slice_word),
    .out_delta       (slice_delta),
    .out_zero        (slice_zero),
    .out_same        (slice_same),
    .out_fit_b8d1    (slice_fit_b8d1),
    .out_fit_b8d2    (slice_fit_b8d2),
    .out_fit_b8d4    (slice_fit_b8d4),
    .out_fit_b4d1    (slice_fit_b4d1),
    .out_fit_b4d2    (slice_fit_b4d2),
    .out_fit_b2d1    (slice_fit_b2d1)
  );

  cle_comp_select u_comp_select (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .in_line_valid   (slice_line_valid),
    .in_close_valid  (slice_close_valid),
    .in_addr         (slice_addr),
    .in_epoch        (slice_epoch),
    .in_word         (slice_word),
    .in_delta        (slice_delta),
    .in_zero         (slice_zero),
    .in_same         (slice_same),
    .in_fit_b8d1     (slice_fit_b8d1),
    .in_fit_b8d2     (slice_fit_b8d2),
    .in_fit_b8d4     (slice_fit_b8d4),
    .in_fit_b4d1     (slice_fit_b4d1),
    .in_fit_b4d2     (slice_fit_b4d2),
    .in_fit_b2d1     (slice_fit_b2d1),
    .out_line_valid  (select_line_valid),
    .out_close_valid (select_close_valid),
    .out_addr        (select_addr),
    .out_epoch       (select_epoch),
    .out_encoding    (select_encoding),
    .out_base        (select_base),
    .out_operand     (select_operand)
  );

  cle_packer u_packer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .in_line_valid   (select_line_valid),
    .in_close_valid  (select_close_valid),
    .in_addr         (select_addr),
    .in_epoch        (select_epoch),
    .in_encoding     (select_encoding),
    .in_base         (select_base),
    .in_operand      (select_operand),
    .rec_valid       (rec_valid),
    .rec_beats       (rec_beats),
    .rec_data        (rec_data),
    .rec_close       (rec_close),
    .rec_close_epoch (rec_close_epoch)
  );

  cle_log_manager u_log_manager (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .tx_rst_n         (tx_rst_core_n),
    .scan_mode        (scan_mode),
    .cfg_flush_cycles (cfg_flush_cycles),
    .cfg_ack_timeout  (cfg_ack_timeout),
    .count_clear      (core_count_clear),
    .session          (session),
    .rec_valid        (rec_valid),
    .rec_beats        (rec_beats),
    .rec_data         (rec_data),
    .rec_close        (rec_close),
    .rec_close_epoch  (rec_close_epoch),
    .log_free         (log_free),
    .ack_free         (ack_free),
    .end_sent         (end_sent),
    .end_sent_epoch   (end_sent_epoch),
    .fifo_wr_en       (fifo_wr_en),
    .fifo_wr_word     (fifo_wr_word),
    .fifo_free        (fifo_free),
    .fifo_end_read    (fifo_end_read),
    .log_used         (log_used),
    .overdue          (overdue),
    .resend_count     (resend_count)
  );

  // ===========================================================================
  // Link: FIFO, framer, lanes
  // ===========================================================================

  logic                      fifo_rd_en;
  logic [FIFO_WORD_BITS-1:0] fifo_rd_word;
  logic [4:0]                fifo_rd_count;
  logic [127:0]              lane_flit;
  logic                      lane_frame;
  logic [31:0]               frame_count;

  cle_tx_fifo u_tx_fifo (
    .wr_clk       (clk_core),
    .wr_rst_n     (core_rst_n),
    .wr_far_rst_n (tx_rst_core_n),
    .wr_en        (fifo_wr_en),
    .wr_word      (fifo_wr_word),
    .wr_free      (fifo_free),
    .end_read     (fifo_end_read),
    .rd_clk       (clk_tx),
    .rd_rst_n     (tx_rst_n),
    .rd_en        (fifo_rd_en),
    .rd_word      (fifo_rd_word),
    .rd_count     (fifo_rd_count),
    .scan_mode    (scan_mode)
  );

  cle_framer u_framer (
    .clk         (clk_tx),
    .rst_n       (tx_rst_n),
    .scan_mode   (scan_mode),
    .cfg_valid   (cfg_tx_valid),
    .cfg_hold    (cfg_tx_hold),
    .count_clear (tx_count_clear),
    .fifo_count  (fifo_rd_count),
    .fifo_word   (fifo_rd_word),
    .fifo_rd_en  (fifo_rd_en),
    .lane_flit   (lane_flit),
    .lane_frame  (lane_frame),
    .frame_count (frame_count)
  );

  cle_lane_tx u_lane0 (
    .clk        (clk_tx),
    .rst_n      (tx_rst_n),
    .lane_bits  (lane_flit[31:0]),
    .lane_frame (lane_frame),
    .pin_data   (link0_data),
    .pin_frame  (link0_frame)
  );

  cle_lane_tx u_lane1 (
    .clk        (clk_tx),
    .rst_n      (tx_rst_n),
    .lane_bits  (lane_flit[63:32]),
    .lane_frame (lane_frame),
    .pin_data   (link1_data),
    .pin_frame  (link1_frame)
  );

  cle_lane_tx u_lane2 (
    .clk        (clk_tx),
    .rst_n      (tx_rst_n),
    .lane_bits  (lane_flit[95:64]),
    .lane_frame (lane_frame),
    .pin_data   (link2_data),
    .pin_frame  (link2_frame)
  );

  cle_lane_tx u_lane3 (
    .clk        (clk_tx),
    .rst_n      (tx_rst_n),
    .lane_bits  (lane_flit[127:96]),
    .lane_frame (lane_frame),
    .pin_data   (link3_data),
    .pin_frame  (link3_frame)
  );

  cle_clock_forward u_fwd0 (
    .clk     (clk_tx),
    .fwd_clk (link0_clk)
  );

  cle_clock_forward u_fwd1 (
    .clk     (clk_tx),
    .fwd_clk (link1_clk)
  );

  cle_clock_forward u_fwd2 (
    .clk     (clk_tx),
    .fwd_clk (link2_clk)
  );

  cle_clock_forward u_fwd3 (
    .clk     (clk_tx),
    .fwd_clk (link3_clk)
  );

  assign sts_tx_src = frame_count;

  // ===========================================================================
  // Return lane, posted writes and release
  // ===========================================================================

  logic        ack_toggle;
  logic        ack_msg_good;
  logic [7:0]  ack_msg_session;
  logic [7:0]  ack_msg_epoch;

  logic         head_valid;
  logic [7:0]   head_tag;
  logic [43:0]  head_addr;
  logic [1:0]   head_last_beat;
  logic [511:0] head_data;
  logic [63:0]  head_strb;
  logic         head_pop;
  logic [8:0]   store_used;
  logic         store_tag_guard;

  logic [15:0] ack_count;
  logic [15:0] msg_count;
  logic [15:0] malformed_count;
  logic [15:0] unexpected_count;

  cle_ack_rx u_ack_rx (
    .clk         (clk_ack),
    .rst_n       (ack_rst_n),
    .ack_data    (ack_data),
    .ack_frame   (ack_frame),
    .msg_toggle  (ack_toggle),
    .msg_good    (ack_msg_good),
    .msg_session (ack_msg_session),
    .msg_epoch   (ack_msg_epoch)
  );

  cle_io_hold u_io_hold (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .port_enable    (cfg_core_valid),
    .open_epoch     (open_epoch),
    .io_in_valid    (io_in_valid),
    .io_in_ready    (io_in_ready),
    .io_in_data     (io_in_data),
    .io_in_strb     (io_in_strb),
    .io_in_addr     (io_in_addr),
    .io_in_last     (io_in_last),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_addr      (head_addr),
    .head_last_beat (head_last_beat),
    .head_data      (head_data),
    .head_strb      (head_strb),
    .head_pop       (head_pop),
    .store_used     (store_used),
    .tag_guard      (store_tag_guard)
  );

  cle_commit u_commit (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .ack_rst_n        (ack_rst_core_n),
    .scan_mode        (scan_mode),
    .cfg_valid        (cfg_core_valid),
    .cfg_session      (cfg_session),
    .count_clear      (core_count_clear),
    .ack_toggle       (ack_toggle),
    .ack_msg_good     (ack_msg_good),
    .ack_msg_session  (ack_msg_session),
    .ack_msg_epoch    (ack_msg_epoch),
    .close_accept     (close_accept),
    .end_sent         (end_sent),
    .end_sent_epoch   (end_sent_epoch),
    .open_epoch       (open_epoch),
    .draining         (draining),
    .close_allow      (close_allow),
    .ack_free         (ack_free),
    .session          (session),
    .tag_guard        (store_tag_guard),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .head_addr        (head_addr),
    .head_last_beat   (head_last_beat),
    .head_data        (head_data),
    .head_strb        (head_strb),
    .head_pop         (head_pop),
    .io_out_valid     (io_out_valid),
    .io_out_ready     (io_out_ready),
    .io_out_data      (io_out_data),
    .io_out_strb      (io_out_strb),
    .io_out_addr      (io_out_addr),
    .io_out_last      (io_out_last),
    .ack_count        (ack_count),
    .msg_count        (msg_count),
    .malformed_count  (malformed_count),
    .unexpected_count (unexpected_count)
  );

  assign sts_core_src = {unexpected_count,
                         malformed_count,
                         msg_count,
                         resend_count,
                         ack_count,
                         line_count,
                         store_used,
                         log_used,
                         session,
                         overdue,
                         draining,
                         open_epoch};

  // ===========================================================================
  // Register bus
  // ===========================================================================

  cle_apb_regs u_apb_regs (
    .clk            (pclk),
    .rst_n          (p_rst_n),
    .restart_n      (restart_p_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .core_rst_n     (core_rst_p_n),
    .tx_rst_n       (tx_rst_p_n),
    .cfg_core       (cfg_core_src),
    .cfg_core_send  (cfg_core_send),
    .cfg_core_busy  (cfg_core_busy),
    .cfg_tx         (cfg_tx_src),
    .cfg_tx_send    (cfg_tx_send),
    .cfg_tx_busy    (cfg_tx_busy),
    .sts_core       (sts_core),
    .sts_core_load  (sts_core_load),
    .sts_core_valid (sts_core_valid),
    .sts_tx         (sts_tx),
    .sts_tx_load    (sts_tx_load),
    .sts_tx_valid   (sts_tx_valid)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The chains are stitched into the netlist after placement
  assign scan_out = '0;

endmodule
