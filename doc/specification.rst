ulr_rx specification
====================

ulr_rx receives one 180 kHz NB-IoT uplink carrier. Up to 48 ground terminals each send a single tone on a 3.75 kHz subcarrier, and each tone arrives with the differential Doppler that the common pre-compensation leaves. The block separates the tones by successive interference cancellation, tracks each terminal's frequency, phase, timing and power from its reference symbols, adds the data symbols of each repetition into a soft-symbol grid, and sends a terminal's grid to the decoder as 8-bit LLR pairs when the host asks for it.

The block is hardened flat in IHP SG13G2 with 10 SRAM macros and runs at 120 MHz. The payload's baseband ASIC carries four instances, one for each carrier.

Frame structure
---------------

Samples arrive at 1.92 Msps from the channelizer, as 16-bit I and Q.

- A symbol is 528 samples: 16 of cyclic prefix and 512 of body. It lasts 275 us, which is 33,000 core cycles.
- A slot is seven symbols followed by a 144-sample guard, 3,840 samples or 2 ms in all. frame_strobe marks the start of every slot.
- Symbol 4 of each slot is the reference symbol (3GPP TS 36.211, Table 10.1.4.2-1, 3.75 kHz spacing). Symbols 0, 1, 2, 3, 5 and 6 carry data.
- A block is 96 data symbols, so it spans 16 slots. The terminal repeats its block, and the grid adds the repetitions.

The terminals send NPUSCH format 1 on one subcarrier as 3GPP TS 36.211, clause 10.1 gives it. Subcarrier ``u`` (0 to 47) lies at ``(u - 23.5) * 3.75 kHz``, the half subcarrier of clause 10.1.5 included, so its nominal phase step per sample is ``N(u) = (2u - 47) * 2^14``, where a full turn is ``2^24``. A 16-bit signed frequency offset, in the same units, is added to it, so the offset covers one subcarrier spacing either way. The subcarrier's own phase runs on through the 528 samples of every symbol and stops over the guard, while the offset turns the waveform over all 3,840 samples of the slot.

Symbol ``l = 7n + s`` of a transmission is turned by pi/4 when ``l`` is odd (3GPP TS 36.211, clause 10.1.5). Here ``n`` is the slot of the transmission, ``n = 16 * r + position``, with the block position of the tracking word and a 7-bit repetition count ``r`` that each user keeps in u_track. The host can neither read nor write ``r``. A transmission begins with a block start, at ``n = 0``. Since ``7n + s`` and ``position + s`` have the same parity, the turn follows from the position alone.

The reference symbol carries ``p(n) = (1 + j) / sqrt(2) * (1 - 2c(n)) * w(n mod 16)`` (3GPP TS 36.211, clause 10.1.4.1.1, one subcarrier, group hopping off). ``c`` is the Gold sequence of 3GPP TS 36.211, clause 7.2, with ``c_init = 35``, which starts 1, 0, 1, 1, 1, 0, 1, 0. ``w`` is row CELL of Table 10.1.4.1.1-1, ``w(i) = (-1)^popcount(CELL & i)``, and CELL (register 0x08, [3:0]) holds the cell identity modulo 16.

Normal operation
----------------

We process every symbol in one sample buffer while the ingest fills the other. Each buffer is two sample banks, one for the even samples and one for the odd ones, so the two lanes read and write their own bank every cycle.

1. The ingest pops samples from the asynchronous FIFO, counts them from frame_strobe and writes the 3,696 samples of the slot's seven symbols into the filling buffer. It drops the guard. When a symbol is complete the buffers change owner and the sequencer starts on it.
2. At the first symbol that it processes from a new slot, the tracking unit advances every user's phase by the slots that have passed, and moves each user's block position.
3. The sequencer reads all 48 powers and sorts the users, strongest first.
4. The lanes make 96 passes over the symbol (two iterations of 48 users). A pass correlates its own user over the 512-sample window and at the same time regenerates the previous pass's user and subtracts it from every sample in place.
5. After a user's second pass, its estimate goes to the tracking unit (reference symbol) or to the combiner (data symbol).

A symbol is finished when its last tracking or grid write is done. The sequencer then releases the buffer.

Arithmetic
----------

Every step below is exact in integers. Shifts written ``>>>`` are arithmetic and round towards minus infinity. ``sat16(x)`` clips to -32,768 and 32,767. The reference model implements these steps and nothing else, so the RTL must agree with it bit for bit.

