ulr_rx design review
====================

The plan was reviewed before design work by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below was shown with a failing case and changed the plan. The last column names the bench run or flow run that covers it. Bench runs are the ``+test=`` runs of the top-level testbench.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Iteration 2 correlates only what iteration 1 left. A user of amplitude 2,000 at 40 degrees is estimated and cancelled in iteration 1, and iteration 2 then sees about 60 at -10 degrees. If only that change went to tracking and the grid, the power would drop by 30 dB and the phase would be wrong, and ``LANES`` = 1 and 2 would disagree.
     - serious
     - The iteration-1 estimate is kept in the user's spare grid word, and the combiner hands ``e1 + d`` to tracking and to the grid.
     - model self-check comparing ``LANES`` = 1 and 2; bench run ``iteration``
   * - R2
     - chan_rst_n for 10 us at sample 1,000 of a slot loses 19 samples. Later symbols of the slot would be offset by more than the cyclic prefix, the reference symbol would corrupt every user's tracking, and five data symbols would enter every grid.
     - serious
     - The ingest drops samples until the next frame_strobe. Completed symbols keep their updates, the rest of the slot is lost, and the slot counter keeps elapsed time.
     - bench run ``chan_reset``
   * - R3
     - A composite I of 32,000 with the strongest user regenerated at -10,000 gives 42,000, which wraps to -23,536 in a 16-bit bank word and corrupts every later correlation.
     - serious
     - The L3 subtract saturates to -32,768 and 32,767.
     - model self-check; bench run ``saturate``
   * - R4
     - The ECO 2 flag misses a full-scale sample in the guard, or before the first frame_strobe, because such samples are dropped without a bank write.
     - serious for the ECO 2 revision
     - The full-scale compare sits on the FIFO read data at every pop, ahead of the guard and alignment drop.
     - ECO 2 bench case with full scale only in a guard sample and only before the first strobe (with ECO 2)
   * - R5
     - A clock trunk fed from one end through 11 buffers spreads the taps by about 1.3 ns. frame_strobe's register would be clocked at 0.3 ns against a port mean near 1.5 ns, skew would reach 1.3 to 1.6 ns against 0.6 ns, and the far taps about 2.8 ns of insertion.
     - serious
     - A repeated feed runs from the corner to the middle of the band, then an equal-length H-tree reaches 8 taps with local trees below, ungated sinks padded to a gate's delay and port registers on taps of equal arrival.
     - the insertion and skew script on the routed design; sign-off's clocks check
   * - R6
     - The host reads the low half of a tracking word, the tracking unit then moves the frequency from 0x00FF to 0x0100, and the high half reads 0x01. The host sees 0x01FF.
     - minor
     - A low-half read takes a snapshot of the whole word, and the high half comes from the snapshot.
     - bench run ``registers``
   * - R7
     - The block exponent was in the tracking memory, which the combiner cannot address, and that memory had three requesters behind a one-mux rule.
     - minor
     - The exponent is in the user's spare grid word. Each single-port macro has one registered request select, and the sequencer's and register port's requests are merged ahead of it.
     - bench run ``exponent``
   * - R8
     - B_DIN needs 0.91 to 0.98 ns of hold at the slow corner, against about 0.64 ns from clock-to-output and a mux, so about 680 macro inputs need hold cells that were not counted.
     - minor
     - The macro clock pins are clocked 0.35 ns early (0.25 to 0.45 ns), and 700 hold cells are counted in the size.
     - hold at both corners in sign-off; the macro clock offset script

Second review
-------------

