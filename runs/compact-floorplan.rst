Compact derivative: floorplan trials, runs cp1 and cp2
======================================================

Run cp1 placed ulr_rx-compact (revision C's RTL, LANES = 2) on the plan's first-cut outline and arrangement, at commit 6e10e6b with the narrow-gap setting of flow/compact/settings.tcl, 8 threads. The core is 2,234.40 x 1,489.32 um in a 2,274.72 x 1,534.68 um die (3.491 mm2), 59.6% utilization at synthesis. The arrangement is the one in doc/compact.rst.

.. image:: compact-place-cp1.png

The first macro stage put a soft blockage over every channel, because the released rule gives one to any gap under 100 um between halos, and the bank and grid channels leave 50 and 69 um. The capture flops would then have been pushed out of the channels, up to a bank's width from their pins. The derivative sets the rule's width to 40 um, and the run above is the second placement.

Placement and global route
--------------------------

``make compact_place``, then flow/compact/place_route.tcl, a global route of the placed design before the clock tree (ideal clocks, scan flops and clock gates in, the func SDC with its derate and uncertainty):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          379182        129775           34.22%             0 /  0 /  0
   Metal3          591931        161150           27.22%             0 /  0 /  0
   Metal4          496489         42475            8.56%             0 /  0 /  0
   Metal5          580065         28783            4.96%             0 /  0 /  0
   Total          2047667        362183           17.69%             0 /  0 /  0

   placed design on global route
     slow  setup wns   -0.486  tns     -5.731

.. list-table::
   :header-rows: 1

   * - figure
     - cp1
   * - global-route overflow, every layer
     - 0
   * - slow setup WNS, placement estimate
     - +0.290 ns
   * - slow setup WNS, global-route estimate
     - -0.486 ns (5.8% of the period), 24 endpoints, TNS -5.73 ns
   * - worst units on the global-route estimate
     - u_combine -0.486, u_lane0 -0.296, u_track -0.213 ns
   * - placed utilization
     - 60.8% (cells 620,490 um2)
   * - floorplan check (``make compact_check``)
     - passed

The worst paths are inside u_combine, u_lane0 and u_track, none at a channel mouth or a port. The router's congestion map was not drawn, since the trial ran without a display; with no overflow on any layer, the usage table stands in for it. No second arrangement was tried, because cp1 shows no overflow and its timing miss is in unit logic that the later repair stages handle in the base too (the base's placement target is -0.42 ns). The global-route figure is 0.07 ns past the 5% guide, which is written down here as a weakness of the choice.

Clock tree
----------

The first clock-tree stage stopped with a Tcl domain error. The H-tree splits its sinks at weighted medians, and in one quarter a clock gate heavier than the rest of its group came last, so the upper half was empty and its centroid divided by zero. The split now moves that gate into the upper half alone. The base never meets the case, but the fix changes flow/cts.tcl, which every released layout hashes; the byte-for-byte rebuild below was made before it.

Released layouts
----------------

An empty clone of commit 6e10e6b (the settings-file hook, the Makefile variables and the shared keep-out script) rebuilt the base with ``make THREADS=8 final`` and revisions B and C with ``make THREADS=8 eco2``. The final DEF and netlist of all three equal run r7's:

.. list-table::
   :header-rows: 1

   * - revision
     - 6_final.def
     - 6_final.v
   * - A
     - 596f4a37f240365bf4792d4c9d4efac1
     - e528fc4423cfa59a4086bea230a36488
   * - B
     - 095c7e3e30b47e32dc64be76e570af61
     - 0e07045d8a0373a9cebc5faa925c664e
   * - C
     - 48d20c8f8359f94bae7c0ad73c6211d4
     - b59e49e6bc7cb457377551bf7b95598c

Sign-off was not run on that rebuild. The base took 1 h 47 min to its final database, detailed routing 41 min.

Outline check
-------------

The targets check was run on a floorplan of the same netlist with a 2,460.00 x 1,383.48 um core (1.78:1) and failed, among other lines, on ``core aspect 1.7781 is not 3:2`` and ``core 2460.00 x 1383.48 um is more than a site or a row off 3:2``.

First full pass: the released scan order (run cp1)
--------------------------------------------------