NCO
~~~

Each user's tracking word holds its phase ``phi`` at sample 0 of symbol 0 of the current slot, its frequency offset ``f`` and its timing ``t``.

- Phase step: ``inc = (N(u) + f) mod 2^24``.
- Phase at sample ``i`` of symbol ``s``: ``theta(i) = (phi + 528 * s * inc + R(s) + i * inc) mod 2^24``.
- ``R(s) = 2^21`` when ``position + s`` is odd, else 0. It takes out the pi/4 turn of odd symbols, and the same ``theta`` serves correlation and regeneration.
- Table index: ``a = theta[23:14]``, the top 10 bits.
- Quarter-wave table: ``T[r] = round(2047 * sin(pi * r / 512))`` for ``r`` = 0 to 256, so ``T[256] = 2047``.
- Sine ``S(a)``, with quadrant ``q = a[9:8]`` and ``r = a[7:0]``: ``T[r]``, ``T[256 - r]``, ``-T[r]``, ``-T[256 - r]`` for ``q`` = 0, 1, 2, 3.
- Cosine ``C(a) = S((a + 256) mod 1024)``.

The table is generated with the reference model and committed as RTL.

Correlation
~~~~~~~~~~~

The derotation of sample ``x = (I, Q)`` by ``(c, s) = (C(a), S(a))`` is a fused two-term dot product for each part, rounded once:

- ``dr = (I * c + Q * s + 1024) >>> 11``
- ``di = (Q * c - I * s + 1024) >>> 11``

The correlation window starts at sample ``w = t[5:2]`` and holds the 512 samples ``w`` to ``w + 511``. The correlation of a pass is the sum of ``(dr, di)`` over the window, 29 bits wide. Each lane accumulates its own samples in 28 bits, and the lane sum adds the two.

A tone of amplitude ``A`` correlates to about ``512 * A``.

Cancellation
~~~~~~~~~~~~

- Amplitude from a correlation ``c``: ``amp = sat16((c + 256) >>> 9)``, for each part.
- The first pass of a symbol has no previous user, so its amplitude is forced to zero.
- Regenerated sample, using the previous pass's user and its own ``(c, s)`` at sample ``n``: ``rr = (ar * c - ai * s + 1024) >>> 11`` and ``ri = (ar * s + ai * c + 1024) >>> 11``.
- Cancelled sample: ``x' = sat16(x - r)`` for each part (design review R3). It replaces ``x`` in the bank.

A pass covers all 528 samples. It cancels the previous user from every sample, and correlates its own user on the cancelled samples that fall in its window.

Iterations and the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``LANES = 2`` a symbol has 96 passes. Pass ``p`` works on user ``order[p mod 48]``, in iteration 1 for ``p < 48`` and iteration 2 after. The cancellation of pass ``p`` uses the correlation of pass ``p - 1``, so iteration 2 measures only what iteration 1 left, and cancels that.

- Iteration-1 estimate ``e1``: the correlation of the user's first pass, stored in the user's spare grid word.
- Change ``d``: the correlation of the user's second pass.
- Estimate: ``est = e1 + d``, 30 bits.

With ``LANES = 1`` a symbol has 48 passes of 528 cycles, and ``est`` is the correlation of the user's only pass. The tracking unit and the combiner always receive ``est`` (design review R1).

Power order
~~~~~~~~~~~

The order is sorted on the 12-bit power of each tracking word, largest first. Equal powers keep the lower user number first. The powers are read when the symbol starts, after the slot advance and after every write of the previous symbol.

At every ``pass_start`` the sequencer loads the pass's user and its sorted power into ``res_user`` and ``pass_power``. At the first pass of each iteration (pass 0, and pass 48 at ``LANES = 2``) it also loads them into ``strongest_user`` and ``strongest_power``. All four are plain registers, cleared by rst_n, and the register port reads them as PASS and STRONGEST.

Tracking update
~~~~~~~~~~~~~~~

On the reference symbol, the tracking unit turns ``est = (x, y)`` into a phase error ``e`` with a 16-step CORDIC in vectoring mode:

