diff -ruN -x __pycache__ base/doc/interface.rst revB/doc/interface.rst
--- base/doc/interface.rst	2026-12-24 01:01:02.599240503 +0000
+++ revB/doc/interface.rst	2026-12-24 01:01:02.600449857 +0000
@@ -176,7 +176,7 @@
    * - 0x00
      - CTRL
      - read/write
-     - [0] enable: the ingest starts storing a slot only at a strobe seen with enable set; a strobe sees enable as it stands after the clk edge that samples frame_strobe, so a CTRL write whose reg_ack rises at that edge or earlier applies to it; enable is looked at only at a strobe, so clearing it lets the slot being stored run to its end; [6:4] reserved for the cancellation gate of ECO 1, reads 0; other bits read 0
+     - [0] enable: the ingest starts storing a slot only at a strobe seen with enable set; a strobe sees enable as it stands after the clk edge that samples frame_strobe, so a CTRL write whose reg_ack rises at that edge or earlier applies to it; enable is looked at only at a strobe, so clearing it lets the slot being stored run to its end; [6:4] cancellation gate shift ``g``, 0 disables the gate (see Cancellation gate below); other bits read 0
    * - 0x01
      - STATUS
      - read, write 1 to clear [1]
@@ -220,6 +220,11 @@
 
 The tracking word is laid out as phase [23:0], frequency [39:24], power [51:40], timing [57:52], first-repetition flag [58], start flag [59] and block position [63:60]. The host loads each user's word before it sets enable. A transmission starts with a block start, which sets the user's slot within the transmission to 0. The repetition count that carries that slot beyond the block is kept inside the block, cleared by rst_n and by a block start, and cannot be read or written. Users 48 to 63 on DEMAP and BLOCK_START are ignored.
 
+Cancellation gate
+~~~~~~~~~~~~~~~~~
+
+The gate withholds the cancellation of users that are weaker than the strongest user's power shifted right by ``g``, as the specification's cancellation rules state. A gated user's first pass correlates to zero, so its spare grid word holds zero in the ``e1`` fields and its estimate is the correlation of its second pass alone. The sequencer takes ``g`` from CTRL [6:4] in the cycle in which it takes a symbol's buffer and uses that value for every pass of the symbol. A CTRL write takes effect at the edge that raises its reg_ack. A symbol taken at that edge or earlier keeps the old value, and the new value applies from the next symbol. To be sure which symbol a new value reaches, the host writes CTRL while STATUS [4] reads 0 and before the next symbol is complete. A CTRL read returns ``g`` as written, which can differ from the value of the symbol in progress. Every CTRL write sets enable and ``g`` together. ``g`` is 0 after rst_n, and chan_rst_n leaves it alone. With ``g = 0`` the block behaves exactly as without the gate.
+
 When requests meet
 ------------------
 
@@ -254,6 +259,8 @@
      - the sample belongs to the old slot
    * - a symbol complete while the sequencer is late
      - the symbol is dropped, the overrun flag is set and the drop counted; the buffer is refilled with the next symbol
+   * - CTRL write of a new ``g`` while a symbol is processed, or at the edge where the sequencer takes a buffer
+     - the symbol keeps the ``g`` it was taken with; the new value applies from the next symbol
    * - llr_ready low for any time
      - the demapper holds the pair; the grid and processing go on
    * - chan_rst_n in mid-slot
diff -ruN -x __pycache__ base/doc/specification.rst revB/doc/specification.rst
--- base/doc/specification.rst	2026-12-24 01:00:53.791107733 +0000
+++ revB/doc/specification.rst	2026-12-24 01:00:53.797753504 +0000
@@ -71,6 +71,7 @@
 
 - Amplitude from a correlation ``c``: ``amp = sat16((c + 256) >>> 9)``, for each part.
 - The first pass of a symbol has no previous user, so its amplitude is forced to zero.
