diff -ruN -x __pycache__ revB/doc/interface.rst revC/doc/interface.rst
--- revB/doc/interface.rst	2026-12-24 01:01:02.600449857 +0000
+++ revC/doc/interface.rst	2026-12-24 01:01:02.600740791 +0000
@@ -179,8 +179,8 @@
      - [0] enable: the ingest starts storing a slot only at a strobe seen with enable set; a strobe sees enable as it stands after the clk edge that samples frame_strobe, so a CTRL write whose reg_ack rises at that edge or earlier applies to it; enable is looked at only at a strobe, so clearing it lets the slot being stored run to its end; [6:4] cancellation gate shift ``g``, 0 disables the gate (see Cancellation gate below); other bits read 0
    * - 0x01
      - STATUS
-     - read, write 1 to clear [1]
-     - [0] clear done after rst_n; [1] overrun, sticky; [2] demap busy; [3] reserved for the saturation flag of ECO 2, reads 0; [4] symbol in progress, high from the buffer handover to the symbol's last tracking or grid write, the span that CYCLES measures; bits 0, 2 and 4 are read as they stood after the edge two before the edge that raises reg_ack; other bits read 0
+     - read, write 1 to clear [1] and [3]
+     - [0] clear done after rst_n; [1] overrun, sticky; [2] demap busy; [3] saturation, sticky (see Saturation flag below); [4] symbol in progress, high from the buffer handover to the symbol's last tracking or grid write, the span that CYCLES measures; bits 0, 2 and 4 are read as they stood after the edge two before the edge that raises reg_ack; other bits read 0
    * - 0x02
      - DEMAP
      - write
@@ -225,6 +225,15 @@
 
 The gate withholds the cancellation of users that are weaker than the strongest user's power shifted right by ``g``, as the specification's cancellation rules state. A gated user's first pass correlates to zero, so its spare grid word holds zero in the ``e1`` fields and its estimate is the correlation of its second pass alone. The sequencer takes ``g`` from CTRL [6:4] in the cycle in which it takes a symbol's buffer and uses that value for every pass of the symbol. A CTRL write takes effect at the edge that raises its reg_ack. A symbol taken at that edge or earlier keeps the old value, and the new value applies from the next symbol. To be sure which symbol a new value reaches, the host writes CTRL while STATUS [4] reads 0 and before the next symbol is complete. A CTRL read returns ``g`` as written, which can differ from the value of the symbol in progress. Every CTRL write sets enable and ``g`` together. ``g`` is 0 after rst_n, and chan_rst_n leaves it alone. With ``g = 0`` the block behaves exactly as without the gate.
 
+Saturation flag
+~~~~~~~~~~~~~~~
+
+STATUS [3] is set when a sample popped from the FIFO has its I or its Q part at full scale, which is the code -32,768 (0x8000) or 32,767 (0x7FFF). The codes -32,767 and 32,766 do not set it. Every pop is checked, whether the ingest stores the sample or not, so a full-scale sample in the guard, beyond sample 3,839, before the first frame_strobe, during the clear after rst_n or while enable is low sets the flag too. The flag stays set until the host writes STATUS with bit 3 set. Bits 1 and 3 clear independently.
+
+The check of a pop is registered at the clk edge where the pop moves the FIFO read pointer, and the flag is set one cycle later. A sample accepted on chan_clk into an empty FIFO therefore shows in the flag within 6 clk cycles. A clear takes effect at the edge that raises reg_ack for the STATUS write. When the set and the clear fall on the same edge the flag stays set, so no full-scale sample is lost. A set one edge earlier is cleared with it, as for the overrun flag, so the host reads STATUS before it clears. A STATUS read returns the flag as it was before the edge that raises its reg_ack.
+
+rst_n clears the flag. chan_rst_n leaves it alone, because the flag is on clk. The samples that are still in the FIFO when chan_rst_n reaches the read side, two or three clk edges after its assertion, are discarded without a pop and are never checked. In that cycle one more pop of any of the eight FIFO words can happen, because the two pointers cross independently, and that word is checked like any other. The eight storage words hold the last eight samples accepted, so the flag after chan_rst_n is exact when none of those was at full scale.
+
 When requests meet
 ------------------
 
