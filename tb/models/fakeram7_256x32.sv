// Behavioural model of the 256 x 32 single-port SRAM macro.

// Cell upsets that the testbench plants in the codeword buffers. While an entry is armed, a write of its match
// word is stored with the flip bits inverted. Nothing is armed unless a run arms it, and synthesis never sees it.
`ifndef SYNTHESIS
// The bench writes these tables, so the lint sees them undriven.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNDRIVEN */
package codeword_upset;
  localparam int ENTRIES = 8;
  bit armed [ENTRIES];
  logic [31:0] match [ENTRIES];
  logic [31:0] flip [ENTRIES];
endpackage
/* verilator lint_on UNDRIVEN */
/* verilator lint_on DECLFILENAME */
`endif

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  function automatic logic [31:0] upset(input logic [31:0] data);
    logic [31:0] bits;
    bits = '0;
`ifndef SYNTHESIS
    for (int k = 0; k < codeword_upset::ENTRIES; k++)
      if (codeword_upset::armed[k] && data == codeword_upset::match[k]) bits = codeword_upset::flip[k];
`endif
    return bits;
  endfunction

  // A write cycle also reads, and returns the old contents.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in ^ upset(wd_in);
      end
    end
  end

endmodule
