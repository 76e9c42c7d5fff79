Closure record
==============

This record follows each class of violation from run r2e, the first design with a whole sign-off run, to run r5, which gave SIGNOFF PASS for the base (runs/signoff-r5.rst), and run r6, which rebuilt that base byte for byte and signed off the base and both ECO revisions (runs/signoff-r6.rst). Run r4 had the same fixes up to the routed repair and was stopped there when its machine was replaced. The detailed records are the files named in each section. Figures are at the slow corner unless a corner is named.

Setup and hold
--------------

- r2e met setup (+0.251 ns) and hold (+0.037 ns, fast corner) in sign-off, while the flow's own extraction read +0.003 and -0.003 ns.
- Cause of the difference: the flow takes the slow corner's capacitance 12% over the nominal extraction and the fast corner's 12% under it, while sign-off extracts once with the kit's nominal rules for every corner. The same net reads 0.295 pF of wire in sign-off's SPEF at every corner, and 0.331 pF in the flow's slow SPEF. Clock reconvergence pessimism is removed in both. The flow's repair decisions are therefore about 0.25 ns conservative at the slow corner, which we keep as margin.
- r5: +0.122 ns of setup (slow corner) and +0.040 ns of hold (fast corner) in sign-off, both modes, every corner. The flow's own extraction read -0.067 and -0.017 ns.

Electrical limits (runs/electrical.rst)
---------------------------------------

- r2e: 9 SRAM data inputs over the 0.595 ns slew limit (worst 0.707 ns) and 21 flop outputs over 0.3 pF (worst 337 fF).
- Cause: repair_design sizes on placement estimates, which miss the detours of routed nets round the macros. The flow's extraction showed the faults.
- Fix: the routed repair reads slew and load on the extracted design and upsizes drivers or buffers SRAM pins within 15% of their limits. Its first form buffered an SRAM output pin as if it were an input, which left ten u_track_ram read bits undriven in r5's first pass; the constraint check of the final database stopped it, and an output pin now drives its buffer.
- r5: no pin over its limit at any corner. Worst slew u_grid4 A_DIN[44] 0.502 ns against 0.595, worst load u_track_ram A_DOUT[50] 54.6 fF against 64.

RTL comparison (runs/rtl-comparison.rst)
----------------------------------------

- r2e: 173 registers unmatched.
- Cause: FSM recoding in synthesis, and equal registers merged by both the project's synthesis and the check's own reading of the RTL under different names.
- Fix: synthesis without FSM recoding, registers kept from the first clean-up, flops named after their outputs. The comparison of a synthesized netlist passed before the run.
- r5: the comparison passed (6 of 6 items), with no register unmatched.

Clock tree (runs/clock-tree.rst)
--------------------------------

- r2e: flop skew 0.647 ns against 0.6, insertion 2.892 ns, u_grid3 and u_track_ram 0.238 and 0.243 ns early against the 0.25 to 0.45 ns window.
- Cause: the tool's tree left gated and ungated subtrees 14 to 19 cells deep, and the ungated LLR registers 2,500 um from the feed's end.
- Fix: the planned feed and H-tree to 8 taps with padded subtrees. 0.338 ns of skew and 2.849 ns of insertion at global route on r4.
- r5 met two more causes after routing. The routed repair's reroute left the double-width trunk nets open without a router violation (9 opens in sign-off's LVS), and the extraction of the broken trunk read the tree 0.36 ns fast, so six SRAM clocks fell out of their window. A stage now routes every net with a non-default rule again on its own. The flow's clock report and the clock-tree check measured SRAM offsets differently (midpoint against late arrival, 0.417 against 0.454 ns at u_track_ram), and the last clock stage now takes the check's measure.
- r5: flop skew 0.450 ns, insertion 2.620 ns, SRAM clocks 0.28 to 0.40 ns early (clock-tree check, routed and extracted, slow corner).

Routing, antennas, DRC and LVS
------------------------------

- r2e: clean in sign-off.
- r4: detailed routing ended at 0 violations after 22 passes, two of them Metal2 spacing faults beside a double-width tap net that took the stubborn-tile passes about 40 minutes to clear. The routed repair also reroutes the nets of any violation that detailed routing leaves.
- r5: detailed routing clean after 17 passes in 84 minutes on 8 threads. Sign-off DRC and LVS passed, no antenna violation, static drop 0.11% of each rail.

ECOs
----

