// =============================================================================
// cle_crc32.sv          CRC-32 next state over one data word
// =============================================================================

// Data bit 0 enters first, which is the bit order of the reflected CRC-32 on
// a byte string with byte k in bits 8k+7 to 8k.
module cle_crc32
  import cle_pkg::*;
#(
  parameter int WIDTH = 128
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam int TERMS = WIDTH + 32;

  // Serial reference, evaluated only while the masks are built
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [WIDTH-1:0] bits);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < WIDTH; i++) begin
      state = {1'b0, state[31:1]} ^ (CRC_POLY_REFLECTED & {32{state[0] ^ bits[i]}});
    end
    return state;
  endfunction

  // Each output bit is the parity of a fixed set of input bits. Building the
  // sets ahead lets synthesis make a balanced XOR tree for each bit, where
  // the serial form above would give a chain of WIDTH gates.
  function automatic logic [TERMS-1:0] build_mask(input int bit_index);
    logic [TERMS-1:0] mask;
    logic [31:0]      column;
    for (int term = 0; term < TERMS; term++) begin
      if (term < 32) begin
        column = crc_step(32'd1 << term, '0);
      end else begin
        column = crc_step('0, WIDTH'(1) << (term - 32));
      end
      mask[term] = column[bit_index];
    end
    return mask;
  endfunction

  logic [TERMS-1:0] terms;

  assign terms = {data, crc_in};

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    localparam logic [TERMS-1:0] MASK = build_mask(bit_index);

    assign crc_out[bit_index] = ^(terms & MASK);
  end

endmodule
