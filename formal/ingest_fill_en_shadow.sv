// The fill_en mutant's even-bank write enable and the part of it that the original
// does not make. sample_now and fill_en are the original ingest's.
module ingest_fill_en_shadow (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] sample_now,
  input  logic [1:0] fill_en,
  output logic       mutant_even,
  output logic       mutant_only
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_even <= 1'b0;
    end else begin
      mutant_even <= ~sample_now[0];
    end
  end

  assign mutant_only = mutant_even && !fill_en[0];

endmodule
