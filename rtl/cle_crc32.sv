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

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [WIDTH-1:0] bits);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < WIDTH; i++) begin
      state = {1'b0, state[31:1]} ^ (CRC_POLY_REFLECTED & {32{state[0] ^ bits[i]}});
    end
    return state;
  endfunction

  assign crc_out = crc_step(crc_in, data);

endmodule
