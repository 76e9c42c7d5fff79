// Register port: control, status, counters and tracking-word access.
module ulr_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        enable,
  output logic [3:0]  cell_row,
  input  logic        init_done,
  input  logic        sym_busy,
  input  logic        sym_done,
  input  logic [15:0] sym_cycles,
  input  logic        overrun,
  input  logic [11:0] strongest_power,
  input  logic [5:0]  strongest_user,
  input  logic [11:0] pass_power,
  input  logic [5:0]  pass_user,
  output logic        demap_start,
  output logic [5:0]  demap_user,
  input  logic        demap_busy,
  output logic        host_req,
  output logic [1:0]  host_op,
  output logic [5:0]  host_user,
  output logic [63:0] host_wdata,
  input  logic        host_ack,
  input  logic [63:0] host_rdata
);

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_DEMAP       = 8'h02;
  localparam logic [7:0] ADDR_BLOCK_START = 8'h03;
  localparam logic [7:0] ADDR_SYMBOLS     = 8'h04;
  localparam logic [7:0] ADDR_CYCLES      = 8'h05;
  localparam logic [7:0] ADDR_STRONGEST   = 8'h06;
  localparam logic [7:0] ADDR_PASS        = 8'h07;
  localparam logic [7:0] ADDR_CELL        = 8'h08;

  localparam logic [1:0] HOST_READ  = 2'd0;
  localparam logic [1:0] HOST_WRITE = 2'd1;
  localparam logic [1:0] HOST_START = 2'd2;

  // INPUT REGISTERS
  logic        req_q;
  logic        req_last;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        init_done_q;
  logic        sym_busy_q;
  logic        sym_done_q;
  logic [15:0] sym_cycles_q;
  logic        overrun_q;
  logic        demap_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q        <= 1'b0;
      req_last     <= 1'b0;
      we_q         <= 1'b0;
      addr_q       <= '0;
      wdata_q      <= '0;
      init_done_q  <= 1'b0;
      sym_busy_q   <= 1'b0;
      sym_done_q   <= 1'b0;
      sym_cycles_q <= '0;
      overrun_q    <= 1'b0;
      demap_busy_q <= 1'b0;
    end else begin
      req_q        <= reg_req;
      req_last     <= req_q;
      we_q         <= reg_we;
      addr_q       <= reg_addr;
      wdata_q      <= reg_wdata;
      init_done_q  <= init_done;
      sym_busy_q   <= sym_busy;
      sym_done_q   <= sym_done;
      sym_cycles_q <= sym_cycles;
      overrun_q    <= overrun;
      demap_busy_q <= demap_busy;
    end
  end

  // DECODE
  // The host holds reg_req until the ack, so only its rising edge starts an access.
  logic start;
  logic track;
  logic track_hi;
  logic user_ok;
  logic block_start;
  logic host_access;
  logic plain;
  logic plain_write;

  assign start = req_q & ~req_last;
  assign track = addr_q[7] & (addr_q[6:1] < 6'd48);
  assign track_hi = addr_q[0];
  assign user_ok = wdata_q[5:0] < 6'd48;
  assign block_start = (addr_q == ADDR_BLOCK_START) & we_q & user_ok;
  assign host_access = (track & (track_hi == we_q)) | block_start;
  assign plain = start & ~host_access;
  assign plain_write = plain & we_q;

  // REGISTER FILE
  logic        enable_write;
  logic        cell_write;
  logic        demap_write;
  logic        status_clear;
  logic        symbols_clear;
  logic        cycles_clear;
  logic        stage_write;
  logic        snapshot_write;
  logic        stage_clk;
  logic        snapshot_clk;
  logic [31:0] staged;          // TRACK_LO write, low half of the next word write
  logic [31:0] snapshot_hi;     // high half of the last TRACK_LO read
  logic        overrun_flag;

  assign enable_write = plain_write & (addr_q == ADDR_CTRL);
  assign cell_write = plain_write & (addr_q == ADDR_CELL);
  assign demap_write = plain_write & (addr_q == ADDR_DEMAP) & user_ok & ~demap_busy_q;
  assign status_clear = plain_write & (addr_q == ADDR_STATUS) & wdata_q[1];
  assign symbols_clear = plain_write & (addr_q == ADDR_SYMBOLS);
  assign cycles_clear = plain_write & (addr_q == ADDR_CYCLES);
  assign stage_write = plain_write & track & ~track_hi;
  assign snapshot_write = host_req & host_ack & (host_op == HOST_READ);

  ulr_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_write),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  ulr_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_write),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else begin
      staged <= wdata_q;
    end
  end

  // The low half of a snapshot goes out with its own ack, so only the high half is kept
  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_hi <= '0;
    end else begin
      snapshot_hi <= host_rdata[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      cell_row     <= '0;
      demap_start  <= 1'b0;
      demap_user   <= '0;
      overrun_flag <= 1'b0;
    end else begin
      enable       <= enable_write ? wdata_q[0] : enable;
      cell_row     <= cell_write ? wdata_q[3:0] : cell_row;
      demap_start  <= demap_write;
      demap_user   <= demap_write ? wdata_q[5:0] : demap_user;
      overrun_flag <= overrun_q | (overrun_flag & ~status_clear);
    end
  end

  // COUNTERS
  logic [15:0] processed;
  logic [15:0] dropped;
  logic [15:0] cycles_max;
  logic [15:0] processed_base;
  logic [15:0] dropped_base;
  logic [15:0] cycles_base;

  assign processed_base = symbols_clear ? 16'd0 : processed;
  assign dropped_base = symbols_clear ? 16'd0 : dropped;
  assign cycles_base = cycles_clear ? 16'd0 : cycles_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processed  <= '0;
      dropped    <= '0;
      cycles_max <= '0;
    end else begin
      processed  <= (sym_done_q & ~&processed_base) ? processed_base + 16'd1 : processed_base;
      dropped    <= (overrun_q & ~&dropped_base) ? dropped_base + 16'd1 : dropped_base;
      cycles_max <= (sym_done_q & (sym_cycles_q > cycles_base)) ? sym_cycles_q : cycles_base;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (addr_q)
      ADDR_CTRL:      read_value[0] = enable;
      ADDR_STATUS:    read_value[4:0] = {sym_busy_q, 1'b0, demap_busy_q, overrun_flag, init_done_q};
      ADDR_DEMAP:     read_value[8:0] = {demap_busy_q, 2'b00, demap_user};
      ADDR_SYMBOLS:   read_value = {dropped, processed};
      ADDR_CYCLES:    read_value[15:0] = cycles_max;
      ADDR_STRONGEST: read_value[21:0] = {strongest_user, 4'd0, strongest_power};
      ADDR_PASS:      read_value[21:0] = {pass_user, 4'd0, pass_power};
      ADDR_CELL:      read_value[3:0] = cell_row;
      default:        read_value = (track & track_hi) ? snapshot_hi : 32'd0;
    endcase
  end

  // HOST REQUEST
  // Tracking-word accesses are held back until the memory clear has ended.
  logic host_wait;
  logic host_done;
  logic host_raise;

  assign host_done = host_req & host_ack;
  assign host_raise = (host_wait | (start & host_access)) & init_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req  <= 1'b0;
      host_wait <= 1'b0;
      host_op   <= HOST_READ;
      host_user <= '0;
    end else begin
      host_req  <= host_req ? ~host_ack : host_raise;
      host_wait <= (host_wait | (start & host_access)) & ~init_done_q;
      host_op   <= start ? (block_start ? HOST_START : (we_q ? HOST_WRITE : HOST_READ)) : host_op;
      host_user <= start ? (block_start ? wdata_q[5:0] : addr_q[6:1]) : host_user;
    end
  end

  assign host_wdata = {wdata_q, staged};

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= plain | host_done;
      reg_rdata <= (plain & ~we_q) ? read_value : (snapshot_write ? host_rdata[31:0] : 32'd0);
    end
  end

endmodule