A second reading of the plan against the requirements found six more cases. S1 to S4 were settled in the specification before the RTL was written. S5 and S6 were answered after RTL freeze, by the RTL changes recorded in the README's freeze section.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - #
     - failing case
     - fix
     - covered by
   * - S1
     - The grid was cleared only after rst_n, so a user's second block would be added to the first under the first block's exponent, and nothing marked where a block starts. Where two blocks differ in sign at equal strength the LLRs come out near zero.
     - BLOCK_START sets a start flag. The next slot advance moves the user to position 0, in the tracking word's spare bits, and sets the first-repetition flag, so the exponent restarts at 0 and the first repetition overwrites.
     - bench run ``block``
   * - S2
     - frame_strobe reaches clk directly while the samples cross through the FIFO. A strobe 30 ns after the first sample's acceptance could fall before or after its pop depending on clock phase, so the slot would start on sample 0 in one slot and sample 1 in another, which tracking reads as Doppler.
     - The first sample popped after the strobe's cycle is sample 0. The channelizer asserts the strobe no later than the acceptance of sample 0 and at least 8 clk cycles after the previous acceptance, which covers the FIFO's crossing at any phase.
     - bench run ``strobe``, at several chan_clk phases
   * - S3
     - An asynchronous clear from chan_rst_n reaches the FIFO read side while the ingest pops the last sample of a symbol. Some clk flops see the pop and others do not, so buffer ownership can change without the address returning to zero.
     - The chan-side reset reaches clk through a closed handshake: a chan_clk flag set by the reset stays until the read side's synchronous clear of the FIFO read side and the ingest has been seen to start and end back on chan_clk, and only then does the write side open. On clk only rst_n resets asynchronously.
     - bench run ``chan_reset`` at several phases; the crossings check
   * - S4
     - After chan_rst_n in mid-slot the tracking state was kept as it was, so the next slot started with a stale phase. A user with 100 Hz of residual Doppler turns 72 degrees in a slot.
     - Phase and block position advance by the slots counted on clk, whatever was stored. Symbols combined before the reset stay and the rest of the slot is dropped.
     - bench run ``chan_reset``
   * - S5
     - User 7 has block exponent 3. The demapper has sent 40 of 96 pairs when the decoder holds llr_ready low. The next data symbol of user 7 overflows, the combiner raises the exponent to 4 and halves every stored word, and the last 56 pairs come out at half weight while llr_last still arrives right. llr_ready may stay low for as long as the decoder likes, so the host cannot avoid this.
     - The combiner reports each rise with its user and amount. The demapper adds up the rises of its own user from the start of the demap, and shifts each later word back before rounding, saturating at the LLR clamp, so every pair of a demap is at the exponent of its start (interface, demap scale).
     - bench run ``demap_rise``; model self-checks
   * - S6
     - ``pass_power`` left u_seq and nothing read it, so synthesis removed it, and the strongest user's power of an iteration was held nowhere. ECO 1 would have had to add at least 24 flops and their routing after freeze, against its limit of 150 cells.
     - The read-only registers STRONGEST and PASS hold the strongest user's power and number of the iteration and the pass's user power and number, which the host also needs for the link budget. The targets check fails when their flops are missing from the synthesized netlist.
     - bench run ``registers``; targets check

Receiver rules and reset repair
-------------------------------