The full flow of cp1 (commit 02be461, 8 threads) stopped in global routing: after 35 of the router's 100 extra iterations, an hour in, it still had not removed its overflow, and the run was stopped. flow/compact/place_route.tcl then routed cp1's 4_3_repair database the same way with three extra iterations (``CHECKPOINT=4_3_repair ITERATIONS=3``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          379182        222961           58.80%             0 /  3 / 5673
   Metal3          591931        262432           44.33%             5 /  1 / 99
   Metal4          496489        199443           40.17%             0 /  6 / 8544
   Metal5          580065         39969            6.89%             6 /  1 / 35
   Total          2047667        724805           35.40%            11 / 11 / 14351

   4_3_repair on global route
     slow  setup wns   -1.685  tns   -105.138  hold wns    0.186  tns      0.000

.. image:: compact-overflow-cp1-columns.png

The picture (flow/compact/overflow_map.py from that report; vertical overflow red, horizontal blue, macros grey) puts 14,233 of the overflow in vertical stripes over the macro pairs, where Metal2 to Metal4 have no capacity. The demand had doubled from the placed design's 362,183 to 724,805. The nets through those gcells included scan hops: u_combine/g_capture[0].bank_capture[24] at 1,768, 263 um (channel S) fed the scan input of g_capture[2].bank_capture[24] at 1,757, 808 um (channel M), and g_lane1.u_lane1/accumulator_re[19] at 1,785, 274 um fed u_track/host_rdata[45] at 1,788, 1,385 um. The released stitch sorts flops on their signed x first (flow/scan_stitch.tcl), so chain neighbours share an x whatever their y; in the base the macros lie in rows north and south of the band and such hops stay in the band, while here each hop between channels goes round a macro column. Of the net entries that the report lists in vertically overflowing gcells, 2,564 are scan hops and 23,405 other nets, which the hops' demand pushed out of the band.

Scan chains in strips (run cp2)
-------------------------------

The stitch order became a setting (``scan_order``): ``columns``, the released order, and ``strips``, a serpentine of 40 um horizontal strips, which flow/compact/settings.tcl takes. The base's 4_1_scan_stitch database rebuilt with the new script and the default order is byte for byte the one of the released script (md5 fbf0dcb17f3c3bb497cdf28ca12b6762, on the base's 3_place from an empty clone of 02be461), and so is its chain report.

Run cp2 is the same arrangement with ``scan_order strips``, at commit 4160935, 8 threads, beside another 8-thread run. Its placement equals cp1's (placed setup +0.290 ns). The 8 chains hold 581 flops each on clk and 277 on chan_clk.

.. list-table::
   :header-rows: 1

   * - figure
     - cp1, released order
     - cp2, strips
   * - global-route demand after the tree
     - 724,805
     - 419,499
   * - overflow, Metal2 / Metal3 / Metal4 / Metal5
     - 5,673 / 99 / 8,544 / 35
     - 0 / 0 / 0 / 0
   * - usage, Metal2 / Metal3 / Metal4 / Metal5
     - 58.8 / 44.3 / 40.2 / 6.9%
     - 38.6 / 31.2 / 10.4 / 6.4%
   * - slow setup on global route, before the stage's repair
     - -1.685 ns (3 extra iterations, probe)
     - -0.914 ns
   * - slow setup on global route, after repair and antennas
     - 
     - -0.221 ns (2.7% of the period): u_lane0 -0.221, u_combine -0.199, the rest met

With no overflow and the placed timing within the guide, cp2 went on to detailed routing. No second macro arrangement was tried: the cause of cp1's overflow was the stitch order, not the macros, and cp2 routes without overflow and, as below, closes timing.

Run cp2 to the final database
-----------------------------

