// Miter of the ingest and its fill_en mutant on the same inputs, with the shadow of the
// fill_en proofs driven from the original as it is there.
// Each solver step is half a clk period: clk rises on odd steps and falls on even ones.
module ingest_fill_en_tie;

  // CLOCK
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // FREE INPUTS
  // Every input may change in any step. The proof script feeds the mutant's ingest logic
  // from the original's sample FIFO and cuts that FIFO, so its outputs are free too.
  (* anyseq *) logic        rst_n;
  (* anyseq *) logic        chan_clk;
  (* anyseq *) logic        chan_rst_n;
  (* anyseq *) logic        scan_en;
  (* anyseq *) logic [15:0] smp_i;
  (* anyseq *) logic [15:0] smp_q;
  (* anyseq *) logic        smp_valid;
  (* anyseq *) logic        frame_strobe;
  (* anyseq *) logic        enable;
  (* anyseq *) logic        init_done;
  (* anyseq *) logic        seq_busy;

  // OUTPUTS
  // fill_en apart, in the order sym_valid, sym_buffer, sym_slot, sym_index, fill_buffer,
  // fill_addr, fill_data, overrun, smp_ready
  logic [1:0]  original_fill_en;
  logic [1:0]  mutant_fill_en;
  logic [52:0] original_outputs;
  logic [52:0] mutant_outputs;

  ulr_ingest u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .chan_clk     (chan_clk),
    .chan_rst_n   (chan_rst_n),
    .scan_en      (scan_en),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .smp_ready    (original_outputs[0]),
    .frame_strobe (frame_strobe),
    .enable       (enable),
    .init_done    (init_done),
    .seq_busy     (seq_busy),
    .sym_valid    (original_outputs[52]),
    .sym_buffer   (original_outputs[51]),
    .sym_slot     (original_outputs[50:47]),
    .sym_index    (original_outputs[46:44]),
    .fill_buffer  (original_outputs[43]),
    .fill_en      (original_fill_en),
    .fill_addr    (original_outputs[42:34]),
    .fill_data    (original_outputs[33:2]),
    .overrun      (original_outputs[1])
  );

  ulr_ingest_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .chan_clk     (chan_clk),
    .chan_rst_n   (chan_rst_n),
    .scan_en      (scan_en),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .smp_ready    (mutant_outputs[0]),
    .frame_strobe (frame_strobe),
    .enable       (enable),
    .init_done    (init_done),
    .seq_busy     (seq_busy),
    .sym_valid    (mutant_outputs[52]),
    .sym_buffer   (mutant_outputs[51]),
    .sym_slot     (mutant_outputs[50:47]),
    .sym_index    (mutant_outputs[46:44]),
    .fill_buffer  (mutant_outputs[43]),
    .fill_en      (mutant_fill_en),
    .fill_addr    (mutant_outputs[42:34]),
    .fill_data    (mutant_outputs[33:2]),
    .overrun      (mutant_outputs[1])
  );

  // PROBES
  // The proof script ties these to the two copies' signals. The state is strobe, slot_on,
  // sample, symbol, slot_count, complete, complete_slot and complete_index.
  logic [9:0]  sample_now;
  logic [26:0] original_state;
  logic [26:0] mutant_state;

  // SHADOW
  logic mutant_even;
  logic mutant_only;

  ingest_fill_en_shadow u_shadow (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_now  (sample_now),
    .fill_en     (original_fill_en),
    .mutant_even (mutant_even),
    .mutant_only (mutant_only)
  );

  // RESET
  logic step_seen = 1'b0;

  always @($global_clock) begin
    step_seen <= 1'b1;
  end

  always @(*) begin
    if (!step_seen) begin
      assume (!rst_n);
    end
  end

  // EQUALITY
  // The mutant writes where the original does and where the shadow says, and nowhere else.
  // The state and mutant_even are asserted because the induction needs them.
  always @(*) begin
    assert ((mutant_fill_en[0] && !original_fill_en[0]) == mutant_only);
    assert (!original_fill_en[0] || mutant_fill_en[0]);
    assert (mutant_fill_en[1] == original_fill_en[1]);
    assert (mutant_outputs == original_outputs);
    assert (mutant_state == original_state);
    assert (mutant_even == mutant_fill_en[0]);
  end

endmodule
