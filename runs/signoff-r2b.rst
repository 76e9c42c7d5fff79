Whole sign-off run on r2b
=========================

Run r2b is run r2's routed database (flow of commit 3eb6712 through detailed routing) with the second version of the routed repair (commit 3fc8793), fill, the Metal1 rail trim at macro sides, the GDS and the netlist. The whole sign-off command ran on it with the configuration of commit 40891fa (``signoff run signoff/ulr_rx.toml -j 6``, both modes, every corner).

::

   PASS  lock, design, size, structure, grid, antenna, bench, equiv, crossings, placement,
         parasitics, corners, coverage, exceptions, constrained, clocks, sdc, macros,
         routing, lvs, drc, mutants, goals
   ERROR record       runs/signoff.csv has no row for ulr_rx
   FAIL  slack        setup/func/slow_1p08V_125C: -0.35667 ns, u_regs/addr_q[0] to
                      u_regs/cycles_max[5]; 17 of 9489 endpoints miss, by 4.46 ns in all
   FAIL  electrical   slew/func/slow: 11 pins over; worst u_grid0.u_macro/A_DIN[24] 0.6937 ns
                      (at most 0.5952); capacitance/func/slow: 34 pins over; worst
                      u_track/capture[48]/Q 343.5 fF (at most 300)
   FAIL  rtl          173 of 4214 registers' next states differ from the RTL; 1 of 2946
                      macro inputs differ (u_grid0.u_macro/A_MEN)
   FAIL  gatesim      final netlist: scan_out 80, expected 0 with the chains unstitched
   ERROR power, ir    the workload fails on the final netlist (same scan_out check)

The verdict was SIGNOFF FAIL with 23 checks passed. DRC took 66 minutes and found nothing, so the Metal1 rail trim at macro sides cleared M1.b. Hold passed at every corner in both modes, and so did shift-mode setup. The flow's own extraction read -0.600 ns where sign-off read -0.357 ns on the same path, so the flow errs on the safe side there.

The bench held scan_out at 0, which only the RTL's tie gives; on the stitched netlist scan_out shows the last flop of each chain. The check was taken out and the interface now leaves scan_out unspecified in functional mode (commit 65f613e). With that bench, ``signoff run --only power,ir,gatesim`` on the same database passed:

::

   PASS  power        4 of 4 items passed; total 41.42 mW on the run test=workload, typ_1p20V_25C
   PASS  gatesim      22 of 22 items passed
   PASS  ir           drop/VDD 0.10675 %, drop/VSS 0.11092 % (at most 3)

The IR figure feeds every TopMetal1 pin shape of each supply as an ideal source, which is how the chip's TopMetal2 straps will meet them, but it says nothing about the chip's own share of the drop.

The setup miss comes from the routed repair: its fanout buffers on u_regs' address register were buf_1 cells, which drove 0.23 pF of routed wire each. Commit 4a13cf7 keeps buf_1 and buf_2 out of that repair (run r2d). The electrical misses are nets into the grid SRAMs and capture-flop outputs that cross the band; the repair's second electrical pass (commit 78210ef) is in r2d too.

The RTL comparison has not been diagnosed. The unmatched registers are mostly in u_combine (grid request address, data, masks and write enable, read select, scale addresses) and u_demap (read word and request), where the equivalence with the synthesized netlist and every gate-level bench run pass.

The project's own checks on r2b: xprop, scan_shift (8 chains, 4,231 flops), check_scan and targets passed; clock_tree failed with a flop skew of 0.651 ns and u_grid3's SRAM clock 0.230 ns early. The clock-tree check itself had to be fixed first (commit 43d8e9c): on a routed database it extracted but never read the result back, and so timed the tree without wires.
