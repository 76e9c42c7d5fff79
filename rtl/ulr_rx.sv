// NB-IoT multi-user uplink receiver block for one 180 kHz carrier.
module ulr_rx #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chan_clk,
  input  logic        chan_rst_n,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        frame_strobe,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        llr_valid,
  output logic        llr_last,
  output logic [15:0] llr_data,
  input  logic        llr_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic chan_core_rst_n;
  logic chan_arst_n;

  assign chan_arst_n = rst_n & chan_rst_n;

  ulr_reset_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  ulr_reset_sync u_chan_rst_sync (
    .clk       (chan_clk),
    .arst_n    (chan_arst_n),
    .scan_mode (scan_mode),
    .rst_n     (chan_core_rst_n)
  );

  // The flow stitches the scan chains and replaces this tie.
  assign scan_out = 8'd0;

  // UNIT CONNECTIONS
  logic        enable;
  logic [3:0]  cell_row;
  logic        init_done;
  logic        seq_busy;
  logic        sym_valid;
  logic        sym_buffer;
  logic [3:0]  sym_slot;
  logic [2:0]  sym_index;
  logic        overrun;
  logic        sym_busy;
  logic        sym_done;
  logic [15:0] sym_cycles;

  logic        fill_buffer;
  logic [1:0]  fill_en;
  logic [8:0]  fill_addr;
  logic [31:0] fill_data;

  logic        pass_start;
  logic        pass_buffer;
  logic [23:0] pass_phase0;
  logic [23:0] pass_phase1;
  logic [23:0] pass_step;
  logic [3:0]  pass_window;
  logic [11:0] pass_power;
  logic [11:0] strongest_power;
  logic [5:0]  strongest_user;
  logic        amp_zero;

  logic        corr0_valid;
  logic [27:0] corr0_re;
  logic [27:0] corr0_im;
  logic        corr1_valid;
  logic [27:0] corr1_re;
  logic [27:0] corr1_im;
  logic        sum_valid;
  logic [28:0] sum_re;
  logic [28:0] sum_im;
  logic [15:0] amp_re;
  logic [15:0] amp_im;

  logic        clear_en;
  logic [8:0]  clear_addr;
  logic        sweep_req;
  logic [3:0]  sweep_k;
  logic        track_busy;
  logic        seq_req;
  logic [5:0]  seq_user;
  logic        seq_rvalid;
  logic [63:0] seq_rdata;

  logic [5:0]  res_user;
  logic        res_final;
  logic [2:0]  res_symbol;
  logic        res_first;
  logic [3:0]  res_position;
  logic        combine_busy;

  logic        est_valid;
  logic [5:0]  est_user;
  logic [29:0] est_re;
  logic [29:0] est_im;
  logic        est_take;

  logic        host_req;
  logic [1:0]  host_op;
  logic [5:0]  host_user;
  logic [63:0] host_wdata;
  logic        host_ack;
  logic [63:0] host_rdata;

  logic        demap_start;
  logic [5:0]  demap_user;
  logic        demap_busy;
  logic        rd_req;
  logic [2:0]  rd_bank;
  logic [8:0]  rd_word;
  logic        rd_ack;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rise_valid;
  logic [5:0]  rise_user;
  logic [3:0]  rise_amount;

  logic        track_en;
  logic        track_we;
  logic [5:0]  track_addr;
  logic [63:0] track_wdata;
  logic [63:0] track_rdata;

  logic [4:0]       grid_en;
  logic             grid_we;
  logic [8:0]       grid_addr;
  logic [63:0]      grid_wdata;
  logic [63:0]      grid_wmask;
  logic [4:0][63:0] grid_rdata;

  // Sample bank index is 2 * buffer + parity: e0, o0, e1, o1.
  logic [3:0]       bank_a_en;
  logic [3:0][8:0]  bank_a_addr;
  logic [3:0][31:0] bank_a_rdata;
  logic [3:0]       bank_b_en;
  logic [3:0][8:0]  bank_b_addr;
  logic [3:0][31:0] bank_b_wdata;

  logic [3:0]       lane0_rd_en;
  logic [8:0]       lane0_rd_addr;
  logic [3:0]       lane0_wr_en;
  logic [8:0]       lane0_wr_addr;
  logic [31:0]      lane0_wr_data;
  logic             lane0_busy;
  logic [3:0]       lane1_rd_en;
  logic [8:0]       lane1_rd_addr;
  logic [3:0]       lane1_wr_en;
  logic [8:0]       lane1_wr_addr;
  logic [31:0]      lane1_wr_data;
  logic             lane1_busy;

  // INGEST
  ulr_ingest u_ingest (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .chan_clk     (chan_clk),
    .chan_rst_n   (chan_core_rst_n),
    .scan_en      (scan_en),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .frame_strobe (frame_strobe),
    .enable       (enable),
    .init_done    (init_done),
    .seq_busy     (seq_busy),
    .sym_valid    (sym_valid),
    .sym_buffer   (sym_buffer),
    .sym_slot     (sym_slot),
    .sym_index    (sym_index),
    .fill_buffer  (fill_buffer),
    .fill_en      (fill_en),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .overrun      (overrun)
  );

  // LANES
  ulr_lane #(
    .LANES  (LANES),
    .PARITY (0)
  ) u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass_buffer (pass_buffer),
    .pass_phase  (pass_phase0),
    .pass_step   (pass_step),
    .pass_window (pass_window),
    .amp_re      (amp_re),
    .amp_im      (amp_im),
    .rd_en       (lane0_rd_en),
    .rd_addr     (lane0_rd_addr),
    .rd_data     (bank_a_rdata),
    .wr_en       (lane0_wr_en),
    .wr_addr     (lane0_wr_addr),
    .wr_data     (lane0_wr_data),
    .corr_valid  (corr0_valid),
    .corr_re     (corr0_re),
    .corr_im     (corr0_im),
    .busy        (lane0_busy)
  );

  if (LANES == 2) begin : g_lane1
    ulr_lane #(
      .LANES  (LANES),
      .PARITY (1)
    ) u_lane1 (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .pass_start  (pass_start),
      .pass_buffer (pass_buffer),
      .pass_phase  (pass_phase1),
      .pass_step   (pass_step),
      .pass_window (pass_window),
      .amp_re      (amp_re),
      .amp_im      (amp_im),
      .rd_en       (lane1_rd_en),
      .rd_addr     (lane1_rd_addr),
      .rd_data     (bank_a_rdata),
      .wr_en       (lane1_wr_en),
      .wr_addr     (lane1_wr_addr),
      .wr_data     (lane1_wr_data),
      .corr_valid  (corr1_valid),
      .corr_re     (corr1_re),
      .corr_im     (corr1_im),
      .busy        (lane1_busy)
    );
  end else begin : g_one_lane
    assign lane1_rd_en   = 4'd0;
    assign lane1_rd_addr = 9'd0;
    assign lane1_wr_en   = 4'd0;
    assign lane1_wr_addr = 9'd0;
    assign lane1_wr_data = 32'd0;
    assign corr1_valid   = 1'b0;
    assign corr1_re      = 28'd0;
    assign corr1_im      = 28'd0;
    assign lane1_busy    = 1'b0;
  end

  ulr_lane_sum #(
    .LANES (LANES)
  ) u_lane_sum (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .corr_valid (corr0_valid),
    .corr0_re   (corr0_re),
    .corr0_im   (corr0_im),
    .corr1_re   (corr1_re),
    .corr1_im   (corr1_im),
    .amp_zero   (amp_zero),
    .sum_valid  (sum_valid),
    .sum_re     (sum_re),
    .sum_im     (sum_im),
    .amp_re     (amp_re),
    .amp_im     (amp_im)
  );

  // SAMPLE BANKS
  // Port A comes from the lane of the bank's parity, port B takes the ingest's
  // write on the filling buffer and the lane's cancelled sample otherwise.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar p = 0; p < 2; p++) begin : g_parity
      localparam int Index = 2 * b + p;

      logic fill_select;

      assign fill_select = (fill_buffer == 1'(b));

      if (LANES == 2 && p == 1) begin : g_odd_lane
        assign bank_a_en[Index]    = lane1_rd_en[Index];
        assign bank_a_addr[Index]  = lane1_rd_addr;
        assign bank_b_en[Index]    = fill_select ? fill_en[p] : lane1_wr_en[Index];
        assign bank_b_addr[Index]  = fill_select ? fill_addr : lane1_wr_addr;
        assign bank_b_wdata[Index] = fill_select ? fill_data : lane1_wr_data;
      end else begin : g_lane0
        assign bank_a_en[Index]    = lane0_rd_en[Index];
        assign bank_a_addr[Index]  = lane0_rd_addr;
        assign bank_b_en[Index]    = fill_select ? fill_en[p] : lane0_wr_en[Index];
        assign bank_b_addr[Index]  = fill_select ? fill_addr : lane0_wr_addr;
        assign bank_b_wdata[Index] = fill_select ? fill_data : lane0_wr_data;
      end
    end
  end

  ulr_bank_ram u_bank_e0 (
    .clk     (clk),
    .a_en    (bank_a_en[0]),
    .a_addr  (bank_a_addr[0]),
    .a_rdata (bank_a_rdata[0]),
    .b_en    (bank_b_en[0]),
    .b_addr  (bank_b_addr[0]),
    .b_wdata (bank_b_wdata[0])
  );

  ulr_bank_ram u_bank_o0 (
    .clk     (clk),
    .a_en    (bank_a_en[1]),
    .a_addr  (bank_a_addr[1]),
    .a_rdata (bank_a_rdata[1]),
    .b_en    (bank_b_en[1]),
    .b_addr  (bank_b_addr[1]),
    .b_wdata (bank_b_wdata[1])
  );

  ulr_bank_ram u_bank_e1 (
    .clk     (clk),
    .a_en    (bank_a_en[2]),
    .a_addr  (bank_a_addr[2]),
    .a_rdata (bank_a_rdata[2]),
    .b_en    (bank_b_en[2]),
    .b_addr  (bank_b_addr[2]),
    .b_wdata (bank_b_wdata[2])
  );

  ulr_bank_ram u_bank_o1 (
    .clk     (clk),
    .a_en    (bank_a_en[3]),
    .a_addr  (bank_a_addr[3]),
    .a_rdata (bank_a_rdata[3]),
    .b_en    (bank_b_en[3]),
    .b_addr  (bank_b_addr[3]),
    .b_wdata (bank_b_wdata[3])
  );

  // SEQUENCER
  ulr_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_buffer      (sym_buffer),
    .sym_slot        (sym_slot),
    .sym_index       (sym_index),
    .seq_busy        (seq_busy),
    .init_done       (init_done),
    .sym_busy        (sym_busy),
    .sym_done        (sym_done),
    .sym_cycles      (sym_cycles),
    .clear_en        (clear_en),
    .clear_addr      (clear_addr),
    .sweep_req       (sweep_req),
    .sweep_k         (sweep_k),
    .track_busy      (track_busy),
    .seq_req         (seq_req),
    .seq_user        (seq_user),
    .seq_rvalid      (seq_rvalid),
    .seq_rdata       (seq_rdata),
    .pass_start      (pass_start),
    .pass_buffer     (pass_buffer),
    .pass_phase0     (pass_phase0),
    .pass_phase1     (pass_phase1),
    .pass_step       (pass_step),
    .pass_window     (pass_window),
    .pass_power      (pass_power),
    .strongest_power (strongest_power),
    .strongest_user  (strongest_user),
    .amp_zero        (amp_zero),
    .sum_valid       (sum_valid),
    .res_user        (res_user),
    .res_final       (res_final),
    .res_symbol      (res_symbol),
    .res_first       (res_first),
    .res_position    (res_position),
    .combine_busy    (combine_busy)
  );

  // TRACKING UNIT
  ulr_track u_track (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cell_row   (cell_row),
    .init_done  (init_done),
    .clear_en   (clear_en),
    .clear_addr (clear_addr),
    .sweep_req  (sweep_req),
    .sweep_k    (sweep_k),
    .busy       (track_busy),
    .seq_req    (seq_req),
    .seq_user   (seq_user),
    .seq_rvalid (seq_rvalid),
    .seq_rdata  (seq_rdata),
    .est_valid  (est_valid),
    .est_user   (est_user),
    .est_re     (est_re),
    .est_im     (est_im),
    .est_take   (est_take),
    .host_req   (host_req),
    .host_op    (host_op),
    .host_user  (host_user),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .ram_en     (track_en),
    .ram_we     (track_we),
    .ram_addr   (track_addr),
    .ram_wdata  (track_wdata),
    .ram_rdata  (track_rdata)
  );

  ulr_track_ram u_track_ram (
    .clk   (clk),
    .en    (track_en),
    .we    (track_we),
    .addr  (track_addr),
    .wdata (track_wdata),
    .rdata (track_rdata)
  );

  // COMBINER AND GRID
  ulr_combine #(
    .LANES (LANES)
  ) u_combine (
    .clk          (clk),
    .rst_n        (core_rst_n),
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
    .busy         (combine_busy),
    .est_valid    (est_valid),
    .est_user     (est_user),
    .est_re       (est_re),
    .est_im       (est_im),
    .est_take     (est_take),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_word      (rd_word),
    .rd_ack       (rd_ack),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rise_valid   (rise_valid),
    .rise_user    (rise_user),
    .rise_amount  (rise_amount),
    .grid_en      (grid_en),
    .grid_we      (grid_we),
    .grid_addr    (grid_addr),
    .grid_wdata   (grid_wdata),
    .grid_wmask   (grid_wmask),
    .grid_rdata   (grid_rdata)
  );

  ulr_grid_ram u_grid0 (
    .clk   (clk),
    .en    (grid_en[0]),
    .we    (grid_we),
    .addr  (grid_addr),
    .wdata (grid_wdata),
    .wmask (grid_wmask),
    .rdata (grid_rdata[0])
  );

  ulr_grid_ram u_grid1 (
    .clk   (clk),
    .en    (grid_en[1]),
    .we    (grid_we),
    .addr  (grid_addr),
    .wdata (grid_wdata),
    .wmask (grid_wmask),
    .rdata (grid_rdata[1])
  );

  ulr_grid_ram u_grid2 (
    .clk   (clk),
    .en    (grid_en[2]),
    .we    (grid_we),
    .addr  (grid_addr),
    .wdata (grid_wdata),
    .wmask (grid_wmask),
    .rdata (grid_rdata[2])
  );

  ulr_grid_ram u_grid3 (
    .clk   (clk),
    .en    (grid_en[3]),
    .we    (grid_we),
    .addr  (grid_addr),
    .wdata (grid_wdata),
    .wmask (grid_wmask),
    .rdata (grid_rdata[3])
  );

  ulr_grid_ram u_grid4 (
    .clk   (clk),
    .en    (grid_en[4]),
    .we    (grid_we),
    .addr  (grid_addr),
    .wdata (grid_wdata),
    .wmask (grid_wmask),
    .rdata (grid_rdata[4])
  );

  // DEMAPPER
  ulr_demap u_demap (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .demap_start (demap_start),
    .demap_user  (demap_user),
    .demap_busy  (demap_busy),
    .rd_req      (rd_req),
    .rd_bank     (rd_bank),
    .rd_word     (rd_word),
    .rd_ack      (rd_ack),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rise_valid  (rise_valid),
    .rise_user   (rise_user),
    .rise_amount (rise_amount),
    .llr_valid   (llr_valid),
    .llr_last    (llr_last),
    .llr_data    (llr_data),
    .llr_ready   (llr_ready)
  );

  // REGISTER PORT
  ulr_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .enable          (enable),
    .cell_row        (cell_row),
    .init_done       (init_done),
    .sym_busy        (sym_busy),
    .sym_done        (sym_done),
    .sym_cycles      (sym_cycles),
    .overrun         (overrun),
    .strongest_power (strongest_power),
    .strongest_user  (strongest_user),
    .pass_power      (pass_power),
    .pass_user       (res_user),
    .demap_start     (demap_start),
    .demap_user      (demap_user),
    .demap_busy      (demap_busy),
    .host_req        (host_req),
    .host_op         (host_op),
    .host_user       (host_user),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata)
  );

endmodule