1. Extend ``x`` and ``y`` to 32 bits. If ``x < 0``, negate both and start from ``z = 2^23``, else from ``z = 0``.
2. For ``i`` = 0 to 15: if ``y >= 0``, then ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``; else ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``. All updates in one step use the values from before it.
3. ``e = (z - 2^21 - b * 2^23) mod 2^24``, read as a signed 24-bit number. ``b = c(n) xor popcount(CELL & position)[0]`` takes out the reference value, whose phase is pi/4 for ``b = 0`` and pi/4 + pi for ``b = 1``.

``A[i] = round(atan(2^-i) * 2^24 / (2 * pi))``, which is 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163 and 81.

The word is then updated:

- ``phi = (phi + e - 2376 * (e >>> 12)) mod 2^24``
- ``f = clamp(f + (e >>> 12), -32768, 32767)``
- ``power = min(4095, (|x| + |y|) >>> 10)`` on the estimate's parts
- ``t = clamp(t + ((f + 4096) >>> 13), 0, 63)``, with the new ``f``

``phi`` is the phase at the start of the slot, but ``e`` is measured at the centre of the reference window, 2,376 samples later at timing 32 (4 * 528 + 8 + 256). The phase update therefore takes back what the frequency change turns over those samples. Without that term the loop has a pole outside the unit circle once the window's centre lies more than 2,176 samples after the slot start, and a terminal loaded with its true word slips after some 30 slots.

The window timing ``t``, in quarter samples, moves with the frequency estimate, one quarter sample per slot for every 0.94 kHz of residual frequency, rounded, so it moves from 0.47 kHz up.

Slot advance
~~~~~~~~~~~~

The ingest counts frame strobes in a 4-bit slot counter, from the end of the clear after rst_n, whether or not the slot is stored. Each buffer carries the slot count and the symbol number. When the sequencer starts a symbol whose slot count differs from the last one that it processed, the tracking unit first sweeps all 48 users, with ``k`` the number of slots passed (modulo 16, and 0 for the first symbol after rst_n):

- ``phi = (phi + k * (3840 * f + 3696 * N(u))) mod 2^24``, with the current ``f``.
- If the start flag is set: position 0, ``r = 0``, first-repetition flag set, start flag cleared.
- Otherwise: ``position = (position + k) mod 16``. When this wraps, ``r = (r + 1) mod 128`` and the first-repetition flag is cleared.

rst_n clears every ``r``.

Phase therefore follows elapsed time through slots that were dropped or cut short. A gap of 16 slots or more between processed symbols loses whole multiples of 16 slots, and the host must then reload the tracking words.

Combining
~~~~~~~~~

Data symbol ``j`` of the slot (0 to 5, symbols 0, 1, 2, 3, 5, 6, so ``j = s`` below the reference symbol and ``j = s - 1`` above it) is entry ``d = 6 * position + j`` of the user's block. The entry lives in grid bank ``u mod 5``, word ``48 * (u div 5) + (d >> 1)``, half ``d & 1``. The user's block exponent ``x`` is in the spare word ``480 + (u div 5)`` of the same bank.

For each data symbol with estimate ``v``:

1. If the first-repetition flag is set and ``d = 0``, the exponent is reset to 0.
2. Scaled estimate: ``v' = (v + (x > 0 ? 2^(x - 1) : 0)) >>> x`` for each part.
3. Base: 0 if the first-repetition flag is set (the first repetition overwrites), else the stored pair.
4. ``sum = base + v'``.
5. If either part of ``sum`` lies outside -32,768 to 32,767, the exponent rises by the smallest ``k`` for which ``sum >>> k`` fits, found by a log-depth leading-one search on each part. The new entry is ``sum >>> k``, and every other pair of the user's block is shifted right by ``k`` in place.
6. The pair and the exponent are written.

Demapping
~~~~~~~~~

A demap command sends the user's 96 entries in order of ``d``. For each stored part ``m``, ``llr = clamp((m' + 128) >>> 8, -127, 127)`` with ``m' = sat16(m * 2^s)``.

``s`` keeps a demap at the scale of its start, because the decoder can stall a demap across an exponent rise of its own user. The demapper reads one grid word at a time and asks for the next one only after the second pair of the word before has gone to llr_data. It adds up the rises of its own user from the start cycle of the demap on into ``s``, which stops at 15, and keeps with each word the ``s`` of the cycle in which the word arrives. The word is held as read, and each pair is rounded as it moves to llr_data, so the grid capture drives flops only. A word read after a rise therefore loses its low ``s`` bits and clamps to -127 or 127 where the shift overflows, and a word read before it is unchanged.

