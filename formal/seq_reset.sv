module seq_reset_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sym_valid,
  input  logic        sym_buffer,
  input  logic [3:0]  sym_slot,
  input  logic [2:0]  sym_index,
  input  logic        track_busy,
  input  logic        seq_rvalid,
  input  logic [63:0] seq_rdata,
  input  logic [2:0]  gate_field,
  input  logic        corr_valid,
  input  logic        sum_valid,
  input  logic        combine_busy
);

  // RESET
  logic core_rst_n;

`ifdef RAW_RESET
  localparam logic ScanMode = 1'b1;
`else
  localparam logic ScanMode = 1'b0;
`endif

  ulr_reset_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (ScanMode),
    .rst_n     (core_rst_n)
  );

  // BOTH COPIES
  logic        seq_busy        [2];
  logic        init_done       [2];
  logic        sym_busy        [2];
  logic        sym_done        [2];
  logic [15:0] sym_cycles      [2];
  logic        clear_en        [2];
  logic [8:0]  clear_addr      [2];
  logic        sweep_req       [2];
  logic [3:0]  sweep_k         [2];
  logic        seq_req         [2];
  logic [5:0]  seq_user        [2];
  logic        pass_start      [2];
  logic        pass_buffer     [2];
  logic [23:0] pass_phase0     [2];
  logic [23:0] pass_phase1     [2];
  logic [23:0] pass_step       [2];
  logic [3:0]  pass_window     [2];
  logic [11:0] pass_power      [2];
  logic [11:0] strongest_power [2];
  logic [5:0]  strongest_user  [2];
  logic        amp_zero        [2];
  logic        window_off      [2];
  logic [5:0]  res_user        [2];
  logic        res_final       [2];
  logic [2:0]  res_symbol      [2];
  logic        res_first       [2];
  logic [3:0]  res_position    [2];

  ulr_seq u_original (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_buffer      (sym_buffer),
    .sym_slot        (sym_slot),
    .sym_index       (sym_index),
    .seq_busy        (seq_busy[0]),
    .init_done       (init_done[0]),
    .sym_busy        (sym_busy[0]),
    .sym_done        (sym_done[0]),
    .sym_cycles      (sym_cycles[0]),
    .clear_en        (clear_en[0]),
    .clear_addr      (clear_addr[0]),
    .sweep_req       (sweep_req[0]),
    .sweep_k         (sweep_k[0]),
    .track_busy      (track_busy),
    .seq_req         (seq_req[0]),
    .seq_user        (seq_user[0]),
    .seq_rvalid      (seq_rvalid),
    .seq_rdata       (seq_rdata),
    .pass_start      (pass_start[0]),
    .pass_buffer     (pass_buffer[0]),
    .pass_phase0     (pass_phase0[0]),
    .pass_phase1     (pass_phase1[0]),
    .pass_step       (pass_step[0]),
    .pass_window     (pass_window[0]),
    .pass_power      (pass_power[0]),
    .strongest_power (strongest_power[0]),
    .strongest_user  (strongest_user[0]),
    .amp_zero        (amp_zero[0]),
    .window_off      (window_off[0]),
    .gate_field      (gate_field),
    .corr_valid      (corr_valid),
    .sum_valid       (sum_valid),
    .res_user        (res_user[0]),
    .res_final       (res_final[0]),
    .res_symbol      (res_symbol[0]),
    .res_first       (res_first[0]),
    .res_position    (res_position[0]),
    .combine_busy    (combine_busy)
  );

  ulr_seq_mutant u_mutant (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_buffer      (sym_buffer),
    .sym_slot        (sym_slot),
    .sym_index       (sym_index),
    .seq_busy        (seq_busy[1]),
    .init_done       (init_done[1]),
    .sym_busy        (sym_busy[1]),
    .sym_done        (sym_done[1]),
    .sym_cycles      (sym_cycles[1]),
    .clear_en        (clear_en[1]),
    .clear_addr      (clear_addr[1]),
    .sweep_req       (sweep_req[1]),
    .sweep_k         (sweep_k[1]),
    .track_busy      (track_busy),
    .seq_req         (seq_req[1]),
    .seq_user        (seq_user[1]),
    .seq_rvalid      (seq_rvalid),
    .seq_rdata       (seq_rdata),
    .pass_start      (pass_start[1]),
    .pass_buffer     (pass_buffer[1]),
    .pass_phase0     (pass_phase0[1]),
    .pass_phase1     (pass_phase1[1]),
    .pass_step       (pass_step[1]),
    .pass_window     (pass_window[1]),
    .pass_power      (pass_power[1]),
    .strongest_power (strongest_power[1]),
    .strongest_user  (strongest_user[1]),
    .amp_zero        (amp_zero[1]),
    .window_off      (window_off[1]),
    .gate_field      (gate_field),
    .corr_valid      (corr_valid),
    .sum_valid       (sum_valid),
    .res_user        (res_user[1]),
    .res_final       (res_final[1]),
    .res_symbol      (res_symbol[1]),
    .res_first       (res_first[1]),
    .res_position    (res_position[1]),
    .combine_busy    (combine_busy)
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

  // OUTPUTS
  logic window_off_same;

`ifdef COMPARE_WINDOW_OFF_IN_RESET
  assign window_off_same = window_off[0] == window_off[1];
