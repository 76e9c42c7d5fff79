// One-step delay on the solver's own step, read by the plain Verilog frontend,
// which takes the gclk attribute as the global clock.
module combine_seq_step (
  input  wire d,
  output reg  q
);

  (* gclk *) wire step;

  initial q = 1'b0;

  always @(posedge step) begin
    q <= d;
  end

endmodule
