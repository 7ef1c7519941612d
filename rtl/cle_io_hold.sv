// =============================================================================
// cle_io_hold.sv        Posted-write store and staged head
// =============================================================================

module cle_io_hold
  import cle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         port_enable,
  input  logic [7:0]   open_epoch,

  // Posted write in
  input  logic         io_in_valid,
  output logic         io_in_ready,
  input  logic [127:0] io_in_data,
  input  logic [15:0]  io_in_strb,
  input  logic [43:0]  io_in_addr,
  input  logic         io_in_last,

  // Staged head
  output logic         head_valid,
  output logic [7:0]   head_tag,
  output logic [43:0]  head_addr,
  output logic [1:0]   head_last_beat,
  output logic [511:0] head_data,
  output logic [63:0]  head_strb,
  input  logic         head_pop,

  // Occupancy
  output logic [8:0]   store_used,
  output logic         tag_guard
);

  localparam logic [8:0] STORE_FULL = 9'(STORE_DEPTH);

  // ===========================================================================
  // Posted-write port
  // ===========================================================================

  logic       in_ready;
  logic       accept;
  logic [1:0] beat_count;
  logic       first;
  logic       ending;
  logic       first_accept;

  assign accept       = io_in_valid & in_ready;
  assign first        = beat_count == 2'd0;
  assign ending       = io_in_last | (beat_count == 2'd3);
  assign first_accept = accept & first;

  // Beat index of the next beat to arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
    end else if (accept) begin
      beat_count <= ending ? 2'd0 : beat_count + 2'd1;
    end
  end

  // Beat input register
  logic         beat_clk;
  logic [127:0] in_data;
  logic [1:0]   in_beat;
  logic         in_last;

  cle_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_data <= io_in_data;
    in_beat <= beat_count;
    in_last <= ending;
  end

  // Address and epoch tag of the write, from its first beat
  logic        first_clk;
  logic [43:0] write_addr;
  logic [7:0]  write_tag;

  cle_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_accept),
    .test_enable (scan_mode),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    write_addr <= io_in_addr;
    write_tag  <= open_epoch;
  end

  // Strobes of every beat, written to the descriptor with the last one
  logic [15:0] write_strb [4];

  for (genvar b = 0; b < 4; b++) begin : g_strb
    logic        strb_clk;
    logic [15:0] strb;

    cle_clock_gate u_strb_gate (
      .clk         (clk),
      .enable      (accept & (beat_count == 2'(b))),
      .test_enable (scan_mode),
      .gated_clk   (strb_clk)
    );

    always_ff @(posedge strb_clk) begin
      strb <= io_in_strb;
    end

    assign write_strb[b] = strb;
  end

  // ===========================================================================
  // Store pointers
  // ===========================================================================

  // Beat waiting in the input register. A release read takes every SRAM for
  // its cycle, so the beat is written in the next one, when the port is
  // already held off by io_in_ready.
  logic       in_valid;
  logic       read_cycle;
  logic       write;
  logic       write_end;

  assign write     = in_valid & !read_cycle;
  assign write_end = write & in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept | (in_valid & read_cycle);
    end
  end

  // Entry being filled, head entry, and complete entries not yet read
  logic [7:0] fill_ptr;
  logic [7:0] head_ptr;
  logic [8:0] complete;
  logic       read_start;

  // The counts below step by one from values formed ahead of the late
  // head_pop and io_in_valid. They are chosen by AND-OR, because synthesis
  // would move a multiplexer in front of the adders.
  function automatic logic [8:0] step(input logic [8:0] count, input logic up, input logic down);
    return ({9{up & !down}} & (count + 9'd1))
         | ({9{down & !up}} & (count - 9'd1))
         | ({9{up == down}} & count);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ptr <= '0;
      head_ptr <= '0;
      complete <= '0;
    end else begin
      fill_ptr <= fill_ptr + 8'(write_end);
      head_ptr <= head_ptr + 8'(head_pop);
      complete <= step(complete, write_end, read_start);
    end
  end

  // Entries held, from the first beat accepted until popped. The status copy
  // follows a cycle later, so that the count can stay beside the port.
  logic [8:0] store_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
      store_used  <= '0;
    end else begin
      store_count <= step(store_count, first_accept, head_pop);
      store_used  <= store_count;
    end
  end

  // Port ready, a cycle ahead, formed for both outcomes of this cycle's beat
  logic full_if_first;
  logic full_if_idle;
  logic ready_if_accept;
  logic ready_if_idle;
  logic ready_next;

  assign full_if_first   = !head_pop & ((store_count == STORE_FULL) | (store_count == STORE_FULL - 9'd1));
  assign full_if_idle    = !head_pop & (store_count == STORE_FULL);
  assign ready_if_accept = port_enable & !read_start & (!ending | !(first ? full_if_first : full_if_idle));
  assign ready_if_idle   = port_enable & !read_start & (!first | !full_if_idle);
  assign ready_next      = (accept & ready_if_accept) | (!accept & ready_if_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // The synchronized reset asserts without a clock edge, so it also masks the
  // port ready at once. The beat logic behind it is reset at the next edge.
  assign io_in_ready = in_ready & rst_n;

  // ===========================================================================
  // SRAMs
  // ===========================================================================

  logic [7:0]   sram_addr;
  logic [3:0]   data_write;
  logic [3:0]   data_ce;
  logic         desc_ce;
  logic [63:0]  desc_word;
  logic [63:0]  strb_word;
  logic [127:0] data_read [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  desc_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  strb_read;

  assign sram_addr = read_cycle ? head_ptr : fill_ptr;

  for (genvar b = 0; b < 4; b++) begin : g_data_ce
    assign data_write[b] = write & (in_beat == 2'(b));
    assign data_ce[b]    = read_cycle | data_write[b];
  end

  assign desc_ce   = read_cycle | write_end;
  assign desc_word = {10'd0, write_tag, in_beat, write_addr};
  assign strb_word = {write_strb[3], write_strb[2], write_strb[1], write_strb[0]};

  // Data, beat b of entry e in SRAM b at address e
  cle_sram_256x128 u_data_sram_0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_write[0]),
    .addr  (sram_addr),
    .wdata (in_data),
    .rdata (data_read[0])
  );

  cle_sram_256x128 u_data_sram_1 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_write[1]),
    .addr  (sram_addr),
    .wdata (in_data),
    .rdata (data_read[1])
  );

  cle_sram_256x128 u_data_sram_2 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_write[2]),
    .addr  (sram_addr),
    .wdata (in_data),
    .rdata (data_read[2])
  );

  cle_sram_256x128 u_data_sram_3 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_write[3]),
    .addr  (sram_addr),
    .wdata (in_data),
    .rdata (data_read[3])
  );

  // Descriptor, with tag, last beat and address in SRAM 0 and strobes in SRAM 1
  cle_sram_256x64 u_desc_sram_0 (
    .clk   (clk),
    .ce    (desc_ce),
    .we    (write_end),
    .addr  (sram_addr),
    .wdata (desc_word),
    .rdata (desc_read)
  );

  cle_sram_256x64 u_desc_sram_1 (
    .clk   (clk),
    .ce    (desc_ce),
    .we    (write_end),
    .addr  (sram_addr),
    .wdata (strb_word),
    .rdata (strb_read)
  );

  // ===========================================================================
  // Head staging
  // ===========================================================================

  // Read address, SRAM read, staging register
  logic fetch;
  logic stage_free;

  assign stage_free = !read_cycle & !fetch & (!head_valid | head_pop);
  assign read_start = stage_free & (complete != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
      fetch      <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      read_cycle <= read_start;
      fetch      <= read_cycle;
      head_valid <= fetch | (head_valid & !head_pop);
    end
  end

  // Staging register
  logic stage_clk;

  cle_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    head_data      <= {data_read[3], data_read[2], data_read[1], data_read[0]};
    head_strb      <= strb_read;
    head_addr      <= desc_read[43:0];
    head_last_beat <= desc_read[45:44];
    head_tag       <= desc_read[53:46];
  end

  // ===========================================================================
  // Tag guard
  // ===========================================================================

  // The guard takes the tag of the last staged entry, or of the first write
  // into an empty store, and follows the open epoch while the store is empty.
  // Tags only grow along the store, so this tag is never newer than the
  // oldest one held. The first write's tag is taken a cycle after its beat,
  // from write_tag, which keeps io_in_valid off these registers.
  logic       empty_now;
  logic       first_into_empty;
  logic [7:0] epoch_seen;
  logic [7:0] oldest_tag;
  logic [7:0] tag_age;
  logic       store_held;

  assign empty_now = (store_count == 9'd0) | ((store_count == 9'd1) & head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_into_empty <= 1'b0;
      epoch_seen       <= '0;
      oldest_tag       <= '0;
    end else begin
      first_into_empty <= first_accept & empty_now;
      epoch_seen       <= open_epoch;

      if (first_into_empty) begin
        oldest_tag <= write_tag;
      end else if (head_valid) begin
        oldest_tag <= head_tag;
      end else if (store_count == 9'd0) begin
        oldest_tag <= epoch_seen;
      end
    end
  end

  // The age is taken from registered epochs and registered before the
  // compare, so the guard follows two cycles late. The age grows only at a
  // close, and no second close is accepted until the first one's
  // acknowledgement has taken effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_age    <= '0;
      store_held <= 1'b0;
      tag_guard  <= 1'b0;
    end else begin
      tag_age    <= epoch_seen - oldest_tag;
      store_held <= store_count != 9'd0;
      tag_guard  <= store_held & (tag_age >= 8'd127);
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(accept & in_valid & read_cycle));

  assert property (@(posedge clk) disable iff (!rst_n) store_count <= STORE_FULL);

  assert property (@(posedge clk) disable iff (!rst_n) !head_pop || head_valid);

endmodule
