// Miter of the tracking unit and a mutant of it behind one register port: the host_ack
// mutant with the checks below, or, with CORDIC_BUSY set, the CORDIC busy mutant with the
// checks of track_cordic_busy.sv in their place.
// Each solver step is half a clk period: clk rises on odd steps and falls on even ones.
module track_host_ack;

  // CLOCK
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // FREE INPUTS
  (* anyseq *) logic        rst_n;
  (* anyseq *) logic [3:0]  cell_row;
  (* anyseq *) logic        reg_req;
  (* anyseq *) logic        reg_we;
  (* anyseq *) logic [7:0]  reg_addr;
  (* anyseq *) logic [31:0] reg_wdata;
  (* anyseq *) logic        init_done;
  (* anyseq *) logic        sym_busy;
  (* anyseq *) logic        sym_done;
  (* anyseq *) logic [15:0] sym_cycles;
  (* anyseq *) logic        overrun;
  (* anyseq *) logic [11:0] strongest_power;
  (* anyseq *) logic [5:0]  strongest_user;
  (* anyseq *) logic [11:0] pass_power;
  (* anyseq *) logic [5:0]  pass_user;
  (* anyseq *) logic        demap_busy;
  (* anyseq *) logic        clear_en;
  (* anyseq *) logic [8:0]  clear_addr;
  (* anyseq *) logic        sweep_req;
  (* anyseq *) logic [3:0]  sweep_k;
  (* anyseq *) logic        seq_req;
  (* anyseq *) logic [5:0]  seq_user;
  (* anyseq *) logic        est_valid;
  (* anyseq *) logic [5:0]  est_user;
  (* anyseq *) logic [29:0] est_re;
  (* anyseq *) logic [29:0] est_im;
  (* anyseq *) logic [63:0] ram_rdata;
`ifdef REGS_SATURATED
  (* anyseq *) logic        saturated;
`endif

  // REGISTER PORT
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        enable;
  logic        demap_start;
  logic [5:0]  demap_user;
  logic        host_req;
  logic [1:0]  host_op;
  logic [5:0]  host_user;
  logic [63:0] host_wdata;

  // Only the original's ack and read data go back, as the two are asserted equal below
  ulr_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .enable          (enable),
    .init_done       (init_done),
    .sym_busy        (sym_busy),
    .sym_done        (sym_done),
    .sym_cycles      (sym_cycles),
    .overrun         (overrun),
    .strongest_power (strongest_power),
    .strongest_user  (strongest_user),
    .pass_power      (pass_power),
    .pass_user       (pass_user),
    .demap_start     (demap_start),
    .demap_user      (demap_user),
    .demap_busy      (demap_busy),
`ifdef REGS_SATURATED
    .saturated       (saturated),
`endif
    .host_req        (host_req),
    .host_op         (host_op),
    .host_user       (host_user),
    .host_wdata      (host_wdata),
    .host_ack        (original_host_ack),
    .host_rdata      (original_host_rdata)
  );

  // TRACKING UNITS
  logic        original_busy;
  logic        original_seq_rvalid;
  logic [63:0] original_seq_rdata;
  logic        original_est_take;
  logic        original_host_ack;
  logic [63:0] original_host_rdata;
  logic        original_ram_en;
  logic        original_ram_we;
  logic [5:0]  original_ram_addr;
  logic [63:0] original_ram_wdata;

  logic        mutant_busy;
  logic        mutant_seq_rvalid;
  logic [63:0] mutant_seq_rdata;
  logic        mutant_est_take;
  logic        mutant_host_ack;
  logic [63:0] mutant_host_rdata;
  logic        mutant_ram_en;
  logic        mutant_ram_we;
  logic [5:0]  mutant_ram_addr;
  logic [63:0] mutant_ram_wdata;

  logic [203:0] original_outputs;
  logic [203:0] mutant_outputs;

  assign original_outputs = {original_busy, original_seq_rvalid, original_seq_rdata, original_est_take,
                             original_host_ack, original_host_rdata, original_ram_en, original_ram_we,
                             original_ram_addr, original_ram_wdata};
  assign mutant_outputs = {mutant_busy, mutant_seq_rvalid, mutant_seq_rdata, mutant_est_take,
                           mutant_host_ack, mutant_host_rdata, mutant_ram_en, mutant_ram_we,
                           mutant_ram_addr, mutant_ram_wdata};

  ulr_track u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .cell_row   (cell_row),
    .init_done  (init_done),
    .clear_en   (clear_en),
    .clear_addr (clear_addr),
    .sweep_req  (sweep_req),
    .sweep_k    (sweep_k),
    .busy       (original_busy),
    .seq_req    (seq_req),
    .seq_user   (seq_user),
    .seq_rvalid (original_seq_rvalid),
    .seq_rdata  (original_seq_rdata),
    .est_valid  (est_valid),
    .est_user   (est_user),
    .est_re     (est_re),
    .est_im     (est_im),
    .est_take   (original_est_take),
    .host_req   (host_req),
    .host_op    (host_op),
    .host_user  (host_user),
    .host_wdata (host_wdata),
    .host_ack   (original_host_ack),
    .host_rdata (original_host_rdata),
    .ram_en     (original_ram_en),
    .ram_we     (original_ram_we),
    .ram_addr   (original_ram_addr),
    .ram_wdata  (original_ram_wdata),
    .ram_rdata  (ram_rdata)
  );

  ulr_track_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .cell_row   (cell_row),
    .init_done  (init_done),
    .clear_en   (clear_en),
    .clear_addr (clear_addr),
    .sweep_req  (sweep_req),
    .sweep_k    (sweep_k),
    .busy       (mutant_busy),
    .seq_req    (seq_req),
    .seq_user   (seq_user),
    .seq_rvalid (mutant_seq_rvalid),
    .seq_rdata  (mutant_seq_rdata),
    .est_valid  (est_valid),
    .est_user   (est_user),
    .est_re     (est_re),
    .est_im     (est_im),
    .est_take   (mutant_est_take),
    .host_req   (host_req),
    .host_op    (host_op),
    .host_user  (host_user),
    .host_wdata (host_wdata),
    .host_ack   (mutant_host_ack),
    .host_rdata (mutant_host_rdata),
    .ram_en     (mutant_ram_en),
    .ram_we     (mutant_ram_we),
    .ram_addr   (mutant_ram_addr),
    .ram_wdata  (mutant_ram_wdata),
    .ram_rdata  (ram_rdata)
  );

  // INPUT TIMING
  // Inputs on clk change only in the step where clk falls. rst_n may fall in any
  // step but rises only where clk falls, as the reset synchronizer releases it.
  logic        step_seen = 1'b0;
  logic        rst_n_last;
  logic [41:0] host_last;
  logic [41:0] host_now;
  logic [250:0] other_last;
  logic [250:0] other_now;

  assign host_now = {reg_req, reg_we, reg_addr, reg_wdata};
  assign other_now = {cell_row, init_done, sym_busy, sym_done, sym_cycles, overrun, strongest_power, strongest_user,
                      pass_power, pass_user, demap_busy, clear_en, clear_addr, sweep_req, sweep_k, seq_req,
                      seq_user, est_valid, est_user, est_re, est_im, ram_rdata};

  always @($global_clock) begin
    step_seen  <= 1'b1;
    rst_n_last <= rst_n;
    host_last  <= host_now;
    other_last <= other_now;
  end

  always @(*) begin
    if (!step_seen) begin
      assume (!rst_n);
    end else if (clk) begin
      assume (!rst_n || rst_n_last);
      assume (host_now == host_last);
      assume (other_now == other_last);
    end
  end

  // The combiner's estimate carries the sequencer's pass user, which its power scan
  // takes from users 0 to 47 only, so the repetition read stays in range.
  always @(*) begin
    assume (!est_valid || est_user < 6'd48);
  end

`ifdef REGS_SATURATED
  // Revision C's register block takes the ingest's full-scale flag, which changes
  // only where clk falls like the other inputs.
  logic saturated_last;

  always @($global_clock) begin
    saturated_last <= saturated;
  end

  always @(*) begin
    if (step_seen && clk) begin
      assume (saturated == saturated_last);
    end
  end
`endif

  // HOST PROTOCOL
  // The host holds its request until reg_ack and drops reg_req in the cycle after
  // it. A request cut by rst_n is lost. The last cycle's values are taken at the rising
  // edge, and this cycle's inputs are the ones set where clk falls.
  logic        cycle_seen = 1'b0;
  logic        cycle_reset;
  logic        cycle_req;
  logic        cycle_ack;
  logic [40:0] cycle_access;

  always @(posedge clk) begin
    cycle_seen   <= 1'b1;
    cycle_reset  <= !rst_n;
    cycle_req    <= reg_req;
    cycle_ack    <= reg_ack;
    cycle_access <= {reg_we, reg_addr, reg_wdata};
  end

`ifndef PROTOCOL_DROPPED
  always @(*) begin
    if (cycle_seen && !clk && rst_n && !cycle_reset) begin
      if (cycle_req && !cycle_ack) begin
        assume (reg_req);
        assume ({reg_we, reg_addr, reg_wdata} == cycle_access);
      end
      if (cycle_ack) begin
        assume (!reg_req);
      end
    end
  end
`endif

  // STATE PROBES
  // track_state.ys ties each to every register and gate latch of its copy, in
  // one order, and ties the tag to the original's tag1_host.
  logic [895:0] original_state;
  logic [895:0] mutant_state;
  logic         original_tag1_host;

  // MUTATION POINT
  // The mutant's host_ack differs only where a host read is tagged while host_op
  // reads as a write. The point task proves on the original that this never happens.
  // The miter task takes that as proven and shows that the copies stay equal, which
  // needs the equal states in its induction too.
  logic point_differs;

  assign point_differs = original_tag1_host && ((host_op == 2'd0) != ({host_op[1], 1'b0} == 2'd0));

`ifdef CORDIC_BUSY
`include "track_cordic_busy.sv"
`elsif MITER
  always @(*) begin
    if (step_seen) begin
      assume (!point_differs);
      assert (mutant_outputs == original_outputs);
      assert (mutant_state == original_state);
      // the job's user stays below 48, which the induction needs since repetition_next
      // takes the array's read at that user
      assert (original_state[161:156] < 6'd48);
    end
  end
`else
  always @(*) begin
    if (step_seen) begin
      assert (!point_differs);
    end
  end
`endif

endmodule