Stage times (8 threads, beside the base's rebuild on 8 more): placement 363 s, scan stitch 53 s, clock tree 275 s, repair 130 s, global route with its repair 1,246 s, detailed route 3,173 s, routed repair 1,596 s, trunk reroute 447 s, SRAM clock stage 629 s.

.. code-block:: text

   routed, extracted (5_2, the flow's extraction)
     slow  setup wns   -0.407  tns     -1.863  hold wns   -0.010  tns     -0.017
     fast  setup wns    2.693  tns      0.000  hold wns   -0.040  tns     -0.161
   after repair and reroute, extracted (5_3)
     slow  setup wns    0.015  tns      0.000  hold wns    0.107  tns      0.000
     fast  setup wns    2.696  tns      0.000  hold wns   -0.060  tns     -0.278
   after the SRAM clock ECO, extracted (5_5)
     slow  setup wns    0.001  tns      0.000  hold wns    0.173  tns      0.000
     fast  setup wns    2.720  tns      0.000  hold wns    0.044  tns      0.000

Detailed routing ended with no violation and no antenna violation. The final database has 44,100 standard cells without fill (1,436 clock, 327 hold and 181 antenna cells), 711,911 um2 of cells and 63.6% utilization of the core with the macros. The SRAM clock stage dropped four delay buffers of the banks and added one on u_grid4; every SRAM clock then lay 0.297 to 0.402 ns early on the flow's extraction.

.. image:: compact-layout-cp2.png

The picture is the final GDS of run cp2, after the routed ECO below (flow/layout_picture.py).

Sign-off before the routed ECO
------------------------------

``make signoff_compact`` on that database (sign-off of run cp2 without the ECO stage) passed every check but two:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 11 pins over; worst u_ingest/_0776_/A2 3.552 ns (at most 2.507)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 460.44 ps (at most 150), u_combine/grid_wdata[60]$_DFF_PN0_/CLK; 21 of 4344 pins over

Both are nets routed round a macro stack. The five u_ingest nets run from o21ai_1 cells in the south-west strip (y 215 to 306 um) to cells in the bank channel above u_bank_e0 (y 639 to 650 um); the routed repair found them and had no larger o21ai to take ("no larger cell" in its log). The clock nets have a tree buffer in one channel and sinks in another: clknet_4_10__leaf_u_combine/gclk is driven from 1,945, 798 um in channel M and clocks grid_wdata[60] and three leaf buffers at y 257 to 302 um in channel S, with u_grid1 and u_grid2 between them. The tree builder clusters sinks by distance and does not see that no vertical layer crosses the macros.

Routed ECO (run cp2, stage 5_6_eco)
-----------------------------------

flow/compact/eco.tcl (doc/compact.rst, routed ECO) put a buf_4 after each of the five o21ai_1 drivers and 15 buf_16 beside the far load groups of 11 clock nets, then legalized, rerouted and extracted. A sign-off run on that database (not recorded) passed electrical and clocks and missed hold by 0.027 ns on one scan hop, u_combine/grid_wdata[60] to g_capture[0].bank_capture[57]/SCD: the buffer made grid_wdata[60]'s clock 0.29 ns earlier than its neighbour's. The stage's second round then put a delay cell in front of each of the 35 scan inputs under 0.05 ns of hold at the fast corner, and listed the other pins under that margin (SRAM data inputs and register read-data ports, 0.013 ns and more).

The stage's last timing line, from a second extraction in the same session, read -0.797 ns of slow setup on a u_lane1 path whose mux2 output carried 0.144 pF. The final stage's extraction of the same database, in a session of its own, read +0.115 ns, so the stage's second in-session extraction is not a reading to trust; it is listed as a weakness and was not worked round.

.. code-block:: text

   func mode, routed, extracted (final stage)
     slow  setup wns    0.115  tns      0.000  hold wns    0.159  tns      0.000
     fast  setup wns    2.787  tns      0.000  hold wns    0.022  tns      0.000

The final database holds 44,155 standard cells without fill and 713,235 um2 of cells, 63.6% of the core with the macros.

Sign-off of run cp2
-------------------

``make THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record signoff_compact`` in the working checkout, on the database of commit 9f61d72's flow (the derivative's stages ran in several make sessions of the same day, the later ones resuming from saved stages):

.. code-block:: text

   SIGNOFF PASS ulr_rx-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   xprop: PASS no control output unknown after reset
   scan_shift: PASS 8 chains, 4344 flops shifted and compared
   clock_tree: FAIL clk flop skew 0.603 ns is over 0.6 ns
   targets: PASS outline, pins, macros, layers, cycles and accumulators on target
   check_scan: PASSED

   PASS hand-off read-back of build/compact/flow/handoff: 0 failures   (make handoff_compact)

.. list-table::
   :header-rows: 1

   * - figure
     - ulr_rx-compact, run cp2
     - base, run r7
   * - die
     - 2,274.72 x 1,534.68 um, 3.491 mm2
     - 2,574.72 x 1,735.02 um, 4.467 mm2
   * - setup and hold slack, sign-off
     - +0.153 ns, +0.074 ns
     - +0.122 ns, +0.040 ns
   * - power, workload run, typical corner
     - 41.2 mW
     - 42.0 mW
   * - static IR drop, supplies ideal at the TopMetal1 pins
     - 0.11% of VDD, 0.14% of VSS
     - 0.11% of each
   * - insertion delay, flop skew (clock-tree check)
     - 2.832 ns, 0.603 ns (over 0.6)
     - 2.620 ns, 0.450 ns
   * - SRAM clocks early
     - 0.316 to 0.423 ns
     - 0.283 to 0.400 ns
   * - cells after synthesis, cell area
     - 34,787, 713,235 um2
     - 34,574, 709,770 um2

The flop skew misses by 3 ps: the latest flop, u_combine/g_capture[4].bank_capture[28] at 2.832 ns, is behind one of the ECO's clock buffers, and the earliest is u_seq/clear_addr[2] at 2.229 ns. It stays open. Sign-off's own clock checks, which judge clock-pin slew and port skew, pass.

Released layouts
----------------

An empty clone of commit 02be461 (with the fix in flow/cts.tcl) rebuilt A with ``make THREADS=8 final`` and B and C with ``make THREADS=8 eco1`` and ``eco2``, beside the derivative's runs: every final DEF and netlist equals run r7's md5 above. The later changes to shared scripts were each run on the base's own inputs from that clone: the shared pin and macro parts gave 2_1_floorplan, 2_2_macros and 2_3_pins databases and reports equal to the clone's, the scan stitch with its new setting a 4_1_scan_stitch database equal to the clone's, and flow/final.tcl with FINAL_SOURCE a 6_final.def and 6_final.v equal to r7's (596f4a37f240365bf4792d4c9d4efac1, e528fc4423cfa59a4086bea230a36488). A whole rebuild of A, B and C on the final commit is left to the release run.
