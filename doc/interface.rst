ulr_rx interface
================

The block has a sample input on chan_clk, a frame strobe, a request/acknowledge register port and a valid/ready LLR output, all on clk apart from the samples. Every number below is for the default ``LANES = 2``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget outside the block
   * - clk
     - in
     - 1
     -
     - south, at the SW corner
     -
   * - rst_n
     - in
     - 1
     - async
     - south, beside clk
     -
   * - chan_clk
     - in
     - 1
     -
     - west
     -
   * - chan_rst_n
     - in
     - 1
     - async
     - west
     -
   * - smp_i, smp_q
     - in
     - 16 each
     - chan_clk
     - west
     - 14 ns
   * - smp_valid
     - in
     - 1
     - chan_clk
     - west
     - 14 ns
   * - smp_ready
     - out
     - 1
     - chan_clk
     - west
     - 14 ns
   * - frame_strobe
     - in
     - 1
     - clk
     - west
     - 3.8 ns
   * - reg_req, reg_we
     - in
     - 1 each
     - clk
     - south
     - 3.3 ns
   * - reg_addr
     - in
     - 8
     - clk
     - south
     - 3.3 ns
   * - reg_wdata
     - in
     - 32
     - clk
     - south
     - 3.3 ns
   * - reg_ack
     - out
     - 1
     - clk
     - south
     - 3.3 ns
   * - reg_rdata
     - out
     - 32
     - clk
     - south
     - 3.3 ns
   * - llr_valid, llr_last
     - out
     - 1 each
     - clk
     - east
     - 4.2 ns
   * - llr_data
     - out
     - 16
     - clk
     - east
     - 4.2 ns
   * - llr_ready
     - in
     - 1
     - clk
     - east
     - 4.2 ns
   * - scan_en, scan_mode
     - in
     - 1 each
     - static in a mode
     - south
     -
   * - scan_in
     - in
     - 8
     - scan clocks
     - south
     - 40% of the period in shift
   * - scan_out
     - out
     - 8
     - scan clocks
     - south
     - 40% of the period in shift

Every input is driven by sg13g2_buf_4 and every output sees 20 fF. The clock ports are driven by sg13g2_buf_8. In shift mode every data port is timed against its scan clock with 40% of the period outside. scan_in and scan_out are unconnected in the RTL, where scan_out is tied to 0, until the flow stitches the chains. In functional mode scan_out then shows the last flop of each chain, and its value is not specified.

Sample input
~~~~~~~~~~~~

A sample {smp_i, smp_q} is accepted on a rising chan_clk edge with smp_valid and smp_ready both high. smp_ready is low while either reset is active and while the FIFO is full. After the release of chan_rst_n, or of rst_n when that is released later, smp_ready rises with the eighth rising chan_clk edge while clk runs, counting the first edge after the release as the first. A sample offered from the release on is therefore accepted on the ninth edge. The release passes the two-stage reset synchronizer on chan_clk (edges 1 and 2). The FIFO's write side then sees that its read side on clk has taken the clear (edges 3 and 4), ends its request for the clear (edge 5), sees the read side leave the clear (edges 6 and 7) and opens. The count holds because the read side answers within three clk cycles, less than one chan_clk period. While clk is stopped the read side cannot take the clear, so smp_ready stays low until clk runs again. The channelizer sends 1.92 Msps, one sample every 16 chan_clk cycles on average. A sample that enters the FIFO is popped on clk within 5 clk cycles when the FIFO was empty.

frame_strobe
~~~~~~~~~~~~

frame_strobe is a one-cycle pulse on clk at the start of every slot. The first sample popped after the strobe's cycle is sample 0 of the slot. The channelizer must assert the strobe no later than the chan_clk edge that accepts sample 0, and at least 8 clk cycles after the edge that accepted the sample before. A strobe that arrives in mid-slot ends that slot: the symbol being filled is dropped, and counting restarts from sample 0. Strobes are ignored during the clear after rst_n, and count as slots from then on. After a chan_rst_n release, the strobe of the next slot must come after smp_ready has risen.

Register port
~~~~~~~~~~~~~