Two faults were shown at the ports after layout, each by a directed case, and one more by the model while the first was mended. The RTL, model, specification and both ECO patches changed, so the table keeps the cases and where each is covered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - #
     - failing case
     - fix
     - covered by
   * - D1
     - With clk stopped, chan_rst_n pulsed for one to three chan_clk periods. The read side's level synchronizer never sampled the pulse, so smp_ready rose on the fifth chan_clk edge after the release with clk still stopped, up to 13 samples went into the 8-word FIFO, and after clk restarted the ingest kept the cut slot's count and combined the rest of it into the grid.
     - The handshake of S3: the write side opens only after the read side's clear has been seen to start and end on chan_clk, so smp_ready now rises with the eighth chan_clk edge after a release with clk running, and not at all while clk is stopped.
     - bench run ``chan_reset`` (a pulse with clk stopped at LANES = 2 and 1, seen failing on the earlier FIFO); the crossings check
   * - D2
     - Twelve terminals sending NPUSCH format 1 on one subcarrier as 3GPP TS 36.211 defines it. With the reference in symbol 4 alone, 11 of 12 terminals lost their phase and 72 of 144 LLR signs were wrong; with the reference value of clause 10.1.4.1.1 alone, 12 of 12 and 141 of 288; with the pi/4 rotation of clause 10.1.5 alone, 12 of 12 and 162 of 288; with the subcarrier's phase not carried over the guard alone, 11 of 12 and 73 of 288.
     - Reference in symbol 4, its value taken off the CORDIC angle with c(n) of clause 7.2 and row CELL of the cover, n kept per user as a repetition count and the block position, the rotation taken out in the NCO's start phase, the slot advance turning the subcarrier over the seven symbols only, and the half subcarrier in N(u).
     - ``make bench_npusch`` (runs npusch_reference, npusch_sequence, npusch_rotation and npusch_guard at LANES = 2 and 1, each failing on the earlier RTL); the model's self-checks, each seen failing with its rule left out
   * - D3
     - With the reference in symbol 4 the error is measured about 2,376 samples after the slot start to which the phase refers. The loop ``phi += e``, ``f += e >>> 12`` then has a pole near -1.06 a slot, and a noiseless terminal loaded with its true word slips after about 30 slots.
     - The phase update takes back what the frequency change turns over those samples, ``phi += e - 2376 * (e >>> 12)``, which leaves the poles at 0 and 0.0625.
     - model self-check ``test_one_user_tracking_converges`` (40 slots)

Compact derivative
------------------

The compact derivative (doc/compact.rst) was reviewed against the requirements, the released flow and the derivative's limits. The table keeps the failing cases and where each is covered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - #
     - failing case
     - fix
     - covered by
   * - C1
     - The base's macro rows do not fit across the compact core. Two banks and a grid macro take 2,155 um of a 2,234 um core, so the released macro script, scaled to the compact core, overlaps u_bank_e0 and u_grid0 by 140 um and leaves no south gap for the register port and scan pins.
     - The derivative has its own macro script: banks in a west column of two facing pairs, grid and tracking macros in an east column of three facing pairs, the logic band between them and a south-west strip for the clock entry, the ingest and the south pins.
     - macro legality in the macro stage and the floorplan check on the placed derivative (``make compact_check``, passed at commit of run cp1)
   * - C2
     - Channels between facing grid macros are too short for logic. The tracking unit's logic is about 0.066 mm2, against about 0.046 mm2 of rows in the base's channel N scaled to the compact core, and 282 grid bus nets meet about 500 horizontal tracks at a channel mouth.
     - The channels hold the macros' capture, request and hold cells, the tracking unit and the combiner sit in the band, and the east column's three channels are 145 to 149 um high, spaced equally.
     - global route of the placed derivative, run cp1: no overflow on any layer (Metal2 34%, Metal3 27%, Metal4 9%, Metal5 5% used); after the tree, run cp2 with its scan chains in strips: no overflow (cp1's released scan order overflowed by 14,351 over the macros), and detailed routing without violations (runs/compact-floorplan.rst)
   * - C3
     - Shared flow scripts rebuild the released revisions. Every base stage and both ECO stages hash flow/settings.tcl, so an edit there reruns revisions A, B and C and puts their checksums at risk.
     - The derivative's figures and its macro and pin scripts live in flow/compact/ and reach the shared stages only through the FLOW_OVERLAY variable, which the released targets leave empty. The shared scripts that had to change are shown byte for byte by a rebuild.
     - A, B and C rebuilt from empty clones of commits 6e10e6b and 02be461 (the latter with the fix in flow/cts.tcl) with the final DEF and netlist equal to run r7's; the later changes to the shared pin, macro, scan-stitch and final scripts rebuilt the base's 2_1 to 2_3 and 4_1 databases byte for byte (runs/compact-floorplan.rst); a release run of both layouts is still to come
   * - C4
     - The derivative's limit bounds only the die area. A 2,500 x 1,390 um die (1.8:1, 3.48 mm2) passes the area goal, and so does an outline that moves later.
     - The targets check holds the core to 3:2 within a site across or a row up, and to the derivative's fixed figures.
     - targets check seen failing on a 2,460.00 x 1,383.48 um core (runs/compact-floorplan.rst)
