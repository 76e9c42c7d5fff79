// Repetition combiner for the estimate sum, the grid writes, the block exponent and the demapper's grid reads.
module ulr_combine #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // MEMORY CLEAR
  input  logic             clear_en,
  input  logic [8:0]       clear_addr,

  // USER RESULT
  input  logic             sum_valid,
  input  logic [28:0]      sum_re,
  input  logic [28:0]      sum_im,
  input  logic [5:0]       res_user,
  input  logic             res_final,
  input  logic [2:0]       res_symbol,
  input  logic             res_first,
  input  logic [3:0]       res_position,
  output logic             busy,

  // ESTIMATE TO THE TRACKING UNIT
  output logic             est_valid,
  output logic [5:0]       est_user,
  output logic [29:0]      est_re,
  output logic [29:0]      est_im,
  input  logic             est_take,

  // DEMAP READ PORT
  input  logic             rd_req,
  input  logic [2:0]       rd_bank,
  input  logic [8:0]       rd_word,
  output logic             rd_ack,
  output logic             rd_valid,
  output logic [63:0]      rd_data,

  // EXPONENT RISE TO THE DEMAPPER
  output logic             rise_valid,
  output logic [5:0]       rise_user,
  output logic [3:0]       rise_amount,

  // GRID BANKS
  output logic [4:0]       grid_en,
  output logic             grid_we,
  output logic [8:0]       grid_addr,
  output logic [63:0]      grid_wdata,
  output logic [63:0]      grid_wmask,
  input  logic [4:0][63:0] grid_rdata
);

  typedef enum logic [3:0] {
    Idle,
    ReadEntry,
    Wait,
    Spare,
    Exponent,
    Round,
    Shift,
    Sum,
    Rise,
    Normalize,
    WriteEntry,
    WriteExponent,
    Rescale,
    Estimate
  } state_t;

  logic             gclk;
  logic             gate_enable;
  logic [4:0]       capture_gclk;

  state_t           state;

  // result register, the estimate being formed in acc
  logic             result_valid;
  logic [5:0]       result_user;
  logic             result_final;
  logic             result_store;     // e1 still to be written to the spare word
  logic             result_reference;
  logic             result_first;
  logic [6:0]       result_entry;
  logic [2:0]       result_bank;
  logic [3:0]       result_group;
  logic [31:0]      acc_re;
  logic [31:0]      acc_im;

  // working registers
  logic [4:0]       exponent;
  logic [3:0]       rise;
  logic [31:0]      addend_re;        // adder input for the next step
  logic [31:0]      addend_im;

  // rescale loop
  logic [5:0]       scale_index;
  logic             scale_read0;
  logic             scale_read1;
  logic             scale_read2;
  logic [8:0]       scale_addr1;
  logic [8:0]       scale_addr2;

  // grid request
  logic [4:0]       req_en;
  logic             req_we;
  logic [8:0]       req_addr;
  logic [63:0]      req_wdata;
  logic             req_mask_low;
  logic             req_mask_high;

  // read capture
  logic [4:0][63:0] capture;
  logic [4:0]       capture_tag;
  logic             demap_tag0;       // request holds a demap read
  logic             demap_tag1;
  logic             demap_tag2;
  logic [2:0]       demap_bank0;
  logic [2:0]       demap_bank1;
  logic [4:0]       read_select;      // one-hot bank of the word in use, the demapper's at rd_valid

  // CLOCK GATES
  assign gate_enable = clear_en | sum_valid | result_valid | (state != Idle) | est_valid |
                       rd_req | rd_ack | demap_tag0 | demap_tag1 | demap_tag2 | (|req_en) | (|capture_tag);

  ulr_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // READ CAPTURE
  // Each bank's capture flops sit at its pins and load only in the cycle after a read.
  for (genvar b = 0; b < 5; b++) begin : g_capture
    ulr_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (capture_tag[b]),
      .scan_en (scan_en),
      .gclk    (capture_gclk[b])
    );

    logic [63:0] bank_capture;

    always_ff @(posedge capture_gclk[b] or negedge rst_n) begin
      if (!rst_n) begin
        bank_capture <= '0;
      end else begin
        bank_capture <= grid_rdata[b];
      end
    end

    assign capture[b] = bank_capture;
  end

  // The demapper's word and the combiner's own reads share one bank select,
  // because the combiner never uses a read word in a cycle with rd_valid.
  logic [63:0] bank_word;

  always_comb begin
    bank_word = '0;
    for (int b = 0; b < 5; b++) begin
      bank_word = bank_word | (capture[b] & {64{read_select[b]}});
    end
  end

  // GRID PORT
  assign grid_en    = req_en;
  assign grid_we    = req_we;
  assign grid_addr  = req_addr;
  assign grid_wdata = req_wdata;
  assign grid_wmask = {{5{req_mask_high}}, {59{req_mask_low}}};

  assign rd_valid = demap_tag2;
  assign rd_data  = bank_word;

  // EXPONENT RISE
  // The pulse comes with the exponent write on the grid pins, after the entry write
  // and before the first rescale write. Demap reads are granted only in Idle, so no
  // read is in flight.
  assign rise_user   = result_user;
  assign rise_amount = rise;

  // RESULT DECODE
  logic [2:0] symbol_entry;
  logic [6:0] block_entry;
  logic [9:0] user_times13;
  logic [3:0] user_group;
  logic [5:0] group_times5;
  logic [2:0] user_bank;

  assign symbol_entry = (res_symbol > 3'd4) ? res_symbol - 3'd1 : res_symbol;
  assign block_entry  = {1'b0, res_position, 2'b00} + {2'b00, res_position, 1'b0} + {4'd0, symbol_entry};
  // u div 5 is (13 * u) >> 6 for every user number up to 47
  assign user_times13 = {1'b0, res_user, 3'b000} + {2'b00, res_user, 2'b00} + {4'd0, res_user};
  assign user_group   = user_times13[9:6];
  assign group_times5 = {user_group, 2'b00} + {2'b00, user_group};
  assign user_bank    = 3'(res_user - group_times5);

  // GRID ADDRESSES
  logic [8:0] block_base;
  logic [8:0] entry_addr;
  logic [8:0] spare_addr;

  assign block_base = {result_group, 5'd0} + {1'b0, result_group, 4'd0};
  assign entry_addr = block_base + {3'd0, result_entry[6:1]};
  assign spare_addr = {5'b11110, result_group};

  // COMBINING ARITHMETIC
  // One adder and one shifter for each part serve every step in turn. The addend is
  // loaded one step ahead to keep the bank select and the state decode off the carry chain.
  logic [31:0] sum_next_re;
  logic [31:0] sum_next_im;
  logic [4:0]  shift_amount;
  logic [31:0] shift_next_re;
  logic [31:0] shift_next_im;
  logic [31:0] rounding;

  assign rounding = (exponent == 5'd0) ? 32'd0 : (32'd1 << (exponent - 5'd1));

  assign sum_next_re   = acc_re + addend_re;
  assign sum_next_im   = acc_im + addend_im;
  assign shift_amount  = (state == Shift) ? exponent : {1'b0, rise};
  assign shift_next_re = 32'(signed'(acc_re) >>> shift_amount);
  assign shift_next_im = 32'(signed'(acc_im) >>> shift_amount);

  // The sum fits in 30 bits, so bits 29 to 15 decide the rise.
  logic       found_re;
  logic       found_im;
  logic [3:0] position_re;
  logic [3:0] position_im;
  logic [3:0] rise_re;
  logic [3:0] rise_im;
  logic [3:0] rise_max;

  ulr_leading_one #(
    .WIDTH (16)
  ) u_rise_re (
    .bits     ({1'b0, acc_re[29:15] ^ {15{acc_re[31]}}}),
    .found    (found_re),
    .position (position_re)
  );

  ulr_leading_one #(
    .WIDTH (16)
  ) u_rise_im (
    .bits     ({1'b0, acc_im[29:15] ^ {15{acc_im[31]}}}),
    .found    (found_im),
    .position (position_im)
  );

  assign rise_re  = found_re ? position_re + 4'd1 : 4'd0;
  assign rise_im  = found_im ? position_im + 4'd1 : 4'd0;
  assign rise_max = (rise_re > rise_im) ? rise_re : rise_im;

  // Pairs shifted by the rise: a rescaled word, or the entry word's other half.
  // The entry word stays in its bank's capture flops from Exponent to WriteEntry,
  // because no read is issued in between.
  function automatic logic [15:0] scale_part(input logic [15:0] part, input logic [3:0] amount);
    return 16'(signed'(part) >>> amount);
  endfunction

  logic [63:0] scaled_word;
  logic [31:0] new_pair;
  logic [31:0] other_pair;

  assign scaled_word  = {scale_part(bank_word[63:48], rise), scale_part(bank_word[47:32], rise),
                         scale_part(bank_word[31:16], rise), scale_part(bank_word[15:0], rise)};
  assign new_pair     = {acc_re[15:0], acc_im[15:0]};
  assign other_pair   = result_entry[0] ? scaled_word[31:0] : scaled_word[63:32];

  // CONTROL
  logic demap_grant;

  assign demap_grant = (state == Idle) & ~clear_en & ~result_valid & rd_req & ~rd_ack;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= Idle;
      result_valid     <= 1'b0;
      result_user      <= '0;
      result_final     <= 1'b0;
      result_store     <= 1'b0;
      result_reference <= 1'b0;
      result_first     <= 1'b0;
      result_entry     <= '0;
      result_bank      <= '0;
      result_group     <= '0;
      acc_re           <= '0;
      acc_im           <= '0;
      exponent         <= '0;
      rise             <= '0;
      addend_re        <= '0;
      addend_im        <= '0;
      scale_index      <= '0;
      scale_read0      <= 1'b0;
      scale_read1      <= 1'b0;
      scale_read2      <= 1'b0;
      scale_addr1      <= '0;
      scale_addr2      <= '0;
      req_en           <= '0;
      req_we           <= 1'b0;
      req_addr         <= '0;
      req_wdata        <= '0;
      req_mask_low     <= 1'b0;
      req_mask_high    <= 1'b0;
      capture_tag      <= '0;
      demap_tag0       <= 1'b0;
      demap_tag1       <= 1'b0;
      demap_tag2       <= 1'b0;
      demap_bank0      <= '0;
      demap_bank1      <= '0;
      read_select      <= '0;
      rd_ack           <= 1'b0;
      est_valid        <= 1'b0;
      rise_valid       <= 1'b0;
    end else begin
      // one result is held while the lanes run the next pass
      if (sum_valid) begin
        result_valid     <= 1'b1;
        result_user      <= res_user;
        result_final     <= res_final;
        result_store     <= (LANES == 1) || !res_final;
        result_reference <= (res_symbol == 3'd4);
        result_first     <= res_first;
        result_entry     <= block_entry;
        result_bank      <= user_bank;
        result_group     <= user_group;
        acc_re           <= 32'(signed'(sum_re));
        acc_im           <= 32'(signed'(sum_im));
      end

      capture_tag <= req_en & {5{~req_we}};
      demap_tag0  <= demap_grant;
      demap_tag1  <= demap_tag0;
      demap_tag2  <= demap_tag1;
      demap_bank0 <= rd_bank;
      demap_bank1 <= demap_bank0;
      read_select <= 5'(1 << (demap_tag1 ? demap_bank1 : result_bank));
      rd_ack      <= demap_grant;
      rise_valid  <= (state == WriteExponent) & (rise != 4'd0);

      scale_read0 <= 1'b0;
      scale_read1 <= scale_read0;
      scale_read2 <= scale_read1;
      scale_addr1 <= req_addr;
      scale_addr2 <= scale_addr1;

      req_en        <= '0;
      req_we        <= 1'b0;
      req_wdata     <= scaled_word;
      req_mask_low  <= 1'b1;
      req_mask_high <= 1'b1;

      case (state)
        Idle: begin
          if (clear_en) begin
            req_en    <= '1;
            req_we    <= 1'b1;
            req_addr  <= clear_addr;
            req_wdata <= '0;
          end else if (result_valid && result_store) begin
            // e1 goes to the spare word beside the exponent
            req_en[result_bank] <= 1'b1;
            req_we              <= 1'b1;
            req_addr            <= spare_addr;
            req_wdata           <= {6'd0, acc_im[28:0], acc_re[28:0]};
            req_mask_high       <= 1'b0;
            result_store        <= 1'b0;
            result_valid        <= result_final;
          end else if (result_valid && LANES == 1 && result_reference) begin
            est_valid <= 1'b1;
            state     <= Estimate;
          end else if (result_valid) begin
            req_en[result_bank] <= 1'b1;
            req_addr            <= spare_addr;
            state               <= ReadEntry;
          end else if (demap_grant) begin
            req_en   <= 5'(1 << rd_bank);
            req_addr <= rd_word;
          end
        end

        // ESTIMATE AND EXPONENT
        ReadEntry: begin
          req_en[result_bank] <= ~result_reference;
          req_addr            <= entry_addr;
          state               <= Wait;
        end
        Wait: begin
          state <= Spare;
        end
        Spare: begin
          addend_re <= 32'(signed'(bank_word[28:0]));
          addend_im <= 32'(signed'(bank_word[57:29]));
          if (result_first && result_entry == 7'd0) begin
            exponent <= 5'd0;
          end else begin
            exponent <= bank_word[63:59];
          end
          state <= Exponent;
        end
        Exponent: begin
          if (LANES == 2) begin
            acc_re <= sum_next_re;
            acc_im <= sum_next_im;
          end
          addend_re <= rounding;
          addend_im <= rounding;
          if (result_reference) begin
            est_valid <= 1'b1;
            state     <= Estimate;
          end else begin
            state <= Round;
          end
        end
        Estimate: begin
          if (est_take) begin
            est_valid    <= 1'b0;
            result_valid <= 1'b0;
            state        <= Idle;
          end
        end

        // COMBINING
        Round: begin
          acc_re    <= sum_next_re;
          acc_im    <= sum_next_im;
          addend_re <= result_first ? 32'd0 : 32'(signed'(result_entry[0] ? bank_word[63:48] : bank_word[31:16]));
          addend_im <= result_first ? 32'd0 : 32'(signed'(result_entry[0] ? bank_word[47:32] : bank_word[15:0]));
          state     <= Shift;
        end
        Shift: begin
          acc_re <= shift_next_re;
          acc_im <= shift_next_im;
          state  <= Sum;
        end
        Sum: begin
          acc_re <= sum_next_re;
          acc_im <= sum_next_im;
          state  <= Rise;
        end
        Rise: begin
          rise     <= rise_max;
          exponent <= exponent + {1'b0, rise_max};
          state    <= Normalize;
        end
        Normalize: begin
          acc_re <= shift_next_re;
          acc_im <= shift_next_im;
          state  <= WriteEntry;
        end
        WriteEntry: begin
          req_en[result_bank] <= 1'b1;
          req_we              <= 1'b1;
          req_addr            <= entry_addr;
          req_wdata           <= result_entry[0] ? {new_pair, other_pair} : {other_pair, new_pair};
          state               <= WriteExponent;
        end
        WriteExponent: begin
          req_en[result_bank] <= 1'b1;
          req_we              <= 1'b1;
          req_addr            <= spare_addr;
          req_wdata           <= {exponent, 59'd0};
          req_mask_low        <= 1'b0;
          scale_index         <= '0;
          if (rise == 4'd0) begin
            result_valid <= 1'b0;
            state        <= Idle;
          end else begin
            state <= Rescale;
          end
        end

        // EXPONENT RISE
        // Reads and writes alternate in groups of three: a word read in cycle n
        // is captured for cycle n + 2 and written back from the request in n + 3.
        Rescale: begin
          if (scale_read2) begin
            req_en[result_bank] <= 1'b1;
            req_we              <= 1'b1;
            req_addr            <= scale_addr2;
          end else if (scale_index != 6'd48) begin
            if (scale_index != result_entry[6:1]) begin
              req_en[result_bank] <= 1'b1;
              req_addr            <= block_base + {3'd0, scale_index};
              scale_read0         <= 1'b1;
            end
            scale_index <= scale_index + 6'd1;
          end else if (!scale_read0 && !scale_read1) begin
            result_valid <= 1'b0;
            state        <= Idle;
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // A result takes at most about 120 cycles and a pass 271, so one result
  // register is enough.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      assert (!result_valid) else $error("combiner result overrun");
    end
  end

  // The demapper scales a word by the rises seen before its rd_valid.
  always_ff @(posedge clk) begin
    if (rise_valid) begin
      assert (!(demap_tag0 || demap_tag1 || demap_tag2)) else $error("exponent rise during a demap read");
    end
  end

  assign est_user = result_user;
  assign est_re   = acc_re[29:0];
  assign est_im   = acc_im[29:0];
  assign busy     = result_valid | (state != Idle) | (req_we & (|req_en));

endmodule
