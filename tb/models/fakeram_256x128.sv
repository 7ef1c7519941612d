// =============================================================================
// fakeram_256x128.sv    Simulation model of the 256x128 SRAM macro
// =============================================================================

// The kit's own model ORs a write into the old word; this one replaces it.
// A cycle without ce_in leaves the read data unknown, as the macro does.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
