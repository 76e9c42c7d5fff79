Whole sign-off run on r2e
=========================

Run r2e is run r2's routed database with the routed repair of commit e52cab9: weak buffers and delay cells stay out of every step but hold repair, the SRAM clock offsets are corrected on extracted wires, and the changed nets are estimated from placement. The whole sign-off command ran on it with the configuration of the same commit, with ``--record``.

::

   PASS  lock, design, size, structure, bench, placement, crossings, antenna, grid, parasitics,
         equiv, corners, coverage, constrained, clocks, exceptions, sdc, macros, gatesim,
         power, routing, mutants, ir, lvs, drc, goals
   FAIL  slack        pending/setup/func/slow_1p08V_125C: nothing fails under the pending
                      row ulr_rx:slack:setup/func/slow_1p08V_125C: remove the row
   OPEN  electrical   slew/func/slow: 9 pins over; worst u_grid1.u_macro/A_DIN[7] 0.7073 ns
                      (at most 0.5952); capacitance/func/slow: 21 pins over; worst
                      u_seq/ring[237]/Q 337.2 fF (at most 300)
   OPEN  rtl          173 of 4214 registers' next states differ from the RTL; 1 of 2946
                      macro inputs differ (u_grid0.u_macro/A_MEN)
   FAIL  record       nothing fails under the pending row ulr_rx:record: remove the row

   figures: setup_slack_ns=0.2507 hold_slack_ns=0.036882 power_mw=41.463 cell_area_um2=6.9707e+05
            wire_length_um=4.145e+06 synth_cells=34076 bench_symbol_cycles=26669
   SIGNOFF FAIL ulr_rx (not signed off): 26 passed; failed: slack, record; open: rtl, electrical

Setup (+0.251 ns) and hold (+0.037 ns) are met at every corner in both modes, and DRC took 72 minutes and found nothing. The two failures are rows of the pending list that nothing fails under any more: the setup row, and the record row, since this run wrote runs/signoff.csv. Both rows were removed after the run; no run with the shortened list has been made, and electrical and rtl stay open. Power came out at 41.5 mW on the workload run at the typical corner, and the static drop at 0.11% of each rail.

The project's own checks on r2e: xprop (RTL), scan_shift (8 chains, 4,231 flops), check_scan and targets passed. clock_tree failed:

::

   clk        3955 flop clock pins, 14 SRAM clock pins
     insertion delay   2.892 ns  (limit 3.0)
     flop skew         0.647 ns  (limit 0.6)
   problem  u_grid3.u_macro/A_CLK is clocked 0.238 ns ahead of the mean flop, outside 0.25 to 0.45 ns
   problem  u_track_ram.u_macro/A_CLK is clocked 0.243 ns ahead of the mean flop, outside 0.25 to 0.45 ns

A fresh clone of commit 5d433a7 passed CI (``.ci/run`` with an empty HOME on 4 threads): lock, design, bench, coverage, mutants, placement, the floorplan check and the early sign-off run.