The combiner reports a rise in the cycle in which the new exponent is written, after the entry write and before the first rescale write. A rise in the start cycle of a demap therefore counts, because the grid still holds the old exponent in that cycle. It grants demap reads only while it is idle, and a granted read returns its word three cycles later, so no demap read is in flight when a rise is reported.

Unit plan
---------

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - work
   * - ingest and asynchronous FIFO
     - u_ingest
     - FIFO write side on chan_clk, slot counting, bank writes, buffer ownership
   * - correlate-and-cancel lane
     - u_lane0, u_lane1
     - two NCOs, fused products, 28-bit accumulators, in-place cancellation
   * - lane sum
     - u_lane_sum
     - sum of the two lanes and the regeneration amplitude
   * - tracking unit
     - u_track
     - CORDIC, reference sequence, repetition counts, tracking update, slot advance
   * - repetition combiner
     - u_combine
     - estimate sum, grid writes, block exponent
   * - demapper
     - u_demap
     - grid reads to LLR pairs on the llr port
   * - sequencer
     - u_seq
     - power sort, pass schedule, NCO parameters, memory clear after reset
   * - register port
     - u_regs
     - control, status, counters, pass and strongest-user readback, tracking-word access

``LANES`` (1 or 2, default 2) is the only sizing parameter. At ``LANES = 1`` u_lane1 is not built and u_lane0 reads both banks of the working buffer in turn.

The bench builds the block at ``LANES = 1`` with ``make bench_lanes1`` and runs all twelve cases against the model's results for that size. We take the symbol time from the workload run, and the cell count from ``make synth_lanes SYNTH_LANES=1``, which is the flow's synthesis without layout. The ``LANES = 2`` column comes from the sign-off bench and from the same synthesis command with ``SYNTH_LANES=2``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``LANES = 1``
     - ``LANES = 2``
   * - symbol time, workload run
     - 26,334 cycles
     - 26,669 cycles
   * - standard cells after synthesis
     - 26,076 (4,077 flops, 33 clock gates)
     - 36,810 (4,777 flops, 40 clock gates)
   * - standard-cell area after synthesis
     - 420,367 um2
     - 554,403 um2

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - instances
     - contents
   * - sample banks
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - u_bank_e0, u_bank_o0, u_bank_e1, u_bank_o1
     - bank of buffer ``b`` and parity ``p``, word ``m`` holds sample ``2m + p`` as {I, Q}, words 0 to 263
   * - tracking state
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - u_track_ram
     - word ``u``: phase [23:0], frequency [39:24], power [51:40], timing [57:52], first-repetition flag [58], start flag [59], block position [63:60]; each user's 7-bit repetition count is held in flops of u_track
   * - grid
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - u_grid0 to u_grid4
     - entries as above, pair {I, Q} of the even entry in [31:0] and of the odd one in [63:32]; spare words hold ``e1`` real [28:0], ``e1`` imaginary [57:29] and the exponent [63:59]

Every macro sits behind a wrapper that ties the BIST pins off, ties A_DLY and B_DLY to 1, and registers nothing.

- Port A of a working bank reads and port B writes the cancelled sample four cycles later, so the ports never meet on one address. The ingest writes the filling buffer through port B, selected by buffer ownership.
- The grid and tracking memories are single-port, each with one registered request select beside its pins. The combiner owns the grid and the demapper waits for it. On the tracking memory the tracking unit has priority, and the sequencer's and the register port's requests are merged into one registered request ahead of the select.

SRAM read path
~~~~~~~~~~~~~~

SRAM read timing binds the design. At the slow corner the access time is 6.70 ns for the 2P 512x32 macro, 6.56 ns for the 512x64 and 5.29 ns for the 64x64. With 5% derate and 0.25 ns of uncertainty, about 0.8 ns is left for wire and setup, so every DOUT bit goes straight to a capture flop close to its pin. Every macro input comes from a flop through at most one 2:1 mux.