@@ -261,9 +270,15 @@
      - the symbol is dropped, the overrun flag is set and the drop counted; the buffer is refilled with the next symbol
    * - CTRL write of a new ``g`` while a symbol is processed, or at the edge where the sequencer takes a buffer
      - the symbol keeps the ``g`` it was taken with; the new value applies from the next symbol
+   * - full-scale pop whose flag set falls on the edge that raises reg_ack of a STATUS write of 1 to bit 3
+     - the set wins and STATUS [3] stays set
+   * - full-scale pop while the ingest drops samples (guard, before the first frame_strobe, enable low)
+     - STATUS [3] is set; the sample is still dropped
    * - llr_ready low for any time
      - the demapper holds the pair; the grid and processing go on
    * - chan_rst_n in mid-slot
      - completed symbols are processed; the rest of the slot is dropped; tracking and grid keep what was written (design review R2)
+   * - chan_rst_n with samples in the FIFO
+     - the samples are discarded unchecked, apart from at most one pop of a FIFO word in the cycle the reset reaches clk; STATUS [3] keeps its value (see Saturation flag)
    * - rst_n
-     - everything is cleared, including tracking memory and grid
+     - everything is cleared, including tracking memory, grid and STATUS [3]
diff -ruN -x __pycache__ revB/doc/specification.rst revC/doc/specification.rst
--- revB/doc/specification.rst	2026-12-24 01:00:53.797753504 +0000
+++ revC/doc/specification.rst	2026-12-24 01:01:02.600944853 +0000
@@ -26,7 +26,7 @@
 
 We process every symbol in one sample buffer while the ingest fills the other. Each buffer is two sample banks, one for the even samples and one for the odd ones, so the two lanes read and write their own bank every cycle.
 
-1. The ingest pops samples from the asynchronous FIFO, counts them from frame_strobe and writes the 3,696 samples of the slot's seven symbols into the filling buffer. It drops the guard. When a symbol is complete the buffers change owner and the sequencer starts on it.
+1. The ingest pops samples from the asynchronous FIFO, checks every popped sample for full scale, counts them from frame_strobe and writes the 3,696 samples of the slot's seven symbols into the filling buffer. It drops the guard. When a symbol is complete the buffers change owner and the sequencer starts on it.
 2. At the first symbol that it processes from a new slot, the tracking unit advances every user's phase by the slots that have passed, and moves each user's block position.
 3. The sequencer reads all 48 powers and sorts the users, strongest first.
 4. The lanes make 96 passes over the symbol (two iterations of 48 users). A pass correlates its own user over the 512-sample window and at the same time regenerates the previous pass's user and subtracts it from every sample in place.
@@ -300,7 +300,7 @@
      - ``fill_buffer`` and the port B write of the filling buffer (``fill_en[1:0]`` by parity, ``fill_addr``, ``fill_data``); port B of bank (b, p) takes the ingest's write when ``b = fill_buffer`` and the lane's write otherwise
    * - u_ingest
      - u_regs
-     - ``overrun`` (one-cycle pulse for each dropped symbol)
+     - ``overrun`` (one-cycle pulse for each dropped symbol), ``saturated`` (one-cycle pulse, one cycle after each pop with I or Q at full scale)
    * - u_seq
      - u_lane0, u_lane1
      - ``pass_start``, ``pass_buffer``, ``pass_phase0[23:0]``, ``pass_phase1[23:0]``, ``pass_step[23:0]``, ``pass_window[3:0]``
