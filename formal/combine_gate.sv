module combine_gate_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear_en,
  input  logic [8:0]       clear_addr,
  input  logic             sum_valid,
  input  logic [28:0]      sum_re,
  input  logic [28:0]      sum_im,
  input  logic [5:0]       res_user,
  input  logic             res_final,
  input  logic [2:0]       res_symbol,
  input  logic             res_first,
  input  logic [3:0]       res_position,
  input  logic             est_take,
  input  logic             rd_req,
  input  logic [2:0]       rd_bank,
  input  logic [8:0]       rd_word,
  input  logic [4:0][63:0] grid_rdata
);

  // BOTH COPIES
  logic             busy        [2];
  logic             est_valid   [2];
  logic [5:0]       est_user    [2];
  logic [29:0]      est_re      [2];
  logic [29:0]      est_im      [2];
  logic             rd_ack      [2];
  logic             rd_valid    [2];
  logic [63:0]      rd_data     [2];
  logic             rise_valid  [2];
  logic [5:0]       rise_user   [2];
  logic [3:0]       rise_amount [2];
  logic [4:0]       grid_en     [2];
  logic             grid_we     [2];
  logic [8:0]       grid_addr   [2];
  logic [63:0]      grid_wdata  [2];
  logic [63:0]      grid_wmask  [2];

  ulr_combine u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear_en     (clear_en),
    .clear_addr   (clear_addr),
    .sum_valid    (sum_valid),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .res_user     (res_user),
    .res_final    (res_final),
    .res_symbol   (res_symbol),
    .res_first    (res_first),
    .res_position (res_position),
    .busy         (busy[0]),
    .est_valid    (est_valid[0]),
    .est_user     (est_user[0]),
    .est_re       (est_re[0]),
    .est_im       (est_im[0]),
    .est_take     (est_take),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_word      (rd_word),
    .rd_ack       (rd_ack[0]),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[0]),
    .rise_valid   (rise_valid[0]),
    .rise_user    (rise_user[0]),
    .rise_amount  (rise_amount[0]),
    .grid_en      (grid_en[0]),
    .grid_we      (grid_we[0]),
    .grid_addr    (grid_addr[0]),
    .grid_wdata   (grid_wdata[0]),
    .grid_wmask   (grid_wmask[0]),
    .grid_rdata   (grid_rdata)
  );

  ulr_combine_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear_en     (clear_en),
    .clear_addr   (clear_addr),
    .sum_valid    (sum_valid),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .res_user     (res_user),
    .res_final    (res_final),
    .res_symbol   (res_symbol),
    .res_first    (res_first),
    .res_position (res_position),
    .busy         (busy[1]),
    .est_valid    (est_valid[1]),
    .est_user     (est_user[1]),
    .est_re       (est_re[1]),
    .est_im       (est_im[1]),
    .est_take     (est_take),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_word      (rd_word),
    .rd_ack       (rd_ack[1]),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[1]),
    .rise_valid   (rise_valid[1]),
    .rise_user    (rise_user[1]),
    .rise_amount  (rise_amount[1]),
    .grid_en      (grid_en[1]),
    .grid_we      (grid_we[1]),
    .grid_addr    (grid_addr[1]),
    .grid_wdata   (grid_wdata[1]),
    .grid_wmask   (grid_wmask[1]),
    .grid_rdata   (grid_rdata)
  );

  // POWER-UP
  logic started;

  combine_seq_step u_started (
    .d (1'b1),
    .q (started)
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // LEGAL USE
  // The combiner asserts that no sum arrives while it still holds a result, so we
  // take that as given.
`ifndef ALLOW_OVERRUN
  always_comb begin
    if (sum_valid) begin
      assume (!u_original.result_valid);
    end
  end
`endif

  // OUTPUTS
  logic grid_port_same;

`ifdef COMPARE_IDLE_GRID_PORT
  assign grid_port_same = grid_we[0] == grid_we[1] && grid_wdata[0] == grid_wdata[1] &&
                          grid_wmask[0] == grid_wmask[1];
`else
  // The grid macros ignore write enable, data and mask while no bank is enabled.
  assign grid_port_same = grid_en[0] == '0 ||
                          (grid_we[0] == grid_we[1] && grid_wdata[0] == grid_wdata[1] &&
                           grid_wmask[0] == grid_wmask[1]);
`endif

  always_comb begin
    assert (busy[0] == busy[1]);
    assert (est_valid[0] == est_valid[1]);
    assert (est_user[0] == est_user[1]);
    assert (est_re[0] == est_re[1]);
    assert (est_im[0] == est_im[1]);
    assert (rd_ack[0] == rd_ack[1]);
    assert (rd_valid[0] == rd_valid[1]);
    assert (rd_data[0] == rd_data[1]);
    assert (rise_valid[0] == rise_valid[1]);
    assert (rise_user[0] == rise_user[1]);
    assert (rise_amount[0] == rise_amount[1]);
    assert (grid_en[0] == grid_en[1]);
    assert (grid_addr[0] == grid_addr[1]);
    assert (grid_port_same);
  end

`ifndef OUTPUTS_ONLY
  // STRENGTHENING
  // Outputs alone do not make the induction step hold, so the copies' registers and
  // the original's reachable states are asserted too. The codes follow the order of
  // the combiner's state_t.
  localparam logic [3:0] Idle      = 4'd0;
  localparam logic [3:0] ReadEntry = 4'd1;
  localparam logic [3:0] Wait      = 4'd2;
  localparam logic [3:0] Rescale   = 4'd12;
  localparam logic [3:0] Estimate  = 4'd13;

  logic original_active;

  assign original_active = u_original.result_valid || u_original.state != Idle || u_original.est_valid ||
                           u_original.rd_ack || u_original.demap_tag0 || u_original.demap_tag1 ||
                           u_original.demap_tag2 || u_original.req_en != '0 || u_original.capture_tag != '0;

  always_comb begin
    // registers that always agree
    assert (u_original.state == u_mutant.state);
    assert (u_original.result_valid == u_mutant.result_valid);
    assert (u_original.result_user == u_mutant.result_user);
    assert (u_original.result_final == u_mutant.result_final);
    assert (u_original.result_store == u_mutant.result_store);
    assert (u_original.result_reference == u_mutant.result_reference);
    assert (u_original.result_first == u_mutant.result_first);
    assert (u_original.result_entry == u_mutant.result_entry);
    assert (u_original.result_bank == u_mutant.result_bank);
    assert (u_original.result_group == u_mutant.result_group);
    assert (u_original.acc_re == u_mutant.acc_re);
    assert (u_original.acc_im == u_mutant.acc_im);
    assert (u_original.exponent == u_mutant.exponent);
    assert (u_original.rise == u_mutant.rise);
    assert (u_original.addend_re == u_mutant.addend_re);
    assert (u_original.addend_im == u_mutant.addend_im);
    assert (u_original.scale_index == u_mutant.scale_index);
    assert (u_original.scale_read0 == u_mutant.scale_read0);
    assert (u_original.scale_read1 == u_mutant.scale_read1);
    assert (u_original.scale_read2 == u_mutant.scale_read2);
    assert (u_original.req_en == u_mutant.req_en);
    assert (u_original.req_addr == u_mutant.req_addr);
    assert (u_original.capture_tag == u_mutant.capture_tag);
    assert (u_original.demap_tag0 == u_mutant.demap_tag0);
    assert (u_original.demap_tag1 == u_mutant.demap_tag1);
    assert (u_original.demap_tag2 == u_mutant.demap_tag2);
    assert (u_original.capture == u_mutant.capture);

    // registers that the mutant's extra edges reload, equal wherever they are read
    if (u_original.demap_tag0) assert (u_original.demap_bank0 == u_mutant.demap_bank0);
    if (u_original.demap_tag1) assert (u_original.demap_bank1 == u_mutant.demap_bank1);
    if (u_original.scale_read1) assert (u_original.scale_addr1 == u_mutant.scale_addr1);
    if (u_original.scale_read2) assert (u_original.scale_addr2 == u_mutant.scale_addr2);
    if (u_original.req_en != '0) begin
      assert (u_original.req_we == u_mutant.req_we);
      assert (u_original.req_wdata == u_mutant.req_wdata);
      assert (u_original.req_mask_low == u_mutant.req_mask_low);
      assert (u_original.req_mask_high == u_mutant.req_mask_high);
    end
    if (u_original.read_select != u_mutant.read_select) begin
      assert (u_original.read_select == '0 && u_original.capture == '0);
    end
    assert (u_original.bank_word == u_mutant.bank_word);

    // reachable states of the original
    assert (u_original.state <= Estimate);
    if (u_original.state != Idle) assert (u_original.result_valid);
    assert (u_original.rd_ack == u_original.demap_tag0);
    assert (!(u_original.demap_tag0 && u_original.demap_tag1));
    assert (!(u_original.demap_tag1 && u_original.demap_tag2));
    if (u_original.demap_tag0) assert (u_original.state == Idle);
    if (u_original.demap_tag1) assert (u_original.state <= ReadEntry);
    if (u_original.demap_tag2) assert (u_original.state <= Wait);
    if (u_original.scale_read0 || u_original.scale_read1 || u_original.scale_read2) begin
      assert (u_original.state == Rescale);
    end
    if (u_original.rise_valid) assert (u_original.state == Rescale);
    assert ((u_original.read_select & (u_original.read_select - 5'd1)) == '0);

    // a read or its capture keeps the original's gate open for another term
    if (u_original.req_en != '0 && !u_original.req_we) begin
      assert (u_original.state == ReadEntry || u_original.state == Wait ||
              (u_original.state == Idle && u_original.demap_tag0) ||
              (u_original.state == Rescale && u_original.scale_read0));
    end
    if (u_original.capture_tag != '0) assert (u_original.state != Idle || u_original.demap_tag1);

    // with the original idle, its held bank select is the one the mutant recomputes
    if (!original_active) begin
      assert (u_original.read_select == 5'(1 << u_original.result_bank) ||
              (u_original.read_select == '0 && u_original.capture == '0));
    end
  end
`endif

endmodule