The macro inputs also need 0.7 to 1.0 ns of hold at the slow corner, more than a flop and a mux give. The macro clock pins are therefore clocked 0.35 ns (0.25 to 0.45 ns) ahead of the mean flop arrival, which also gives the read path 0.35 ns, and about 680 macro inputs are counted with one hold cell each.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - sample address to port A; regeneration product, first half
   * - L1
     - macro read into the capture flops at the pins; regeneration product, final add and rounding
   * - L2
     - buffer select and saturating subtract: the cancelled sample
   * - L3
     - derotation product, first half; port B registers loaded
   * - L4
     - cancelled sample to port B, four cycles after its read; derotation product, final add, rounding and window gate
   * - L5
     - 28-bit accumulate
   * - L6
     - ``corr_valid`` with the lane's sums

A pass reads one word a cycle, so it takes 264 cycles at ``LANES = 2`` and 528 at ``LANES = 1``. The turnaround from the last accumulated sample of a user (cycle T) to the first cancelled sample of that user must be 9 cycles at most. We use 5: ``corr_valid`` at T+1, lane sum at T+2, amplitude at T+3, regeneration product at T+3 and T+4, and the subtract of word 0 at T+5. The next pass reads word 0 at T+3, so a pass takes 271 cycles and the gap between passes is 7.

