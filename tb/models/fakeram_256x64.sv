// ============================================================================
// fakeram_256x64.sv -- simulation model of the 256x64 SRAM macro
// ============================================================================

`include "tb/models/tm_sram_fault.svh"

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [256];

  // Read data is unknown after any cycle without a read, so the design
  // must never use it outside the cycle that follows its own read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in ^ tm_sram_fault::take($realtime).side;
      rd_out       <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