The host raises reg_req with reg_we, reg_addr and reg_wdata, and holds them until reg_ack, a one-cycle pulse. reg_rdata is valid in the ack cycle, and is 0 outside it and after writes. The block acknowledges an access to a plain register two cycles after reg_req rises: reg_req first high in cycle c gives reg_ack in cycle c + 2. TRACK_LO writes and TRACK_HI reads use only the staging and snapshot registers, so they are acknowledged like plain registers, also during updates and during the clear, in which TRACK_HI reads 0. A BLOCK_START of users 0 to 47 is a tracking-word access, and a BLOCK_START of users 48 to 63 is acknowledged like a plain register. A tracking-word access waits while the tracking unit has an update of any user in progress and during the clear after rst_n, so its ack can come later. The host must drop reg_req in the cycle after reg_ack, and may raise it again in the cycle after that. reg_ack is low while rst_n is asserted, and a request that is pending when rst_n is asserted is lost.

The wait of a tracking-word access is at most 290 cycles while symbols are processed, which is the slot advance of 48 users at 6 cycles each with one cycle for its start and one for its end, and at most 512 cycles from the first cycle of the clear. The access adds 2 cycles through the register port and 3 cycles for a write, 4 for a read or 6 for a BLOCK_START. reg_ack therefore comes at most 298 cycles after reg_req rises, or 520 cycles after the first cycle of the clear, and a longer wait is a hang. A DEMAP sends its first pair 6 cycles after its reg_ack when the grid is free, and at most 115 cycles after it when the combiner has just taken a result with an exponent rise, which holds the grid for 109 cycles. A DEMAP acknowledged during the clear sends its first pair at most 515 cycles after its reg_ack.

LLR output
~~~~~~~~~~

A transfer happens on a rising clk edge with llr_valid and llr_ready both high. llr_data is {Q LLR, I LLR}, two's complement in -127 to 127, and llr_last marks the 96th pair of a user. llr_valid, llr_last and llr_data hold while llr_ready is low. llr_valid is low while rst_n is asserted, and a demap that is cut by rst_n is not resumed.

Demap scale
~~~~~~~~~~~

The decoder may hold llr_ready low for as long as it likes, so a demap can span an exponent rise of its own user. The demapper keeps every pair of a demap at the scale of its start. It reads the user's 48 grid words in order, one at a time, and asks for word ``n + 1`` only after the second pair of word ``n`` has moved to llr_data. While the decoder holds pair ``j`` on llr_data, the words up to ``j / 2`` have been read when ``j`` is even, and up to ``(j + 1) / 2`` when ``j`` is odd.

The demapper adds up the rises of its own user from the start of the demap (``s``, taken as 15 when the sum is larger). A rise counts for every word read after the combiner wrote the user's new exponent, and a rise is never written while a demap read is in flight. Before rounding, each 16-bit part ``m`` of a word read after a rise is replaced by ``m * 2^s`` saturated to -32,768 and 32,767, so it gives the LLR that the unshifted word would have given, with its low ``s`` bits lost, and clamps to -127 or 127 where the shift overflows. Words read before the rise are unchanged. A rise of another user changes nothing in the demap.

Registers
---------

