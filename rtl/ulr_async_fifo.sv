// Eight-word sample FIFO from chan_clk to clk with Gray-coded pointers.
module ulr_async_fifo (
  input  logic        chan_clk,
  input  logic        chan_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] wr_data,
  input  logic        wr_valid,
  output logic        wr_ready,
  output logic        rd_pop,
  output logic [31:0] rd_data,
  output logic        rd_clear
);

  // WRITE SIDE
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_seen;     // read pointer on chan_clk
  logic       rd_cleared_seen;  // read side in its clear, on chan_clk
  logic       clear_done;       // read side's clear seen since the reset
  logic       push;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray_next;
  logic       full_next;

  assign push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + {3'd0, push};
  assign wr_gray_next = wr_bin_next ^ {1'b0, wr_bin_next[3:1]};
  assign full_next = (wr_gray_next == {~rd_gray_seen[3:2], rd_gray_seen[1:0]});

  // The write side opens only once it has seen the read side enter its clear and leave
  // it, so a reset while clk is stopped keeps it closed until clk runs. Waiting for the
  // end of the clear also keeps a clear still held from an earlier reset from opening it.
  always_ff @(posedge chan_clk or negedge chan_rst_n) begin
    if (!chan_rst_n) begin
      wr_bin     <= '0;
      wr_gray    <= '0;
      wr_ready   <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      wr_bin     <= wr_bin_next;
      wr_gray    <= wr_gray_next;
      wr_ready   <= clear_done & ~rd_cleared_seen & ~full_next;
      clear_done <= clear_done | rd_cleared_seen;
    end
  end

  // STORAGE
  logic [31:0] storage [8];

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    ulr_clock_gate u_gate (
      .clk     (chan_clk),
      .enable  (push && (wr_bin[2:0] == 3'(w))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign storage[w] = word;
  end

  // CROSSINGS
  logic [3:0] wr_gray_seen;     // write pointer on clk
  logic [3:0] rd_gray;
  logic       chan_run;         // clear_done on clk
  logic       rd_cleared;       // read side took its clear at the last clk edge

  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    ulr_sync u_wr_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_seen[b])
    );

    ulr_sync u_rd_sync (
      .clk   (chan_clk),
      .rst_n (chan_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_seen[b])
    );
  end

  // Clear handshake. The chan reset clears clear_done at once, and clk sees it only
  // through this synchronizer, so the read side never gets an asynchronous edge from it.
  ulr_sync u_chan_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_done),
    .q     (chan_run)
  );

  ulr_sync u_rd_cleared_sync (
    .clk   (chan_clk),
    .rst_n (chan_rst_n),
    .d     (rd_cleared),
    .q     (rd_cleared_seen)
  );

  // READ SIDE
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;

  assign rd_pop = chan_run & (wr_gray_seen != rd_gray);
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_data = storage[rd_bin[2:0]];
  assign rd_clear = ~chan_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!chan_run) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[3:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_cleared <= 1'b0;
    end else begin
      rd_cleared <= ~chan_run;
    end
  end

endmodule
