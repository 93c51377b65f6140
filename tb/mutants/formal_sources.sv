// Free values and the clock constraint for the engine checks. The SystemVerilog front end drops the anyseq and
// anyconst attributes of a variable, which then reads as a new free value at every use, so these come from the
// Verilog front end.
module clock_toggle (
  input clk
);

  reg clk_before;

  // Every solver step is one clock phase
  always @($global_clock) begin
    clk_before <= clk;
  end

  always @* begin
    assume (clk != clk_before);
  end

endmodule

module free_word (
  output [63:0] value
);

  assign value = $anyseq;

endmodule

module free_address (
  output [8:0] value
);

  assign value = $anyconst;

endmodule
