// Port list of the one-step delay, so that the SystemVerilog frontend leaves a black box
// for the Verilog model to fill.
module combine_seq_step (
  input  logic d,
  output logic q
);
endmodule