The lane issues the read of word 0 on its own, on the same buffer, in the cycle when the next ``pass_start`` is due, so that every macro input still comes from a flop. A ``pass_start`` in any other cycle (a symbol's first pass) restarts the reads one cycle later, so that pass ends one cycle later.

The phase accumulators and the correlation accumulators are loop-carried, and each closes in one cycle fed straight from flops. No other stage holds more than one half of a fused product.

Lane interface
~~~~~~~~~~~~~~

The sequencer starts a pass with a one-cycle ``pass_start``. In that cycle it presents the working buffer, this lane's phase at its first sample (sample 0 or 1), the phase step of one lane sample (``2 * inc`` at ``LANES = 2``, ``inc`` at ``LANES = 1``) and the window start. The lane keeps the parameters of the pass before for regeneration. The amplitude from u_lane_sum is valid from ``pass_start`` to the end of the pass. The lane pulses ``corr_valid`` with its two 28-bit sums one cycle after its last accumulation and holds the sums until the next ``corr_valid``. u_lane_sum registers the sum on the next cycle and the amplitude on the one after, and the sequencer starts the next pass in that cycle.

Unit connections
~~~~~~~~~~~~~~~~

The top level ulr_rx holds the units, the macro wrappers and the muxes on the sample banks' port B. The connections between units are these.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - u_ingest
     - u_seq
     - ``sym_valid`` (one-cycle handover of a complete buffer) with ``sym_buffer``, ``sym_slot[3:0]`` and ``sym_index[2:0]``
   * - u_seq
     - u_ingest
     - ``seq_busy`` (a buffer is held), ``init_done``
   * - u_ingest
     - top
     - ``fill_buffer`` and the port B write of the filling buffer (``fill_en[1:0]`` by parity, ``fill_addr``, ``fill_data``); port B of bank (b, p) takes the ingest's write when ``b = fill_buffer`` and the lane's write otherwise
   * - u_ingest
     - u_regs
     - ``overrun`` (one-cycle pulse for each dropped symbol)
   * - u_seq
     - u_lane0, u_lane1
     - ``pass_start``, ``pass_buffer``, ``pass_phase0[23:0]``, ``pass_phase1[23:0]``, ``pass_step[23:0]``, ``pass_window[3:0]``
   * - u_lane0, u_lane1
     - u_lane_sum
     - ``corr_valid``, ``corr_re[27:0]``, ``corr_im[27:0]``
   * - u_seq
     - u_lane_sum
     - ``amp_zero`` (clears the amplitude ahead of a symbol's first pass)
   * - u_lane_sum
     - u_lane0, u_lane1
     - ``amp_re[15:0]``, ``amp_im[15:0]``
   * - u_lane_sum
     - u_seq, u_combine
     - ``sum_valid``, ``sum_re[28:0]``, ``sum_im[28:0]``
   * - u_regs
     - u_track
     - host request to the tracking memory: ``host_req``, ``host_op`` (read, write, set start flag), ``host_user[5:0]``, ``host_wdata[63:0]``; answered by ``host_ack`` and ``host_rdata[63:0]``
   * - u_combine
     - grid wrappers
     - ``en``, ``we``, ``addr``, ``wdata``, ``wmask`` of each bank, and ``rdata`` back
   * - u_demap
     - u_combine
     - grid read request ``rd_req``, ``rd_bank[2:0]``, ``rd_word[8:0]``; answered by ``rd_ack`` and, a fixed number of cycles later, ``rd_valid`` with ``rd_data[63:0]``
   * - u_combine
     - u_demap
     - ``rise_valid`` (one cycle for each exponent rise) with ``rise_user[5:0]`` and ``rise_amount[3:0]``
   * - u_regs
     - u_demap
     - ``demap_start`` with ``demap_user[5:0]``; ``demap_busy`` back
   * - u_regs
     - u_seq, u_ingest
     - ``enable``
   * - u_seq
     - u_regs
     - ``init_done``, ``sym_busy``, ``sym_done`` with ``sym_cycles[15:0]``; ``pass_power[11:0]`` with ``res_user[5:0]`` and ``strongest_power[11:0]`` with ``strongest_user[5:0]`` for the PASS and STRONGEST registers

u_seq, u_track and u_combine share the tracking memory, the estimate path and the pass schedule among themselves.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item, ``LANES = 2``
     - cycles
   * - 96 passes of 264 sample cycles
     - 25,344
   * - 96 pass gaps of 7 cycles
     - 672
   * - slot advance, power read and sort, first parameter load, last tracking and grid writes
     - 2,000 at most
   * - total
     - 28,016, against 30,000 required and 33,000 available

The combiner and the tracking unit work on each user while the lanes run the following passes, so only the last user's writes add to the symbol.

Host tracking-word accesses share the tracking memory with the sequencer and the tracking unit, and CYCLES includes the time they take. A host access is taken only when no sequencer read or tracking job is waiting, and a read or job that arrives during the access waits for its end, 5 cycles at most for a BLOCK_START, 3 for a read and 2 for a write. Four such requests lie on the critical path of a symbol: the start of the slot advance, the first power read, the word read of the first pass and the last tracking update. Host traffic therefore adds at most 20 cycles to a symbol, well within the 30,000 cycles required.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
     - domain
   * - clk
     - clk
     - 8.333 ns
     - func
     - all logic but the FIFO write side
   * - chan_clk
     - chan_clk
     - 32.552 ns
     - func
     - FIFO write side, asynchronous to clk
   * - scan_clk
     - clk
     - 40 ns
     - shift
     - the clk flops
   * - scan_chan_clk
     - chan_clk
     - 40 ns
     - shift
     - the chan_clk flops

- The modes are func (scan_mode = 0, scan_en = 0) and shift (scan_mode = 1, scan_en = 1). The tester drives both clock ports in shift mode.
- rst_n and chan_rst_n are asserted asynchronously and released through two-stage synchronizers. scan_mode bypasses the synchronizers.
- The only crossings are the FIFO (Gray pointers and the clear handshake through synchronizers, data words qualified by the pointers) and the resets.

Clock gates are sg13g2_slgcp_1 behind a wrapper, with the test enable on scan_en. Each lane, the FIFO storage, the capture flops of each bank, the tracking unit, the combiner, the demapper and the register file have their own gates. Full scan uses 8 chains. Chains 0 to 6 hold the clk flops and chain 7 the chan_clk flops, and no chain ends on a synchronizer's first stage.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

- rst_n resets all clk logic, and the FIFO's write side through the chan_clk reset synchronizer. smp_ready, reg_ack and llr_valid are low while it is asserted. After release, the sequencer clears the tracking memory and the grid (512 cycles). Register accesses are acknowledged during the clear, but tracking-word accesses wait until it ends, and the ingest stores nothing until then.
- chan_rst_n resets the FIFO's write side at once, which then requests a clear of the read side. The request is brought into clk through a two-stage synchronizer and used there as a synchronous clear of the FIFO read side and the ingest's slot state, so clk logic never sees an asynchronous edge from it. The request stands until the write side has seen the clear taken on clk, also when clk is stopped, and the write side opens after it has seen the clear end. smp_ready is low from the assertion until both sides have left reset.
- After chan_rst_n the ingest stores nothing until the next frame_strobe. Symbols completed before the reset are processed normally, and their tracking updates and grid writes stay. The cut symbol and the rest of the slot are lost. The slot counter keeps counting strobes on clk, so the next slot advance moves phase and block position by the elapsed time.

Special cases
-------------

frame_strobe and the first sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sample popped from the FIFO after the cycle of frame_strobe is sample 0 of the slot. For this to hold at every clock phase, the channelizer asserts frame_strobe no later than the chan_clk edge that accepts sample 0, and at least 8 clk cycles after it accepted the slot's last guard sample. Both edges of the FIFO's crossing take at most 5 clk cycles from acceptance to pop, so sample 0 is always popped after the strobe and the guard sample before it.

- A strobe in mid-slot ends the slot: the current symbol is dropped and counting restarts from sample 0.
- Samples beyond 3,839 without a new strobe are dropped.
- Samples popped before the first strobe after a reset are dropped.

Overrun
~~~~~~~

If a symbol is complete while the sequencer still holds the other buffer, the ingest cannot hand it over. It drops that symbol and fills the same buffer with the next one. The drop is counted and the sticky overrun flag set at one edge, one edge after an idle sequencer would have taken the buffer, which is the sixth clk edge after the chan_clk edge that accepts the symbol's last sample into an empty FIFO. At ``LANES = 2`` a symbol takes at most 30,000 cycles against 33,000, so overrun shows only when the channelizer runs fast or the host stops the clock.

Block start
~~~~~~~~~~~

The block start command sets the user's start flag. The next slot advance moves the user to position 0 and sets its first-repetition flag, so the block starts in the next slot whose first symbol the sequencer processes, with an empty grid and exponent 0. The flag clears when the position wraps after 16 slots, and later repetitions then add.

Floorplan
---------

The die is a 3:2 rectangle at 46% utilization, counted as standard-cell area after scan replacement plus macro area, over the core. The outline was sized once, at RTL freeze, from the synthesized netlist of that commit: 564,641 um2 of cells with their flops at the size of the scan twins and 1,403,602 um2 of macros give 4.278 mm2 at 46%. On whole sites (0.48 um) and rows (3.78 um) at 3:2 that is a core of 2,534.40 x 1,689.66 um. The core sits 20.16 um (42 sites) from the west and east die edges and 22.68 um (6 rows) from the south and north ones, so the die is 2,574.72 x 1,735.02 um.

The outline is fixed from then on, and the floorplan takes these figures as numbers rather than from the cell area, so a later netlist keeps the die. The floorplan report and the targets check print each netlist's utilization against the 46% at sizing.

Every macro stays in R0 or MX. Its pins are on Metal2 along one long edge, and that edge faces a logic channel. A macro row blocks Metal1 to Metal4, so nothing crosses it north to south, and east-west crossings use Metal5 between the supply stripes.

.. list-table::
   :header-rows: 1

   * - place (core um, first cut)
     - contents
   * - south row, y 0 to 220, MX
     - u_bank_e1 x 170 to 855, u_bank_e0 x 895 to 1,580, u_grid0 x 1,720 to 2,504
   * - north row, y 1,460 to 1,680, R0
     - u_bank_o1, u_bank_o0, u_grid1 at the same x
   * - east column, middle
     - u_grid3 (R0) y 420, u_grid2 (MX) y 621, u_grid4 (R0) y 1,010, u_track_ram (MX) y 1,211
   * - west channel, x 0 to 170, y 0 to 220
     - clock and reset entry
   * - band, y 220 to 1,460, x 0 to 1,720
     - ingest at the west edge, lane 0 beside the even banks, lane 1 beside the odd banks, lane sum between them, sequencer and register port over the south gap
   * - south gap, x 1,580 to 1,720
     - register port and scan pins
   * - channels S (y 191 to 420), M (812 to 1,010), N (1,275 to 1,489)
     - combiner at the west mouths, demapper in M with the LLR pins at its east end, tracking unit in N beside u_track_ram

Each channel faces two macro pin edges: S faces u_grid0 and u_grid3, M faces u_grid2 and u_grid4, N faces u_track_ram and u_grid1. Standard cells stay out of 40 um halos, and soft blockages cover the narrow gaps between banks.

Pins: samples, chan_clk, chan_rst_n and frame_strobe on the west edge, the LLR port on the east edge, the register port and scan on the south edge, and clk with rst_n at the southwest corner.

Clock tree and power
--------------------

The clock enters at the southwest corner. A feed of sg13g2_buf_16 repeaters about 1 mm apart, on double-width and double-space wire, runs to the middle of the band beside u_lane_sum. From there an H-tree with equal length and equal stage count reaches 8 taps: four in the band, the spine, and channels S, M and N. Local trees below the taps have at most 8 sinks a buffer, and ungated sinks get a delay equal to a clock gate's. The registers at the register, frame_strobe and LLR ports hang on taps of equal arrival. We expect about 2.0 ns of insertion delay at the slow corner against 3.0 ns, and flop skew under 0.4 ns against 0.6 ns.

The flow (flow/cts.tcl) builds this structure, with the taps placed by where the sinks are rather than by region:

- The H-tree's root is the weighted median of the clock sinks, a clock gate counting as its registers, and the feed runs north and then east from the pin to it.
- The sinks are cut into 8 groups of equal weight (at the median x, then at each half's median y, then at each quarter's median x). The arms are the mean distances between the groups' centroids, so every tap has the same wire length and four stages from the root. A node that would fall inside a macro's halo moves out of it, so those arms are not exactly equal.
- Each tap drives its ungated registers from one buffer and its clock gates from another. The tree builder makes every local tree in one call, with all tap and gated nets listed and at most 8 sinks a buffer.
- After legalization each subtree gets buf_16 pads at its top until its middle arrival reaches the latest middle found before padding.
- The feed and the H-tree nets are routed at double width and spacing.
- Leaves behind the clock gates of u_regs, u_ingest and u_lane_sum keep at most 6 sinks.
- The SRAMs keep a branch of their own from the end of the feed, with delay buffers that put them 0.35 ns ahead of the registers' mean. After routing, the repair stage moves any SRAM that has left its window back in.
- The router can rip up the double-width nets as neighbours of a changed net and leave them open without reporting a violation. After the routed repair, every net with a non-default rule is therefore routed again as a net of its own, and the ECO stage does the same.
- A last stage sets the SRAM offsets once more on the extraction of the rerouted trunk, measured as the clock-tree check measures them (late arrivals at the slow corner). It moves an SRAM that lies within 0.03 ns of the window's edges towards 0.35 ns by a delay buffer of its own branch.
- The routed ECO (flow/routed_eco.tcl) then buffers any signal net that the routed stages leave over its slew or capacitance limit on the extraction. A buf_4 beside the driver takes the loads more than 100 um away, so the near loads keep their timing. Scan hops between the chains' columns and some lane outputs cross a macro row and are routed round it (run r8: 47 slew and 22 capacitance misses, up to 606 fF against 300). Every buffer on a path under zero setup slack at the slow corner on the flow's extraction takes the next size (run r9: a 0.024 ns miss behind two buf_4 in series at the start of u_combine's accumulator add). A scan input that the changes leave under 0.05 ns of hold at the fast corner gets a delay cell.

On run r5, routed and extracted at the slow corner with late arrivals, the flop skew is 0.450 ns, the largest insertion delay 2.620 ns and the SRAM offsets 0.28 to 0.40 ns (clock-tree check). The old tree of run r2e, the tool's own tree behind a feed, read 0.647 ns of skew once routed.

The grid has Metal1 rails, Metal5 horizontal stripes and TopMetal1 vertical stripes, and the block's supply pins are on TopMetal1. TopMetal2 stays empty for the chip straps. Metal5 stripes cross each macro's Metal4 VDD!, VDDARRAY! and VSS! pins, and leave at least 80% of the Metal5 tracks for signals, because Metal5 is the only layer that crosses a macro. The static drop budget is 3% of each rail.

Late changes
------------

Both changes are planned in now so that each stays under 150 cells and 200 moved instances.

- ECO 1, cancellation gate. The base design already forces the regeneration amplitude to zero for a symbol's first pass. ECO 1 adds the 3-bit field in the control register, a 12-bit shift and compare against the strongest user's power, and one more input to that zero force. The spare grid word keeps the iteration-1 estimate after the zero force, so a gated user's estimate stays right.
- ECO 2, saturation flag. The full-scale compare sits on the FIFO read data at every pop, on the clk side, ahead of the guard and alignment drop. No sample escapes it and no new crossing is needed. The flag has a reserved bit in the status register.

The register block, the ingest's read stage and the lane sum are placed with density headroom, their clock-gate leaves keep at most 6 sinks so that new flops can join a frozen tree, and the turnaround keeps 4 spare cycles.
