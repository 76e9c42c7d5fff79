// Proof models of the kit cells that the proofs reach. The gate follows the kit's
// function: a latch open while CLK is low holds GATE | SCE, and GCLK is CLK ANDed with it.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule
