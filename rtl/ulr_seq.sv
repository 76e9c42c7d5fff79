// Sequencer for the memory clear, the slot advance, the power order and the pass schedule.
module ulr_seq #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INGEST HANDOVER
  input  logic        sym_valid,
  input  logic        sym_buffer,
  input  logic [3:0]  sym_slot,
  input  logic [2:0]  sym_index,
  output logic        seq_busy,
  output logic        init_done,

  // STATUS
  output logic        sym_busy,
  output logic        sym_done,
  output logic [15:0] sym_cycles,

  // MEMORY CLEAR
  output logic        clear_en,
  output logic [8:0]  clear_addr,

  // TRACKING UNIT
  output logic        sweep_req,
  output logic [3:0]  sweep_k,
  input  logic        track_busy,
  output logic        seq_req,
  output logic [5:0]  seq_user,
  input  logic        seq_rvalid,
  input  logic [63:0] seq_rdata,

  // LANES
  output logic        pass_start,
  output logic        pass_buffer,
  output logic [23:0] pass_phase0,
  output logic [23:0] pass_phase1,
  output logic [23:0] pass_step,
  output logic [3:0]  pass_window,
  output logic [11:0] pass_power,
  output logic [11:0] strongest_power,
  output logic [5:0]  strongest_user,
  output logic        amp_zero,
  input  logic        sum_valid,

  // COMBINER
  output logic [5:0]  res_user,
  output logic        res_final,
  output logic [2:0]  res_symbol,
  output logic        res_first,
  output logic [3:0]  res_position,
  input  logic        combine_busy
);

  localparam int Users  = 48;
  localparam int Passes = (LANES == 2) ? 96 : 48;

  typedef enum logic [2:0] {
    Clear,
    Idle,
    SweepWait,
    PowerRead,
    Run,
    Drain
  } state_t;

  typedef enum logic [2:0] {
    PrepIdle,
    PrepScan,
    PrepRead,
    PrepLow,
    PrepHigh,
    PrepScale,
    PrepPhase,
    PrepReady
  } prep_t;

  state_t      state;
  prep_t       prep;

  logic [15:0] cycles;
  logic [3:0]  slot_last;
  logic        slot_known;       // a symbol was processed since reset
  logic [2:0]  symbol;
  logic [5:0]  read_user;

  // POWER RING
  // Powers circulate through a ring of 48 entries. A scan of 48 cycles finds
  // the strongest user not yet taken in this iteration, and the lowest user
  // number wins a tie because the scan starts at user 0 and needs a larger power.
  logic              ring_gclk;
  logic              ring_shift;
  logic [47:0][12:0] ring;       // {taken, power}, user 0 at the head after a full turn
  logic [12:0]       ring_in;
  logic [5:0]        scan_user;
  logic              best_valid;
  logic [11:0]       best_power;
  logic [5:0]        best_user;
  logic [5:0]        last_pick;
  logic              scan_mark;
  logic              scan_restart;
  logic              taken;
  logic              better;

  // PASS RECORDS
  logic [6:0]  prep_pass;
  logic [6:0]  run_pass;
  logic        start_due;
  logic        first_due;
  logic        last_power;       // the power read of the last user returns
  logic        pass_due;
  logic [5:0]  next_user;
  logic [11:0] next_power;
  logic        next_first;
  logic [3:0]  next_position;
  logic [23:0] next_phase;       // phase at sample 0, then at the lane's first sample
  logic [23:0] next_step;        // inc
  logic [23:0] symbol_offset;    // s * inc, then 528 * s * inc

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= Clear;
      clear_en    <= 1'b1;
      clear_addr  <= '0;
      init_done   <= 1'b0;
      seq_busy    <= 1'b0;
      sym_done    <= 1'b0;
      sym_cycles  <= '0;
      cycles      <= '0;
      slot_last   <= '0;
      slot_known  <= 1'b0;
      symbol      <= '0;
      pass_buffer <= 1'b0;
      sweep_req   <= 1'b0;
      sweep_k     <= '0;
      read_user   <= '0;
    end else begin
      sweep_req <= 1'b0;
      sym_done  <= 1'b0;
      if (seq_busy && cycles != 16'hffff) begin
        cycles <= cycles + 16'd1;
      end

      case (state)
        // memory clear after reset, 512 grid words and the 64 tracking words with them
        Clear: begin
          clear_addr <= clear_addr + 9'd1;
          if (clear_addr == 9'd511) begin
            clear_en  <= 1'b0;
            init_done <= 1'b1;
            state     <= Idle;
          end
        end

        Idle: begin
          if (sym_valid) begin
            seq_busy    <= 1'b1;
            cycles      <= 16'd1;
            symbol      <= sym_index;
            pass_buffer <= sym_buffer;
            read_user   <= '0;
            if (!slot_known || sym_slot != slot_last) begin
              sweep_req  <= 1'b1;
              sweep_k    <= slot_known ? sym_slot - slot_last : 4'd0;
              slot_last  <= sym_slot;
              slot_known <= 1'b1;
              state      <= SweepWait;
            end else begin
              state <= PowerRead;
            end
          end
        end

        SweepWait: begin
          if (!sweep_req && !track_busy) begin
            state <= PowerRead;
          end
        end

        PowerRead: begin
          if (seq_rvalid) begin
            read_user <= read_user + 6'd1;
            if (read_user == 6'(Users - 1)) begin
              state <= Run;
            end
          end
        end

        Run: begin
          if (sum_valid && run_pass == 7'(Passes - 1)) begin
            state <= Drain;
          end
        end

        // the symbol ends with the last tracking or grid write
        Drain: begin
          if (!combine_busy && !track_busy) begin
            seq_busy   <= 1'b0;
            sym_done   <= 1'b1;
            sym_cycles <= cycles;
            state      <= Idle;
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  assign sym_busy = seq_busy;

  // TRACKING WORD READS
  always_comb begin
    seq_req  = 1'b0;
    seq_user = read_user;
    if (state == PowerRead) begin
      seq_req = 1'b1;
    end else if (prep == PrepRead) begin
      seq_req  = 1'b1;
      seq_user = best_user;
    end
  end

  // POWER RING
  assign ring_shift   = (state == PowerRead && seq_rvalid) || prep == PrepScan;
  assign scan_restart = (prep_pass == 7'd48);
  assign scan_mark    = (prep_pass != 7'd0) && !scan_restart && (scan_user == last_pick);
  assign taken        = !scan_restart && (ring[0][12] || scan_mark);
  assign better       = !taken && (!best_valid || ring[0][11:0] > best_power);
  assign ring_in      = (state == PowerRead) ? {1'b0, seq_rdata[51:40]} : {taken, ring[0][11:0]};

  ulr_clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (ring_shift),
    .scan_en (scan_en),
    .gclk    (ring_gclk)
  );

  always_ff @(posedge ring_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      ring <= {ring_in, ring[47:1]};
    end
  end

  // PASS PREPARATION
  logic [9:0]  subcarrier;       // 2u - 47, the subcarrier in half spacings
  logic [23:0] word_step;
  logic [23:0] symbol_half;

  assign subcarrier  = {3'd0, best_user, 1'b1} - 10'd48;
  assign word_step   = {subcarrier, 14'd0} + {{8{seq_rdata[39]}}, seq_rdata[39:24]};
  assign symbol_half = (symbol[0] ? next_step : 24'd0) + (symbol[1] ? {next_step[22:0], 1'b0} : 24'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep          <= PrepIdle;
      prep_pass     <= '0;
      scan_user     <= '0;
      best_valid    <= 1'b0;
      best_power    <= '0;
      best_user     <= '0;
      last_pick     <= '0;
      next_user     <= '0;
      next_power    <= '0;
      next_first    <= 1'b0;
      next_position <= '0;
      next_phase    <= '0;
      next_step     <= '0;
      symbol_offset <= '0;
      pass_phase1   <= '0;
      pass_window   <= '0;
    end else begin
      case (prep)
        PrepIdle: begin
          if (last_power) begin
            prep_pass  <= '0;
            scan_user  <= '0;
            best_valid <= 1'b0;
            prep       <= PrepScan;
          end
        end

        PrepScan: begin
          if (better) begin
            best_valid <= 1'b1;
            best_power <= ring[0][11:0];
            best_user  <= scan_user;
          end
          scan_user <= scan_user + 6'd1;
          if (scan_user == 6'(Users - 1)) begin
            prep <= PrepRead;
          end
        end

        PrepRead: begin
          if (seq_rvalid) begin
            last_pick     <= best_user;
            next_user     <= best_user;
            next_power    <= best_power;
            next_first    <= seq_rdata[58];
            next_position <= seq_rdata[63:60];
            next_phase    <= seq_rdata[23:0];
            next_step     <= word_step;
            pass_window   <= seq_rdata[57:54];
            prep          <= PrepLow;
          end
        end

        // 528 * s * inc by shifts and adds, one adder a cycle
        PrepLow: begin
          symbol_offset <= symbol_half;
          prep          <= PrepHigh;
        end
        PrepHigh: begin
          symbol_offset <= symbol_offset + (symbol[2] ? {next_step[21:0], 2'd0} : 24'd0);
          prep          <= PrepScale;
        end
        PrepScale: begin
          symbol_offset <= {symbol_offset[14:0], 9'd0} + {symbol_offset[19:0], 4'd0};
          prep          <= PrepPhase;
        end
        // an odd symbol of the transmission is turned by pi/4
        PrepPhase: begin
          next_phase <= next_phase + symbol_offset + {2'd0, next_position[0] ^ symbol[0], 21'd0};
          prep       <= PrepReady;
        end

        PrepReady: begin
          pass_phase1 <= next_phase + next_step;
          if (pass_start) begin
            prep_pass <= prep_pass + 7'd1;
            if (prep_pass != 7'(Passes - 1)) begin
              scan_user  <= '0;
              best_valid <= 1'b0;
              prep       <= PrepScan;
            end else begin
              prep <= PrepIdle;
            end
          end
        end

        default: begin
          prep <= PrepIdle;
        end
      endcase
    end
  end

  assign pass_phase0 = next_phase;
  assign pass_step   = (LANES == 2) ? {next_step[22:0], 1'b0} : next_step;

  // PASS START
  // A pass starts two cycles after the previous pass's corr_valid, the cycle in
  // which u_lane_sum loads the amplitude, so the sum_valid cycle launches it.
  // The first pass of a symbol follows amp_zero by one cycle.
  assign last_power = (state == PowerRead) && seq_rvalid && (read_user == 6'(Users - 1));
  assign pass_due   = start_due || (state == Run && sum_valid && run_pass != 7'(Passes - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start      <= 1'b0;
      amp_zero        <= 1'b0;
      start_due       <= 1'b0;
      first_due       <= 1'b0;
      run_pass        <= '0;
      res_user        <= '0;
      res_final       <= 1'b0;
      res_first       <= 1'b0;
      res_position    <= '0;
      pass_power      <= '0;
      strongest_power <= '0;
      strongest_user  <= '0;
    end else begin
      pass_start <= 1'b0;
      amp_zero   <= 1'b0;

      if (last_power) begin
        first_due <= 1'b1;
      end

      if (first_due && prep == PrepReady) begin
        amp_zero  <= 1'b1;
        first_due <= 1'b0;
        start_due <= 1'b1;
      end else if (pass_due && prep == PrepReady) begin
        pass_start <= 1'b1;
        start_due  <= 1'b0;
      end else if (pass_due) begin
        start_due <= 1'b1;
      end

      // the running pass's record, reported with its sum
      if (pass_start) begin
        run_pass     <= prep_pass;
        res_user     <= next_user;
        res_final    <= (LANES == 1) || (prep_pass >= 7'd48);
        res_first    <= next_first;
        res_position <= next_position;
        pass_power   <= next_power;
      end

      // the first pass of an iteration takes the strongest user
      if (pass_start && (prep_pass == 7'd0 || (LANES == 2 && prep_pass == 7'd48))) begin
        strongest_power <= next_power;
        strongest_user  <= next_user;
      end
    end
  end

  assign res_symbol = symbol;

endmodule
