// FREE WORD
// Read by the Yosys Verilog reader, which takes $anyseq: the word changes freely in every step.
module free_word (value);
  output [31:0] value;

  assign value = $anyseq;
endmodule