+- Cancellation gate. The amplitude that pass ``p`` uses, taken from the correlation of pass ``p - 1``, is also forced to zero when ``g != 0`` and ``P < (S >> g)``, strictly less. ``g`` is the gate field CTRL [6:4] as the sequencer took it at the start of the symbol. ``P`` is the 12-bit power of the user of pass ``p - 1``, the user that pass ``p`` regenerates, and ``S`` is the power of the strongest user of the iteration of pass ``p - 1``, the user of that iteration's first pass. Both are the powers read for the power order, so they are the values that PASS and STRONGEST show for pass ``p - 1``. We call the user of pass ``p - 1`` gated. With ``g = 0`` no user is gated and the block behaves exactly as without the gate.
 - Regenerated sample, using the previous pass's user and its own ``(c, s)`` at sample ``n``: ``rr = (ar * c - ai * s + 1024) >>> 11`` and ``ri = (ar * s + ai * c + 1024) >>> 11``.
 - Cancelled sample: ``x' = sat16(x - r)`` for each part (design review R3). It replaces ``x`` in the bank.
 
@@ -85,7 +86,9 @@
 - Change ``d``: the correlation of the user's second pass.
 - Estimate: ``est = e1 + d``, 30 bits.
 
-With ``LANES = 1`` a symbol has 48 passes of 528 cycles, and ``est`` is the correlation of the user's only pass. The tracking unit and the combiner always receive ``est`` (design review R1).
+A gated user's first pass correlates nothing, because the lanes count none of its samples as inside the window. Its correlation, and so ``e1`` in the spare grid word, is zero, and its amplitude is zero as well. Nothing of the user is cancelled in iteration 1, so its second pass measures the whole tone and ``est = e1 + d = d``. The powers, the order and ``g`` are fixed for the symbol, so a user is gated in both of its passes or in neither.
+
+With ``LANES = 1`` a symbol has 48 passes of 528 cycles, and ``est`` is the correlation of the user's only pass, so the gate only withholds the cancellation. The tracking unit and the combiner always receive ``est`` (design review R1).
 
 Power order
 ~~~~~~~~~~~
@@ -306,7 +309,13 @@
      - ``corr_valid``, ``corr_re[27:0]``, ``corr_im[27:0]``
    * - u_seq
      - u_lane_sum