@@ -412,6 +412,7 @@
 
 - rst_n resets all clk logic, and the FIFO's write side through the chan_clk reset synchronizer. smp_ready, reg_ack and llr_valid are low while it is asserted. After release, the sequencer clears the tracking memory and the grid (512 cycles). Register accesses are acknowledged during the clear, but tracking-word accesses wait until it ends, and the ingest stores nothing until then.
 - chan_rst_n resets the FIFO's write side at once, which then requests a clear of the read side. The request is brought into clk through a two-stage synchronizer and used there as a synchronous clear of the FIFO read side and the ingest's slot state, so clk logic never sees an asynchronous edge from it. The request stands until the write side has seen the clear taken on clk, also when clk is stopped, and the write side opens after it has seen the clear end. smp_ready is low from the assertion until both sides have left reset.
+- The saturation flag is on clk and keeps its value through chan_rst_n. Samples left in the FIFO are discarded without a check.
 - After chan_rst_n the ingest stores nothing until the next frame_strobe. Symbols completed before the reset are processed normally, and their tracking updates and grid writes stay. The cut symbol and the rest of the slot are lost. The slot counter keeps counting strobes on clk, so the next slot advance moves phase and block position by the elapsed time.
 
 Special cases
@@ -497,6 +498,6 @@
 Both changes are planned in now so that each stays under 150 cells and 200 moved instances.
 
 - ECO 1, cancellation gate, in revision B. The base design already forces the regeneration amplitude to zero for a symbol's first pass with ``amp_zero``. ECO 1 adds the 3-bit field in CTRL [6:4], its copy for the symbol in u_seq, and a 12-bit shift and compare of ``pass_power`` against ``strongest_power`` registered as ``pass_gated``. A second term raises ``amp_zero`` in a gated user's ``sum_valid`` cycle, and ``window_off`` clears the lanes' window flag for a gated user's first pass. The spare grid word keeps the iteration-1 estimate after the zero force, which is zero, so a gated user's estimate stays right without a change to the combiner.
-- ECO 2, saturation flag. The full-scale compare sits on the FIFO read data at every pop, on the clk side, ahead of the guard and alignment drop. No sample escapes it and no new crossing is needed. The flag has a reserved bit in the status register.
+- ECO 2, saturation flag, in revision C. The full-scale compare sits on the FIFO read data at every pop, on the clk side, ahead of the guard and alignment drop. No sample escapes it and no new crossing is needed. u_ingest checks each popped word in ``fill_data``, which takes every pop, and sends the one-cycle ``saturated`` pulse. u_regs keeps the sticky flag in STATUS [3], where a set wins over a clear in the same cycle. The timing of the set, the clear and the resets is in the Saturation flag section of the ulr_rx interface.
 
 The register block, the ingest's read stage and the lane sum are placed with density headroom, their clock-gate leaves keep at most 6 sinks so that new flops can join a frozen tree, and the turnaround keeps 4 spare cycles.
diff -ruN -x __pycache__ revB/rtl/ulr_ingest.sv revC/rtl/ulr_ingest.sv
--- revB/rtl/ulr_ingest.sv	2026-12-23 12:54:09.611797997 +0000
+++ revC/rtl/ulr_ingest.sv	2026-12-23 12:54:11.963127160 +0000
@@ -21,7 +21,8 @@
   output logic [1:0]  fill_en,
   output logic [8:0]  fill_addr,
   output logic [31:0] fill_data,
-  output logic        overrun
+  output logic        overrun,
+  output logic        saturated
 );
 
   // SAMPLE FIFO
@@ -160,4 +161,24 @@
     end
   end
 
+  // FULL-SCALE CHECK
+  // fill_data takes every popped word, stored or not, so the check reads it there and
+  // the FIFO read mux stays as it is. A part is at full scale (0x7FFF or 0x8000) when
+  // bits 14 to 0 are equal and differ from the sign.
+  logic popped;
+  logic full_i;
+  logic full_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      popped <= 1'b0;
+    end else begin
+      popped <= pop;
+    end
+  end
+
+  assign full_i = (fill_data[31] ^ fill_data[30]) & ((&fill_data[30:16]) | ~(|fill_data[30:16]));
+  assign full_q = (fill_data[15] ^ fill_data[14]) & ((&fill_data[14:0]) | ~(|fill_data[14:0]));
+  assign saturated = popped & (full_i | full_q);
+
 endmodule