`else
  // The lanes load window_off only from steps with the core reset released, which the
  // lane clock proof shows.
  assign window_off_same = !core_rst_n || window_off[0] == window_off[1];
`endif

  always_comb begin
    assert (seq_busy[0] == seq_busy[1]);
    assert (init_done[0] == init_done[1]);
    assert (sym_busy[0] == sym_busy[1]);
    assert (sym_done[0] == sym_done[1]);
    assert (sym_cycles[0] == sym_cycles[1]);
    assert (clear_en[0] == clear_en[1]);
    assert (clear_addr[0] == clear_addr[1]);
    assert (sweep_req[0] == sweep_req[1]);
    assert (sweep_k[0] == sweep_k[1]);
    assert (seq_req[0] == seq_req[1]);
    assert (seq_user[0] == seq_user[1]);
    assert (pass_start[0] == pass_start[1]);
    assert (pass_buffer[0] == pass_buffer[1]);
    assert (pass_phase0[0] == pass_phase0[1]);
    assert (pass_phase1[0] == pass_phase1[1]);
    assert (pass_step[0] == pass_step[1]);
    assert (pass_window[0] == pass_window[1]);
    assert (pass_power[0] == pass_power[1]);
    assert (strongest_power[0] == strongest_power[1]);
    assert (strongest_user[0] == strongest_user[1]);
    assert (amp_zero[0] == amp_zero[1]);
    assert (res_user[0] == res_user[1]);
    assert (res_final[0] == res_final[1]);
    assert (res_symbol[0] == res_symbol[1]);
    assert (res_first[0] == res_first[1]);
    assert (res_position[0] == res_position[1]);
    assert (window_off_same);
  end

  // STRENGTHENING
  // Every other register of the two copies agrees, so that induction starts only
  // from states in which they do.
  always_comb begin
    assert (u_original.state == u_mutant.state);
    assert (u_original.clear_en == u_mutant.clear_en);
    assert (u_original.clear_addr == u_mutant.clear_addr);
    assert (u_original.init_done == u_mutant.init_done);
    assert (u_original.seq_busy == u_mutant.seq_busy);
    assert (u_original.sym_done == u_mutant.sym_done);
    assert (u_original.sym_cycles == u_mutant.sym_cycles);
    assert (u_original.cycles == u_mutant.cycles);
    assert (u_original.slot_last == u_mutant.slot_last);
    assert (u_original.slot_known == u_mutant.slot_known);
    assert (u_original.symbol == u_mutant.symbol);
    assert (u_original.pass_buffer == u_mutant.pass_buffer);
    assert (u_original.sweep_req == u_mutant.sweep_req);
    assert (u_original.sweep_k == u_mutant.sweep_k);
    assert (u_original.read_user == u_mutant.read_user);
    assert (u_original.gate_shift == u_mutant.gate_shift);
    assert (u_original.ring == u_mutant.ring);
    assert (u_original.prep == u_mutant.prep);
    assert (u_original.prep_pass == u_mutant.prep_pass);
    assert (u_original.scan_user == u_mutant.scan_user);
    assert (u_original.best_valid == u_mutant.best_valid);
    assert (u_original.best_power == u_mutant.best_power);
    assert (u_original.best_user == u_mutant.best_user);
    assert (u_original.last_pick == u_mutant.last_pick);
    assert (u_original.next_user == u_mutant.next_user);
    assert (u_original.next_power == u_mutant.next_power);
    assert (u_original.next_first == u_mutant.next_first);
    assert (u_original.next_position == u_mutant.next_position);
    assert (u_original.next_phase == u_mutant.next_phase);
    assert (u_original.next_step == u_mutant.next_step);
    assert (u_original.symbol_offset == u_mutant.symbol_offset);
    assert (u_original.pass_phase1 == u_mutant.pass_phase1);
    assert (u_original.pass_window == u_mutant.pass_window);
    assert (u_original.pass_start == u_mutant.pass_start);
    assert (u_original.amp_zero == u_mutant.amp_zero);
    assert (u_original.start_due == u_mutant.start_due);
    assert (u_original.first_due == u_mutant.first_due);
    assert (u_original.run_pass == u_mutant.run_pass);
    assert (u_original.res_user == u_mutant.res_user);
    assert (u_original.res_final == u_mutant.res_final);
    assert (u_original.res_first == u_mutant.res_first);
    assert (u_original.res_position == u_mutant.res_position);
    assert (u_original.pass_power == u_mutant.pass_power);
    assert (u_original.strongest_power == u_mutant.strongest_power);
    assert (u_original.strongest_user == u_mutant.strongest_user);
    if (core_rst_n) assert (u_original.pass_gated == u_mutant.pass_gated);
  end

endmodule
