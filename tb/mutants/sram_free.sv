// SRAM with a free read word, for checks whose cone does not reach the histogram memories.
module sram_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout
);

  (* anyseq *) logic [63:0] free_word;

  assign dout = free_word;

endmodule
