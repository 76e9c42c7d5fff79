// The original block with a shadow of the fill_en mutant's extra writes to the sample banks.
// Each solver step is half a clk period: clk rises on odd steps and falls on even ones.
module ingest_fill_en;

  // CLOCK
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // FREE INPUTS
  (* anyseq *) logic        rst_n;
  (* anyseq *) logic        frame_strobe;
  (* anyseq *) logic        llr_ready;
  (* anyseq *) logic        reg_req;
  (* anyseq *) logic        reg_we;
  (* anyseq *) logic [7:0]  reg_addr;
  (* anyseq *) logic [31:0] reg_wdata;

  logic        smp_ready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        llr_valid;
  logic        llr_last;
  logic [15:0] llr_data;
  logic [7:0]  scan_out;

  // The sample FIFO is cut by the proof script, so chan_clk and the samples reach nothing.
  ulr_rx u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .chan_clk     (1'b0),
    .chan_rst_n   (1'b1),
    .smp_i        (16'd0),
    .smp_q        (16'd0),
    .smp_valid    (1'b0),
    .smp_ready    (smp_ready),
    .frame_strobe (frame_strobe),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .llr_valid    (llr_valid),
    .llr_last     (llr_last),
    .llr_data     (llr_data),
    .llr_ready    (llr_ready),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // INPUT TIMING
  // Inputs on clk change only in the step where clk falls. rst_n may fall in any
  // step but rises only where clk falls, and the reset synchronizer releases it.
  logic        step_seen = 1'b0;
  logic        rst_n_last;
  logic [43:0] inputs_last;
  logic [43:0] inputs_now;

  assign inputs_now = {frame_strobe, llr_ready, reg_req, reg_we, reg_addr, reg_wdata};

  always @($global_clock) begin
    step_seen   <= 1'b1;
    rst_n_last  <= rst_n;
    inputs_last <= inputs_now;
  end

  always @(*) begin
    if (!step_seen) begin
      assume (!rst_n);
    end else if (clk) begin
      assume (!rst_n || rst_n_last);
      assume (inputs_now == inputs_last);
    end
  end

  // PROBES
  // The proof script ties these to the block's own signals.
  logic        core_rst_n;
  logic [9:0]  sample_now;
  logic [1:0]  fill_en;
  logic [8:0]  fill_addr;
  logic        fill_buffer;
  logic [3:0]  bank_a_en;
  logic [35:0] bank_a_addr;
  logic [3:0]  bank_b_en;
  logic [35:0] bank_b_addr;
  logic        sym_valid;
  logic        sym_buffer;
  logic [9:0]  sample;
  logic        complete;
  logic [2:0]  seq_state;
  logic        seq_busy;
  logic        pass_buffer;
  logic        pass_start;
  logic        start_due;
  logic        first_due;
  logic        lane_reading;
  logic        lane_buffer;
  logic        lane_speculative;
  logic [4:0]  lane_valid;       // valid1 to valid5
  logic [4:0]  lane_last;        // last1 to last5
  logic        lane_corr_valid;
  logic        lane_anticipate;
  logic        sum_valid;

  // SHADOW WORD
  // One even-bank word, of either buffer, chosen freely and held for the whole run.
  // dirty marks that the mutant has written it since the last write that both make,
  // so the two blocks' copies of the word may differ. The banks keep their words
  // through rst_n, and so does dirty. Both blocks start with equal banks.
  (* anyconst *) logic       shadow_buffer;
  (* anyconst *) logic [8:0] shadow_word;

  logic mutant_even;
  logic mutant_only;
  logic extra_write;
  logic common_write;
  logic shadow_read;
  logic dirty = 1'b0;

  // The tie task proves mutant_only equal to the real mutant's fill_en[0] less the original's
  ingest_fill_en_shadow u_shadow (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sample_now  (sample_now),
    .fill_en     (fill_en),
    .mutant_even (mutant_even),
    .mutant_only (mutant_only)
  );

`ifdef OTHER_BUFFER
  assign extra_write  = mutant_only && (fill_buffer != shadow_buffer) && (fill_addr == shadow_word);
`else
  assign extra_write  = mutant_only && (fill_buffer == shadow_buffer) && (fill_addr == shadow_word);
`endif
  assign common_write = bank_b_en[2 * shadow_buffer] && (bank_b_addr[18 * shadow_buffer +: 9] == shadow_word);
  assign shadow_read  = bank_a_en[2 * shadow_buffer] && (bank_a_addr[18 * shadow_buffer +: 9] == shadow_word);

  always @(posedge clk) begin
    dirty <= extra_write || (dirty && !common_write);
  end

  // HANDED BUFFER
  // handed is set from the first handover after a reset. From then on sym_buffer names
  // the buffer that the sequencer was last given.
  logic handed;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      handed <= 1'b0;
    end else if (sym_valid) begin
      handed <= 1'b1;
    end
  end

  // UNSEEN WRITES
  // The words task proves that the handed buffer never holds a word that the mutant
  // has written alone. The reads task proves that lane 0 reads only the handed buffer.
  // The point task takes both as proven and asserts that no read meets such a word,
  // counting a read in the cycle of the extra write too, whatever the macro returns then.
  // READS_FREE cuts the sequencer and the lanes and drops the reads task's result.
  logic words_clean;
  logic reads_handed;
  logic read_clean;
`ifdef READS
  logic lane_tail;
  logic lane_busy;

  assign lane_tail = |lane_last || lane_corr_valid;
  assign lane_busy = |lane_valid || lane_tail || lane_anticipate;
`endif

  assign words_clean  = !(handed && (shadow_buffer == sym_buffer) && (dirty || extra_write));
  assign reads_handed = !(bank_a_en[0] && !(handed && !sym_buffer)) && !(bank_a_en[2] && !(handed && sym_buffer));
  assign read_clean   = !(shadow_read && (dirty || extra_write));

  always @(*) begin
    if (step_seen) begin
`ifdef WORDS
      assert (words_clean);
      assert (sample <= 10'd527);
      assert (!dirty || shadow_word <= 9'd263);
      assert (!(dirty && (shadow_buffer == fill_buffer) && ({shadow_word, 1'b1} <= sample)) ||
              (fill_en[0] && (fill_addr == shadow_word) && ({shadow_word, 1'b1} == sample)));
      assert (!(complete && (shadow_buffer == fill_buffer) && dirty));
      assert (!handed || (fill_buffer != sym_buffer));
`elsif READS
      assert (reads_handed);

      // sequencer against the handed buffer
      assert (seq_busy == (seq_state >= 3'd2 && seq_state <= 3'd5));
      assert (!seq_busy || (handed && (pass_buffer == sym_buffer)));
      assert (!handed || (fill_buffer != sym_buffer));
      assert (!(pass_start || start_due || first_due) || (seq_state == 3'd4));
      assert (!(lane_busy || sum_valid) || (seq_state == 3'd4));
      assert (!lane_reading || seq_state == 3'd4 || seq_state == 3'd5);
      assert (!(lane_reading || lane_busy) || (lane_buffer == pass_buffer));

      // one pass at a time in lane 0
      assert (!(lane_reading && !lane_speculative) || !(lane_tail || lane_anticipate || sum_valid));
      assert (!(lane_reading && lane_speculative) || !(|lane_valid || lane_tail || lane_anticipate || sum_valid));
      assert (!lane_anticipate || !(lane_reading || |lane_valid || lane_tail));
      assert (!lane_corr_valid || !(lane_reading || |lane_valid || |lane_last || pass_start));
      assert (!lane_last[4] || !(lane_reading || |lane_valid[3:0] || |lane_last[3:0]));
      assert (!lane_last[3] || !(lane_reading || |lane_valid[2:0] || |lane_last[2:0]));
      assert (!lane_last[2] || !(lane_reading || |lane_valid[1:0] || |lane_last[1:0]));
      assert (!lane_last[1] || !(lane_reading || lane_valid[0] || lane_last[0]));
      assert (!lane_last[0] || !lane_reading);
      assert (!(pass_start || start_due) || !((lane_reading && !lane_speculative) || |lane_valid || lane_tail));
      assert (!start_due || !sum_valid);
      assert (!first_due || !(lane_reading || lane_busy || sum_valid));
`else
      assume (words_clean);
`ifndef READS_FREE
      assume (reads_handed);
`endif
      assert (read_clean);
`endif
    end
  end

endmodule