Addresses are words on reg_addr. Unlisted addresses read 0 and ignore writes, and are acknowledged like plain registers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - CTRL
     - read/write
     - [0] enable: the ingest starts storing a slot only at a strobe seen with enable set; a strobe sees enable as it stands after the clk edge that samples frame_strobe, so a CTRL write whose reg_ack rises at that edge or earlier applies to it; enable is looked at only at a strobe, so clearing it lets the slot being stored run to its end; [6:4] reserved for the cancellation gate of ECO 1, reads 0; other bits read 0
   * - 0x01
     - STATUS
     - read, write 1 to clear [1]
     - [0] clear done after rst_n; [1] overrun, sticky; [2] demap busy; [3] reserved for the saturation flag of ECO 2, reads 0; [4] symbol in progress, high from the buffer handover to the symbol's last tracking or grid write, the span that CYCLES measures; bits 0, 2 and 4 are read as they stood after the edge two before the edge that raises reg_ack; other bits read 0
   * - 0x02
     - DEMAP
     - write
     - [5:0] user: start a demap of this user; reads return the last user given in [5:0] and demap busy in [8], read like STATUS [2]; demap busy is high from the edge after the DEMAP's reg_ack to the edge of the last transfer; a DEMAP whose reg_ack rises before the second edge after the last transfer is ignored, and from that edge on it starts
   * - 0x03
     - BLOCK_START
     - write
     - [5:0] user: set the user's start flag, so that its block starts at the next slot; reads 0
   * - 0x04
     - SYMBOLS
     - read, write clears
     - [15:0] symbols processed, counted when a symbol finishes; [31:16] symbols dropped by overrun; both stop at 65,535
   * - 0x05
     - CYCLES
     - read, write clears
     - [15:0] the largest symbol time since the last clear, in clk cycles, from the buffer handover to the symbol's last tracking or grid write
   * - 0x06
     - STRONGEST
     - read
     - [11:0] tracked power of the strongest user of the iteration in progress or the last one, [21:16] that user's number; loaded at the first pass of each iteration; 0 after rst_n; writes are ignored
   * - 0x07
     - PASS
     - read
     - [11:0] tracked power of the user of the pass in progress or the last pass, [21:16] that user's number; loaded at every pass start; 0 after rst_n; writes are ignored
   * - 0x08
     - CELL
     - read/write
     - [3:0] the row of the reference sequence, which is the cell identity modulo 16 with group hopping off (3GPP TS 36.211, clause 10.1.4.1.1); 0 after rst_n; other bits read 0. Each reference update uses the value that stands a few cycles before the update ends, after tracking-word accesses have started to wait for it, so the host sets it before enable.
   * - 0x80 + 2u
     - TRACK_LO(u)
     - read/write
     - user ``u`` (0 to 47), tracking word bits [31:0]. A read takes a snapshot of the whole word and returns its low half. A write stages the low half in one register that all users share.
   * - 0x81 + 2u
     - TRACK_HI(u)
     - read/write
     - tracking word bits [63:32]. A read returns the high half of the last snapshot, whichever user it was taken from. A write stores {reg_wdata, staged low half} into word ``u``.

The tracking word is laid out as phase [23:0], frequency [39:24], power [51:40], timing [57:52], first-repetition flag [58], start flag [59] and block position [63:60]. The host loads each user's word before it sets enable. A transmission starts with a block start, which sets the user's slot within the transmission to 0. The repetition count that carries that slot beyond the block is kept inside the block, cleared by rst_n and by a block start, and cannot be read or written. Users 48 to 63 on DEMAP and BLOCK_START are ignored.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - TRACK_LO read, then a tracking update of that user, then TRACK_HI read
     - the high half comes from the snapshot, so the host sees the word from before the update (design review R6)
   * - TRACK_HI write and a tracking update of the same user
     - never interleaved: the write waits for the update to finish and then replaces the whole word, so the register write wins
   * - TRACK_HI write while a symbol is processed with that word
     - each pass uses the word as the sequencer reads it to prepare the pass, which is during the pass before or, for the first pass, after the power read, so at ``LANES = 2`` one symbol can use the old word in iteration 1 and the new word in iteration 2; the host writes a user's word while STATUS [4] reads 0 to avoid that
   * - BLOCK_START and a tracking update or slot advance of the same user
     - the command waits for the update, then sets the start flag in the updated word
   * - BLOCK_START twice for one user before a slot advance
     - one block start
   * - DEMAP while a demap runs
     - acknowledged and ignored; DEMAP reads show the user that is being sent
   * - DEMAP during the clear after rst_n
     - acknowledged like a plain register; the demap waits for the clear and sends zeros
   * - DEMAP of a user whose grid the combiner is writing
     - the combiner has priority on the grid, and each word is read whole, before or after any one write; the order is free. A demap during the user's slot may therefore mix two repetitions. The host demaps after the block's last slot.
   * - exponent rise of the user being demapped
     - every pair of one demap is at the exponent that the user had when the demap started (see Demap scale below)
   * - exponent rise of one user while another user's demap or register reads run
     - the rise rescales only its own user's words; the other user's LLRs and all registers are unaffected (design review R7)
   * - frame_strobe in mid-symbol
     - the symbol is dropped and the slot restarts from sample 0; the slot counter counts the strobe
   * - frame_strobe in the cycle that pops a sample
     - the sample belongs to the old slot
   * - a symbol complete while the sequencer is late
     - the symbol is dropped, the overrun flag is set and the drop counted; the buffer is refilled with the next symbol
   * - llr_ready low for any time
     - the demapper holds the pair; the grid and processing go on
   * - chan_rst_n in mid-slot
     - completed symbols are processed; the rest of the slot is dropped; tracking and grid keep what was written (design review R2)
   * - rst_n
     - everything is cleared, including tracking memory and grid
