// Port B routing of the sample banks with every unit of the block cut, so the ingest's
// and the lanes' outputs are free. The mutant's block differs only inside u_ingest.
module ingest_fill_en_routing;

  // FREE INPUTS
  (* anyseq *) logic        clk;
  (* anyseq *) logic        rst_n;
  (* anyseq *) logic        chan_clk;
  (* anyseq *) logic        chan_rst_n;
  (* anyseq *) logic [15:0] smp_i;
  (* anyseq *) logic [15:0] smp_q;
  (* anyseq *) logic        smp_valid;
  (* anyseq *) logic        frame_strobe;
  (* anyseq *) logic        reg_req;
  (* anyseq *) logic        reg_we;
  (* anyseq *) logic [7:0]  reg_addr;
  (* anyseq *) logic [31:0] reg_wdata;
  (* anyseq *) logic        llr_ready;
  (* anyseq *) logic        scan_en;
  (* anyseq *) logic        scan_mode;
  (* anyseq *) logic [7:0]  scan_in;

  logic        smp_ready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        llr_valid;
  logic        llr_last;
  logic [15:0] llr_data;
  logic [7:0]  scan_out;

  ulr_rx u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .chan_clk     (chan_clk),
    .chan_rst_n   (chan_rst_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PROBES
  // The proof script ties these to the block's own signals.
  logic [1:0]  fill_en;
  logic [8:0]  fill_addr;
  logic        fill_buffer;
  logic [3:0]  bank_b_en;
  logic [35:0] bank_b_addr;
  logic [3:0]  lane0_wr_en;
  logic [8:0]  lane0_wr_addr;
  logic [3:0]  lane1_wr_en;
  logic [8:0]  lane1_wr_addr;

  // ROUTING
  // fill_en[0] writes the even bank of the filling buffer at fill_addr and reaches no other
  // port, so an extra fill_en[0] pulse is an extra write of that one word.
  logic filling;
  logic other;

  assign filling = fill_buffer;
  assign other   = !fill_buffer;

  always @(*) begin
    assert (bank_b_en[2 * filling] == fill_en[0]);
    assert (bank_b_addr[18 * filling +: 9] == fill_addr);
    assert (bank_b_en[2 * filling + 1] == fill_en[1]);
    assert (bank_b_addr[18 * filling + 9 +: 9] == fill_addr);
    assert (bank_b_en[2 * other] == lane0_wr_en[2 * other]);
    assert (bank_b_addr[18 * other +: 9] == lane0_wr_addr);
    assert (bank_b_en[2 * other + 1] == lane1_wr_en[2 * other + 1]);
    assert (bank_b_addr[18 * other + 9 +: 9] == lane1_wr_addr);
  end

endmodule