diff -ruN -x __pycache__ revB/rtl/ulr_regs.sv revC/rtl/ulr_regs.sv
--- revB/rtl/ulr_regs.sv	2026-12-23 12:54:09.759127264 +0000
+++ revC/rtl/ulr_regs.sv	2026-12-23 12:54:11.973859943 +0000
@@ -17,6 +17,7 @@
   input  logic        sym_done,
   input  logic [15:0] sym_cycles,
   input  logic        overrun,
+  input  logic        saturated,
   input  logic [11:0] strongest_power,
   input  logic [5:0]  strongest_user,
   input  logic [11:0] pass_power,
@@ -121,11 +122,14 @@
   logic [31:0] staged;          // TRACK_LO write, low half of the next word write
   logic [31:0] snapshot_hi;     // high half of the last TRACK_LO read
   logic        overrun_flag;
+  logic        saturation_clear;
+  logic        saturation_flag;
 
   assign enable_write = plain_write & (addr_q == ADDR_CTRL);
   assign cell_write = plain_write & (addr_q == ADDR_CELL);
   assign demap_write = plain_write & (addr_q == ADDR_DEMAP) & user_ok & ~demap_busy_q;
   assign status_clear = plain_write & (addr_q == ADDR_STATUS) & wdata_q[1];
+  assign saturation_clear = plain_write & (addr_q == ADDR_STATUS) & wdata_q[3];
   assign symbols_clear = plain_write & (addr_q == ADDR_SYMBOLS);
   assign cycles_clear = plain_write & (addr_q == ADDR_CYCLES);
   assign stage_write = plain_write & track & ~track_hi;
@@ -180,6 +184,15 @@
     end
   end
 
+  // The set wins over a clear in the same cycle, so that no full-scale sample goes unseen.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation_flag <= 1'b0;
+    end else begin
+      saturation_flag <= saturated | (saturation_flag & ~saturation_clear);
+    end
+  end
+
   // COUNTERS
   logic [15:0] processed;
   logic [15:0] dropped;
@@ -211,7 +224,7 @@
     read_value = '0;
     case (addr_q)
       ADDR_CTRL:      read_value[6:0] = {gate_field, 3'd0, enable};
-      ADDR_STATUS:    read_value[4:0] = {sym_busy_q, 1'b0, demap_busy_q, overrun_flag, init_done_q};
+      ADDR_STATUS:    read_value[4:0] = {sym_busy_q, saturation_flag, demap_busy_q, overrun_flag, init_done_q};
       ADDR_DEMAP:     read_value[8:0] = {demap_busy_q, 2'b00, demap_user};
       ADDR_SYMBOLS:   read_value = {dropped, processed};
       ADDR_CYCLES:    read_value[15:0] = cycles_max;
diff -ruN -x __pycache__ revB/rtl/ulr_rx.sv revC/rtl/ulr_rx.sv
--- revB/rtl/ulr_rx.sv	2026-12-23 12:54:09.775127263 +0000
+++ revC/rtl/ulr_rx.sv	2026-12-23 12:54:11.982342071 +0000
@@ -61,6 +61,7 @@
   logic [3:0]  sym_slot;
   logic [2:0]  sym_index;
   logic        overrun;
+  logic        saturated;
   logic        sym_busy;
   logic        sym_done;
   logic [15:0] sym_cycles;
@@ -195,7 +196,8 @@
     .fill_en      (fill_en),
     .fill_addr    (fill_addr),
     .fill_data    (fill_data),
-    .overrun      (overrun)
+    .overrun      (overrun),
+    .saturated    (saturated)
   );
 
   // LANES
@@ -573,6 +575,7 @@
     .sym_done        (sym_done),
     .sym_cycles      (sym_cycles),
     .overrun         (overrun),
+    .saturated       (saturated),
     .strongest_power (strongest_power),
     .strongest_user  (strongest_user),
     .pass_power      (pass_power),