-     - ``amp_zero`` (clears the amplitude ahead of a symbol's first pass)
+     - ``amp_zero`` (clears the amplitude ahead of a symbol's first pass, and in the ``sum_valid`` cycle of a gated user's pass)
+   * - u_seq
+     - u_lane0, u_lane1
+     - ``window_off`` (the running pass is a gated user's first pass, valid from two cycles after ``pass_start`` to the next ``pass_start``); the lanes clear their window flag with it
+   * - u_lane0
+     - u_seq
+     - ``corr_valid``, which places the gate's ``amp_zero`` pulse
    * - u_lane_sum
      - u_lane0, u_lane1
      - ``amp_re[15:0]``, ``amp_im[15:0]``
@@ -330,7 +339,7 @@
      - ``demap_start`` with ``demap_user[5:0]``; ``demap_busy`` back
    * - u_regs
      - u_seq, u_ingest
-     - ``enable``
+     - ``enable``, and ``gate_field[2:0]`` to u_seq, which takes it into ``gate_shift`` when it takes a symbol's buffer
    * - u_seq
      - u_regs
      - ``init_done``, ``sym_busy``, ``sym_done`` with ``sym_cycles[15:0]``; ``pass_power[11:0]`` with ``res_user[5:0]`` and ``strongest_power[11:0]`` with ``strongest_user[5:0]`` for the PASS and STRONGEST registers
@@ -487,7 +496,7 @@
 
 Both changes are planned in now so that each stays under 150 cells and 200 moved instances.
 
-- ECO 1, cancellation gate. The base design already forces the regeneration amplitude to zero for a symbol's first pass. ECO 1 adds the 3-bit field in the control register, a 12-bit shift and compare against the strongest user's power, and one more input to that zero force. The spare grid word keeps the iteration-1 estimate after the zero force, so a gated user's estimate stays right.
+- ECO 1, cancellation gate, in revision B. The base design already forces the regeneration amplitude to zero for a symbol's first pass with ``amp_zero``. ECO 1 adds the 3-bit field in CTRL [6:4], its copy for the symbol in u_seq, and a 12-bit shift and compare of ``pass_power`` against ``strongest_power`` registered as ``pass_gated``. A second term raises ``amp_zero`` in a gated user's ``sum_valid`` cycle, and ``window_off`` clears the lanes' window flag for a gated user's first pass. The spare grid word keeps the iteration-1 estimate after the zero force, which is zero, so a gated user's estimate stays right without a change to the combiner.
 - ECO 2, saturation flag. The full-scale compare sits on the FIFO read data at every pop, on the clk side, ahead of the guard and alignment drop. No sample escapes it and no new crossing is needed. The flag has a reserved bit in the status register.
 
 The register block, the ingest's read stage and the lane sum are placed with density headroom, their clock-gate leaves keep at most 6 sinks so that new flops can join a frozen tree, and the turnaround keeps 4 spare cycles.
diff -ruN -x __pycache__ base/rtl/ulr_lane.sv revB/rtl/ulr_lane.sv
--- base/rtl/ulr_lane.sv	2026-12-23 12:54:09.611867668 +0000
+++ revB/rtl/ulr_lane.sv	2026-12-23 12:54:09.745841780 +0000
@@ -13,6 +13,7 @@
   input  logic [3:0]         pass_window,
   input  logic signed [15:0] amp_re,
   input  logic signed [15:0] amp_im,
+  input  logic               window_off,
   output logic [3:0]         rd_en,
   output logic [8:0]         rd_addr,
   input  logic [3:0][31:0]   rd_data,
@@ -456,7 +457,7 @@
     derotate_re_carry <= derotate_re_carry_next;
     derotate_im_sum   <= derotate_im_sum_next;
     derotate_im_carry <= derotate_im_carry_next;
-    in_window         <= window_hit(index3, window_start);
+    in_window         <= window_hit(index3, window_start) && !window_off;
   end
 
   // L4 DEROTATION, SECOND HALF
diff -ruN -x __pycache__ base/rtl/ulr_regs.sv revB/rtl/ulr_regs.sv
--- base/rtl/ulr_regs.sv	2026-12-23 12:54:09.612171077 +0000
+++ revB/rtl/ulr_regs.sv	2026-12-23 12:54:09.759127264 +0000
@@ -10,6 +10,7 @@
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
   output logic        enable,
+  output logic [2:0]  gate_field,
   output logic [3:0]  cell_row,
   input  logic        init_done,
   input  logic        sym_busy,
@@ -164,12 +165,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable       <= 1'b0;
+      gate_field   <= '0;
       cell_row     <= '0;
       demap_start  <= 1'b0;
       demap_user   <= '0;
       overrun_flag <= 1'b0;
     end else begin
       enable       <= enable_write ? wdata_q[0] : enable;
+      gate_field   <= enable_write ? wdata_q[6:4] : gate_field;
       cell_row     <= cell_write ? wdata_q[3:0] : cell_row;
       demap_start  <= demap_write;
       demap_user   <= demap_write ? wdata_q[5:0] : demap_user;
@@ -207,7 +210,7 @@
   always_comb begin
     read_value = '0;
     case (addr_q)
-      ADDR_CTRL:      read_value[0] = enable;
+      ADDR_CTRL:      read_value[6:0] = {gate_field, 3'd0, enable};
       ADDR_STATUS:    read_value[4:0] = {sym_busy_q, 1'b0, demap_busy_q, overrun_flag, init_done_q};
       ADDR_DEMAP:     read_value[8:0] = {demap_busy_q, 2'b00, demap_user};
       ADDR_SYMBOLS:   read_value = {dropped, processed};
diff -ruN -x __pycache__ base/rtl/ulr_rx.sv revB/rtl/ulr_rx.sv
--- base/rtl/ulr_rx.sv	2026-12-23 12:54:09.612311771 +0000
+++ revB/rtl/ulr_rx.sv	2026-12-23 12:54:09.775127263 +0000
@@ -80,6 +80,8 @@
   logic [11:0] strongest_power;
   logic [5:0]  strongest_user;
   logic        amp_zero;
+  logic        window_off;
+  logic [2:0]  gate_field;
 
   logic        corr0_valid;
   logic [27:0] corr0_re;
@@ -211,6 +213,7 @@
     .pass_window (pass_window),
     .amp_re      (amp_re),
     .amp_im      (amp_im),
+    .window_off  (window_off),
     .rd_en       (lane0_rd_en),
     .rd_addr     (lane0_rd_addr),
     .rd_data     (bank_a_rdata),
@@ -238,6 +241,7 @@
       .pass_window (pass_window),
       .amp_re      (amp_re),
       .amp_im      (amp_im),
+      .window_off  (window_off),
       .rd_en       (lane1_rd_en),
       .rd_addr     (lane1_rd_addr),
       .rd_data     (bank_a_rdata),
@@ -382,6 +386,9 @@
     .strongest_power (strongest_power),
     .strongest_user  (strongest_user),
     .amp_zero        (amp_zero),
+    .window_off      (window_off),
+    .gate_field      (gate_field),
+    .corr_valid      (corr0_valid),
     .sum_valid       (sum_valid),
     .res_user        (res_user),
     .res_final       (res_final),
@@ -559,6 +566,7 @@
     .reg_ack         (reg_ack),
     .reg_rdata       (reg_rdata),
     .enable          (enable),
+    .gate_field      (gate_field),
     .cell_row        (cell_row),
     .init_done       (init_done),
     .sym_busy        (sym_busy),
diff -ruN -x __pycache__ base/rtl/ulr_seq.sv revB/rtl/ulr_seq.sv
--- base/rtl/ulr_seq.sv	2026-12-23 12:54:09.612394165 +0000
+++ revB/rtl/ulr_seq.sv	2026-12-23 12:54:09.791478018 +0000
@@ -43,6 +43,9 @@
   output logic [11:0] strongest_power,
   output logic [5:0]  strongest_user,
   output logic        amp_zero,
+  output logic        window_off,
+  input  logic [2:0]  gate_field,
+  input  logic        corr_valid,
   input  logic        sum_valid,
 
   // COMBINER
@@ -85,6 +88,7 @@
   logic        slot_known;       // a symbol was processed since reset
   logic [2:0]  symbol;
   logic [5:0]  read_user;
+  logic [2:0]  gate_shift;       // gate field, taken with the symbol
 
   // POWER RING
   // Powers circulate through a ring of 48 entries. A scan of 48 cycles finds
@@ -137,6 +141,7 @@
       sweep_req   <= 1'b0;
       sweep_k     <= '0;
       read_user   <= '0;
+      gate_shift  <= '0;
     end else begin
       sweep_req <= 1'b0;
       sym_done  <= 1'b0;
@@ -162,6 +167,7 @@
             symbol      <= sym_index;
             pass_buffer <= sym_buffer;
             read_user   <= '0;
+            gate_shift  <= gate_field;
             if (!slot_known || sym_slot != slot_last) begin
               sweep_req  <= 1'b1;
               sweep_k    <= slot_known ? sym_slot - slot_last : 4'd0;
@@ -356,6 +362,23 @@
   assign pass_phase0 = next_phase;
   assign pass_step   = (LANES == 2) ? {next_step[22:0], 1'b0} : next_step;
 
+  // CANCELLATION GATE
+  // pass_gated holds from two cycles after pass_start to the next pass_start, and the
+  // lanes take window_off three cycles after a confirmed pass_start at the earliest.
+  logic [11:0] gate_threshold;
+  logic        pass_gated;
+
+  assign gate_threshold = strongest_power >> gate_shift;
+  assign window_off     = pass_gated && !res_final;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_gated <= 1'b0;
+    end else begin
+      pass_gated <= (gate_shift != 3'd0) && (pass_power < gate_threshold);
+    end
+  end
+
   // PASS START
   // A pass starts two cycles after the previous pass's corr_valid, the cycle in
   // which u_lane_sum loads the amplitude, so the sum_valid cycle launches it.
@@ -396,6 +419,12 @@
         start_due <= 1'b1;
       end
 
+      // A gated user's amplitude is cleared in its sum_valid cycle, where the zero
+      // wins over the sum.
+      if (corr_valid && pass_gated) begin
+        amp_zero <= 1'b1;
+      end
+
       // the running pass's record, reported with its sum
       if (pass_start) begin
         run_pass     <= prep_pass;