- ECO 1 as first written changed u_combine's 64 accumulator flops and u_lane_sum's 32 amplitude flops, and the ECO stage planned about 340 added cells against the limit of 150. On r2e's database its trial also missed setup by 0.188 ns on the accumulator path, which had 0.003 ns of slack. Redesigned to force the zero through u_seq's amp_zero pulse and to close the lanes' correlation window for a gated user's first pass, it changes six existing registers and plans 136 cells.
- ECO 2 on r2e's database added 38 cells and moved none by sign-off's frozen count, routed with no DRC or antenna violation, and kept setup and hold at the start's figures.
- Run r5, revision B (ECO 1) on r5's database: 146 cells added by sign-off's count (limit 150, passed), 20 removed and none moved. The stage's own count is 172, since it counts the 26 antenna diodes of its three antenna rounds with the 129 cone cells, 7 flops and 10 fanout buffers. Its sign-off run passed 27 checks, among them design, bench, gatesim, mutants, equiv, rtl, frozen (the 7 added flops listed), crossings, DRC, LVS, power and IR, and failed setup and electrical:

  ::

     FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_regs/reg_rdata[5]$_DFF_PN0_/D 2.874 ns
                (at most 2.507), eco1_cell109/Y 2.87 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_seq/pass_power[11]$_DFFE_PN0P_/Q
                318.9 fF (at most 300), u_regs/wdata_q[6]$_DFF_PN0_/Q 305.6 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 9 pins over; worst u_regs/addr_q[0]$_DFF_PN0_/Q 10 (at most 8)
     FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.2961 ns (at least 0), u_regs/addr_q[2]$_DFF_PN0_/Q to
                u_regs/reg_rdata[5]$_DFF_PN0_/D; 1 of 9711 endpoints miss

  Cause: the stage copies the synthesized cones at unit drive, joins them to existing nets at its cut points (u_regs' address and write-data registers, pass_power), and splits the fanout of new nets only. It has no electrical or setup repair, and its own check of the new paths read +3.465 ns on placement estimates. Fix, run r6 (below). Sizing costs no added cell, but the nine fanout misses need buffers or other cut points, and only four cells of the limit are left.
- Run r5, revision C (ECO 2) on revision B: the first try stopped on ``u_regs/_500_ has no pin X``, because its cut points came from revision B's own synthesis, whose gate names differ from revision B's database. The planner now reads revision B's final netlist (commit 7608429) and plans 36 cone cells, 2 inverters and 2 flops. The second try crashed inside the router's antenna repair after detailed routing (signal 11 in ``RepairAntennas::setDiodeLoc``), so revision C has no database. The cause is not found. A copy of the stage with one repair iteration a round, as the router's warning GRT-0121 asks after detailed routing, crashed at the same place, so the iteration count is not the cause. A suspect that was not tested is the old cone cells that the stage destroys, among them antenna diodes of revision B, while the global router still holds their nets.
- Run r6 (runs/signoff-r6.rst). Causes found in r5's databases and fixed in the ECO stage: the sweep of the old cones had removed the base's buffers between the register file's read logic and its output flops, so a unit-drive gate drove 550 um of wire (endpoints now keep their buffer chains); the stage's +3.465 ns came from reading the start's SPEF after the placement estimate, which left the new nets without wire (the estimate now stands alone); the fanout misses came from new inputs on full nets and buffer copies (inputs now take a copy with room, and repair_design runs on the touched nets with the rest held); the two load misses came from new loads far out on nets already long in the start (such loads now hang off a buffer beside the driver). The buffers were paid for by mapping the copied cones again, kept only when ABC's ``cec`` proves the new mapping equivalent (126 cells to 95 in revision B). Revision C's crash came in the session that had edited the netlist; routing and antenna repair now run in a second session from the globally routed database, as in the base flow, and the antenna rounds then ran through. Revision B: 124 cells added, 0 moved, setup +0.122 ns, hold +0.040 ns, no electrical miss, SIGNOFF PASS. Revision C: 52 added, 0 moved, setup +0.121 ns, hold +0.040 ns, SIGNOFF PASS. Every own check passed on both.
- Earlier trials: on r2e's database, ECO 2 added 38 cells and routed clean, and the first form of ECO 1 missed setup by 0.188 ns and planned 338 cells.

Not run or unchecked
--------------------

- Run r6 was one checkout begun empty, but with two make calls, and its record check compared nothing and its lock check found no locked files. Run r7 (runs/signoff-r7.rst) closed all three: one ``make signoff`` in an empty checkout of commit c51bf52 beside the locked files, without ``--record``, gave SIGNOFF PASS on all three revisions with the lock and record checks compared and passed, and rebuilt r6's three final databases byte for byte.
- The hand-off views are read back by OpenROAD and OpenSTA only (``make handoff``, doc/integration.rst); no other chip-level tool has read them.
- The rule that buffers new loads on start nets above half their limit rests on one trial (wdata_q[6] in revision B), not on a bound.
- The stage's repair_design and hold decisions use placement estimates; the routed figures come from the final report's extraction and from sign-off.
- The ECO stage's stop at more than 150 added cells has not fired in a real run; no revision came near it after the cone remapping. A copy of flow/eco.tcl with the comparison lowered to 100 (its message still names 150), run on run r6's base for revision B, stopped with exit code 1 at 121 cells.
