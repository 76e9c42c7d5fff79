// Tracking unit with the tracking memory's request select, the slot advance and the reference-symbol update.
module ulr_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  cell_row,         // row of the reference sequence

  // MEMORY CLEAR
  input  logic        init_done,
  input  logic        clear_en,
  input  logic [8:0]  clear_addr,

  // SEQUENCER
  input  logic        sweep_req,
  input  logic [3:0]  sweep_k,
  output logic        busy,
  input  logic        seq_req,
  input  logic [5:0]  seq_user,
  output logic        seq_rvalid,
  output logic [63:0] seq_rdata,

  // COMBINER ESTIMATE
  input  logic        est_valid,
  input  logic [5:0]  est_user,
  input  logic [29:0] est_re,
  input  logic [29:0] est_im,
  output logic        est_take,

  // HOST ACCESS
  input  logic        host_req,
  input  logic [1:0]  host_op,
  input  logic [5:0]  host_user,
  input  logic [63:0] host_wdata,
  output logic        host_ack,
  output logic [63:0] host_rdata,

  // TRACKING MEMORY
  output logic        ram_en,
  output logic        ram_we,
  output logic [5:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  localparam logic [1:0] OpRead  = 2'd0;
  localparam logic [1:0] OpWrite = 2'd1;
  localparam logic [1:0] OpStart = 2'd2;

  typedef enum logic [3:0] {
    JobIdle,
    SweepRead,
    SweepWait,
    SweepCapture,
    SweepLoad,
    SweepStep,
    SweepAdvance,
    SweepEnd,
    UpdateWait,
    UpdateCapture,
    UpdateLoad,
    UpdateAngle,
    UpdateStep,
    UpdateTiming,
    UpdateEnd
  } job_state_t;

  logic        gclk;
  logic        capture_gclk;
  logic        gate_enable;

  job_state_t  job;
  logic        sweep_pending;
  logic [3:0]  slots;            // slots passed for this sweep
  logic [5:0]  user;             // user of the running job
  logic [15:0] step;             // frequency offset of the swept user
  logic [5:0]  nominal;          // subcarrier advance of the swept user, bits 23 to 18
  logic [23:0] advance;          // phase advance of the swept user, or the update's phase step
  logic [30:0] magnitude;        // |x| + |y| of the estimate, less its sign count
  logic [1:0]  sign_count;

  logic        own_en;
  logic        own_we;
  logic [5:0]  own_addr;
  logic [63:0] own_word;         // the job's request and its working copy of the word

  logic        merge_en;
  logic        merge_we;
  logic [5:0]  merge_addr;
  logic [63:0] merge_wdata;
  logic        merge_seq;
  logic        merge_host;
  logic        merge_fire;
  logic        merge_free;

  logic [63:0] capture;
  logic        tag1_own;
  logic        tag1_seq;
  logic        tag1_host;
  logic        tag2_own;
  logic        tag2_seq;
  logic        tag2_host;

  logic        host_busy;
  logic        seq_pending;
  logic        clear_write;
  logic        seq_accept;
  logic        host_accept;
  logic        host_restore;
  logic        job_start;

  logic        cordic_start;
  logic        cordic_done;
  logic [23:0] angle;

  // CLOCK GATES
  // The capture flops load only in the cycle after a read, so they get a gate of their own.
  assign gate_enable = sweep_req | sweep_pending | est_valid | (job != JobIdle) | own_en | merge_en |
                       host_req | host_busy | host_ack | seq_req | seq_pending | clear_en |
                       tag1_own | tag1_seq | tag1_host | tag2_own | tag2_seq | tag2_host;

  ulr_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  ulr_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (tag1_own | tag1_seq | tag1_host),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  // REQUEST SELECT
  assign ram_en    = own_en | merge_en;
  assign ram_we    = own_en ? own_we : merge_we;
  assign ram_addr  = own_en ? own_addr : merge_addr;
  assign ram_wdata = own_en ? own_word : merge_wdata;

  assign merge_fire = merge_en & ~own_en;
  assign merge_free = ~merge_en | merge_fire;

  // READ CAPTURE
  always_ff @(posedge capture_gclk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= ram_rdata;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_own  <= 1'b0;
      tag1_seq  <= 1'b0;
      tag1_host <= 1'b0;
      tag2_own  <= 1'b0;
      tag2_seq  <= 1'b0;
      tag2_host <= 1'b0;
    end else begin
      tag1_own  <= own_en & ~own_we;
      tag1_seq  <= merge_fire & ~merge_we & merge_seq;
      tag1_host <= merge_fire & ~merge_we & merge_host;
      tag2_own  <= tag1_own;
      tag2_seq  <= tag1_seq;
      tag2_host <= tag1_host;
    end
  end

  assign seq_rvalid = tag2_seq;
  assign seq_rdata  = capture;
  assign host_rdata = capture;

  // MERGED REQUEST
  // A host access owns the merged request from acceptance to acknowledge, and
  // waits while a job or the clear runs, so a word write never lands inside an update.
  assign clear_write  = clear_en & (clear_addr[8:6] == 3'd0);
  assign host_restore = tag2_host & (host_op == OpStart);
  assign seq_accept   = seq_req & ~seq_pending & ~host_busy & ~clear_en & merge_free;
  assign job_start    = (job == JobIdle) & ~host_busy & (sweep_pending | est_valid);
  assign host_accept  = host_req & ~host_busy & ~host_ack & init_done & ~clear_en & merge_free &
                        ~seq_accept & ~seq_pending & (job == JobIdle) & ~sweep_pending & ~est_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      merge_en    <= 1'b0;
      merge_we    <= 1'b0;
      merge_addr  <= '0;
      merge_wdata <= '0;
      merge_seq   <= 1'b0;
      merge_host  <= 1'b0;
    end else begin
      if (clear_write) begin
        merge_en    <= 1'b1;
        merge_we    <= 1'b1;
        merge_addr  <= clear_addr[5:0];
        merge_wdata <= '0;
        merge_seq   <= 1'b0;
        merge_host  <= 1'b0;
      end else if (host_restore) begin
        merge_en    <= 1'b1;
        merge_we    <= 1'b1;
        merge_addr  <= host_user;
        merge_wdata <= capture | (64'd1 << 59);
        merge_seq   <= 1'b0;
        merge_host  <= 1'b1;
      end else if (seq_accept) begin
        merge_en    <= 1'b1;
        merge_we    <= 1'b0;
        merge_addr  <= seq_user;
        merge_seq   <= 1'b1;
        merge_host  <= 1'b0;
      end else if (host_accept) begin
        merge_en    <= 1'b1;
        merge_we    <= (host_op == OpWrite);
        merge_addr  <= host_user;
        merge_wdata <= host_wdata;
        merge_seq   <= 1'b0;
        merge_host  <= 1'b1;
      end else if (merge_fire) begin
        merge_en    <= 1'b0;
      end
    end
  end

  // HOST AND SEQUENCER HANDSHAKE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy   <= 1'b0;
      host_ack    <= 1'b0;
      seq_pending <= 1'b0;
    end else begin
      host_ack <= (tag1_host & (host_op == OpRead)) | (merge_fire & merge_we & merge_host);
      if (host_accept) begin
        host_busy <= 1'b1;
      end else if (host_ack) begin
        host_busy <= 1'b0;
      end
      if (seq_accept) begin
        seq_pending <= 1'b1;
      end else if (tag2_seq) begin
        seq_pending <= 1'b0;
      end
    end
  end

  // CORDIC
  assign cordic_start = job_start & ~sweep_pending;
  assign est_take     = cordic_start;

  ulr_cordic u_cordic (
    .clk   (gclk),
    .rst_n (rst_n),
    .start (cordic_start),
    .x_in  (est_re),
    .y_in  (est_im),
    .done  (cordic_done),
    .angle (angle)
  );

  // TRACKING JOBS
  // |x| + |y| is split over two cycles: the ones' complements are added when
  // the estimate is taken and the two sign bits once the word is read.
  logic [30:0] magnitude_ones;
  logic [30:0] magnitude_sum;
  logic [11:0] est_power;

  assign magnitude_ones = {1'b0, est_re ^ {30{est_re[29]}}} + {1'b0, est_im ^ {30{est_im[29]}}};
  assign magnitude_sum  = magnitude + {29'd0, sign_count};
  assign est_power      = (magnitude_sum[30:22] != 9'd0) ? 12'd4095 : magnitude_sum[21:10];

  // The offset turns over the whole slot of 3840 = 15 * 256 samples, so its
  // advance k * 3840 * f is 15 * k * f mod 2^16 placed at bit 8. The subcarrier
  // turns over the seven symbols alone, and 3696 * (2u - 47) * 2^14 mod 2^24 is
  // 39 * (2u - 47) mod 64 placed at bit 18.
  logic [15:0] sweep_scaled;
  logic [5:0]  sweep_nominal;
  logic [4:0]  position_sum;
  logic [23:0] phase_addend;
  logic [23:0] phase_sum;

  assign sweep_nominal = 6'(6'd39 * ({user[4:0], 1'b1} + 6'd16));
  assign sweep_scaled  = (slots[0] ? step : 16'd0) + (slots[1] ? {step[14:0], 1'b0} : 16'd0) +
                         (slots[2] ? {step[13:0], 2'd0} : 16'd0) + (slots[3] ? {step[12:0], 3'd0} : 16'd0);
  assign position_sum  = {1'b0, own_word[63:60]} + {1'b0, slots};

  // REPETITION COUNT
  // The slot within the transmission is 16 * repetition + block position.
  logic [6:0]  repetition [48];
  logic [6:0]  user_repetition;
  logic [6:0]  repetition_next;  // the swept user's count after this advance

  assign user_repetition = repetition[user];

  // The next count is registered a cycle ahead, so the read, the increment and the
  // write of the array do not fall in one cycle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      repetition_next <= '0;
    end else if (job == SweepStep) begin
      if (own_word[59]) begin
        repetition_next <= '0;
      end else if (position_sum[4]) begin
        repetition_next <= user_repetition + 7'd1;
      end else begin
        repetition_next <= user_repetition;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 48; index++) begin
        repetition[index] <= '0;
      end
    end else if (job == SweepAdvance) begin
      repetition[user] <= repetition_next;
    end
  end

  // REFERENCE SEQUENCE
  // c(n) of the length-31 Gold sequence with c_init = 35 is read from x^(n + 1600)
  // modulo each generator polynomial, found by square and multiply over the 12
  // bits of n + 1600. The 12 steps end long before the CORDIC's 32 cycles.
  function automatic logic [30:0] square_x1(input logic [30:0] value);
    logic [60:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      product[2 * bit_index] = value[bit_index];
    end
    for (int degree = 60; degree >= 31; degree--) begin
      if (product[degree]) begin
        product[degree]      = 1'b0;
        product[degree - 28] = ~product[degree - 28];
        product[degree - 31] = ~product[degree - 31];
      end
    end
    return product[30:0];
  endfunction

  function automatic logic [30:0] square_x2(input logic [30:0] value);
    logic [60:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      product[2 * bit_index] = value[bit_index];
    end
    for (int degree = 60; degree >= 31; degree--) begin
      if (product[degree]) begin
        product[degree]      = 1'b0;
        product[degree - 28] = ~product[degree - 28];
        product[degree - 29] = ~product[degree - 29];
        product[degree - 30] = ~product[degree - 30];
        product[degree - 31] = ~product[degree - 31];
      end
    end
    return product[30:0];
  endfunction

  logic [11:0] gold_exponent;
  logic [3:0]  gold_steps;
  logic [30:0] gold_x1;
  logic [30:0] gold_x2;
  logic [30:0] square1;
  logic [30:0] square2;
  logic        reference_sign;
  logic        reference_flip;   // reference_sign, registered once the steps have ended
  logic [23:0] angle_error;

  assign square1 = square_x1(gold_x1);
  assign square2 = square_x2(gold_x2);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gold_exponent <= '0;
      gold_steps    <= '0;
      gold_x1       <= '0;
      gold_x2       <= '0;
    end else if (job == UpdateLoad) begin
      gold_exponent <= {1'b0, user_repetition, capture[63:60]} + 12'd1600;
      gold_steps    <= 4'd12;
      gold_x1       <= 31'd1;
      gold_x2       <= 31'd1;
    end else if (gold_steps != 4'd0) begin
      gold_exponent <= {gold_exponent[10:0], 1'b0};
      gold_steps    <= gold_steps - 4'd1;
      if (gold_exponent[11]) begin
        gold_x1 <= {square1[29:0], 1'b0} ^ (square1[30] ? 31'h0000_0009 : 31'd0);
        gold_x2 <= {square2[29:0], 1'b0} ^ (square2[30] ? 31'h0000_000f : 31'd0);
      end else begin
        gold_x1 <= square1;
        gold_x2 <= square2;
      end
    end
  end

  // The reference of slot n is (1 + j) / sqrt(2) * (1 - 2c(n)) * w(n mod 16), with
  // w(i) = (-1)^popcount(cell_row & i). Its angle, pi/4 plus pi for a negative
  // sign, is taken from the CORDIC's angle in the top three bits.
  assign reference_sign = gold_x1[0] ^ gold_x2[0] ^ gold_x2[1] ^ gold_x2[5] ^ (^(cell_row & own_word[63:60]));
  assign angle_error    = {angle[23:21] + (reference_flip ? 3'd3 : 3'd7), angle[20:0]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reference_flip <= 1'b0;
    end else begin
      reference_flip <= reference_sign;
    end
  end

  // The phase is kept at the start of the slot while the error is measured at the
  // reference window's centre, 2376 samples later at timing 32. The frequency change
  // is therefore taken back over those samples, or the loop would be unstable.
  logic [23:0] frequency_step;
  logic [23:0] phase_step;

  // The error is held in advance for a cycle and the phase step made from it there.
  assign frequency_step = 24'(signed'(advance[23:12]));
  assign phase_step     = advance - ({frequency_step[12:0], 11'd0} + {frequency_step[15:0], 8'd0} +
                                     {frequency_step[17:0], 6'd0} + {frequency_step[20:0], 3'd0});

  // one phase adder for the slot advance and the reference update
  assign phase_addend = advance;
  assign phase_sum    = own_word[23:0] + phase_addend;

  logic signed [16:0] frequency_sum;
  logic signed [15:0] frequency_new;
  logic signed [16:0] frequency_round;
  logic signed [7:0]  timing_sum;
  logic        [5:0]  timing_new;

  assign frequency_sum   = 17'(signed'(own_word[39:24])) + 17'(signed'(angle_error[23:12]));
  assign frequency_new   = (frequency_sum > 17'sd32767) ? 16'sh7fff :
                           (frequency_sum < -17'sd32768) ? 16'sh8000 : frequency_sum[15:0];
  assign frequency_round = 17'(signed'(own_word[39:24])) + 17'sd4096;
  assign timing_sum      = signed'({2'b00, own_word[57:52]}) + 8'(signed'(frequency_round[16:13]));
  assign timing_new      = timing_sum[7] ? 6'd0 : (timing_sum > 8'sd63) ? 6'd63 : timing_sum[5:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      job           <= JobIdle;
      sweep_pending <= 1'b0;
      slots         <= '0;
      user          <= '0;
      step          <= '0;
      nominal       <= '0;
      advance       <= '0;
      magnitude     <= '0;
      sign_count    <= '0;
      own_en        <= 1'b0;
      own_we        <= 1'b0;
      own_addr      <= '0;
      own_word      <= '0;
    end else begin
      if (sweep_req) begin
        sweep_pending <= 1'b1;
        slots         <= sweep_k;
      end

      case (job)
        JobIdle: begin
          if (job_start && sweep_pending) begin
            sweep_pending <= 1'b0;
            user          <= '0;
            job           <= SweepRead;
          end else if (job_start) begin
            user       <= est_user;
            magnitude  <= magnitude_ones;
            sign_count <= {1'b0, est_re[29]} + {1'b0, est_im[29]};
            own_en     <= 1'b1;
            own_we     <= 1'b0;
            own_addr   <= est_user;
            job        <= UpdateWait;
          end
        end

        // SLOT ADVANCE
        SweepRead: begin
          own_en   <= 1'b1;
          own_we   <= 1'b0;
          own_addr <= user;
          job      <= SweepWait;
        end
        SweepWait: begin
          own_en <= 1'b0;
          job    <= SweepCapture;
        end
        SweepCapture: begin
          job <= SweepLoad;
        end
        SweepLoad: begin
          own_word <= capture;
          step     <= capture[39:24];
          nominal  <= 6'(sweep_nominal * {2'd0, slots});
          job      <= SweepStep;
        end
        SweepStep: begin
          advance <= {{sweep_scaled[11:0], 4'd0} - sweep_scaled + {nominal, 10'd0}, 8'd0};
          job     <= SweepAdvance;
        end
        SweepAdvance: begin
          own_word[23:0] <= phase_sum;
          // a block start: position 0, first repetition, start flag cleared
          if (own_word[59]) begin
            own_word[63:60] <= 4'd0;
            own_word[59]    <= 1'b0;
            own_word[58]    <= 1'b1;
          end else begin
            own_word[63:60] <= position_sum[3:0];
            if (position_sum[4]) begin
              own_word[58] <= 1'b0;
            end
          end
          own_en   <= 1'b1;
          own_we   <= 1'b1;
          own_addr <= user;
          if (user == 6'd47) begin
            job <= SweepEnd;
          end else begin
            user <= user + 6'd1;
            job  <= SweepRead;
          end
        end
        SweepEnd: begin
          own_en <= 1'b0;
          job    <= JobIdle;
        end

        // REFERENCE UPDATE
        UpdateWait: begin
          own_en <= 1'b0;
          job    <= UpdateCapture;
        end
        UpdateCapture: begin
          job <= UpdateLoad;
        end
        UpdateLoad: begin
          own_word <= {capture[63:52], est_power, capture[39:0]};
          job      <= UpdateAngle;
        end
        UpdateAngle: begin
          if (cordic_done) begin
            own_word[39:24] <= frequency_new;
            advance         <= angle_error;
            job             <= UpdateStep;
          end
        end
        UpdateStep: begin
          advance <= phase_step;
          job     <= UpdateTiming;
        end
        UpdateTiming: begin
          own_word[23:0]  <= phase_sum;
          own_word[57:52] <= timing_new;
          own_en          <= 1'b1;
          own_we          <= 1'b1;
          own_addr        <= user;
          job             <= UpdateEnd;
        end
        UpdateEnd: begin
          own_en <= 1'b0;
          job    <= JobIdle;
        end
        default: begin
          job <= JobIdle;
        end
      endcase
    end
  end

  assign busy = sweep_pending | (job != JobIdle) | own_en;

endmodule
