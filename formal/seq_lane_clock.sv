module seq_lane_clock_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pass_start,
  input  logic             pass_buffer,
  input  logic [23:0]      pass_phase,
  input  logic [23:0]      pass_step,
  input  logic [3:0]       pass_window,
  input  logic [15:0]      amp_re,
  input  logic [15:0]      amp_im,
  input  logic             window_off,
  input  logic [3:0][31:0] rd_data
);

  // BOTH PARITIES
  for (genvar parity = 0; parity < 2; parity++) begin : g_lane
    logic [3:0]  rd_en;
    logic [8:0]  rd_addr;
    logic [3:0]  wr_en;
    logic [8:0]  wr_addr;
    logic [31:0] wr_data;
    logic        corr_valid;
    logic [27:0] corr_re;
    logic [27:0] corr_im;
    logic        busy;

    ulr_lane #(
      .LANES  (2),
      .PARITY (parity)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .pass_start  (pass_start),
      .pass_buffer (pass_buffer),
      .pass_phase  (pass_phase),
      .pass_step   (pass_step),
      .pass_window (pass_window),
      .amp_re      (amp_re),
      .amp_im      (amp_im),
      .window_off  (window_off),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_data     (rd_data),
      .wr_en       (wr_en),
      .wr_addr     (wr_addr),
      .wr_data     (wr_data),
      .corr_valid  (corr_valid),
      .corr_re     (corr_re),
      .corr_im     (corr_im),
      .busy        (busy)
    );
  end

  // PREVIOUS STEP
  logic       started;
  logic       rst_n_before;
  logic [1:0] pass_clk_before;

  combine_seq_step u_started (
    .d (1'b1),
    .q (started)
  );

  combine_seq_step u_rst_n_before (
    .d (rst_n),
    .q (rst_n_before)
  );

  for (genvar parity = 0; parity < 2; parity++) begin : g_before
    combine_seq_step u_pass_clk_before (
      .d (g_lane[parity].u_lane.pass_clk),
      .q (pass_clk_before[parity])
    );
  end

  // FUNCTIONAL MODE
`ifndef SCAN_ENABLE_FREE
  always_comb begin
    assume (!scan_en);
  end
`endif

  // PASS CLOCK IN RESET
  // in_window, the one flop that takes window_off, loads only on a rising pass_clk,
  // and that edge samples window_off from the step before it.
  always_comb begin
    if (started && g_lane[0].u_lane.pass_clk && !pass_clk_before[0]) assert (rst_n_before);
    if (started && g_lane[1].u_lane.pass_clk && !pass_clk_before[1]) assert (rst_n_before);
  end

`ifdef PASS_CLOCK_COVER
  // PASS CLOCK AFTER RESET
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    cover (started && g_lane[0].u_lane.pass_clk && !pass_clk_before[0] && g_lane[0].u_lane.valid0);
    cover (started && g_lane[1].u_lane.pass_clk && !pass_clk_before[1] && g_lane[1].u_lane.valid0);
  end
`endif

endmodule
