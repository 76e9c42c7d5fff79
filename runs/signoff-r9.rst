Run r9, the repaired RTL with its u_track registers, and the routed ECO stage
=============================================================================

Run r9 is ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` in an empty checkout of commit 3776616, the RTL of run r8 with the two u_track paths registered (commits 5b92e0d and 487a34b). During its detailed routing the flow gained a routed ECO stage for every layout (commit ff134e3 and the two after it), and the checkout was brought forward to each of them before that stage ran. The stages before it are those of commit 3776616, whose scripts the later commits leave unchanged, so the stamps kept them. The compact derivative's run cp3 and the mutant proofs ran beside it.

Up to the routed repair
-----------------------

Synthesis gave 36,820 cells with the macros, against 37,018 in run r8. Global routing had no overflow (Metal2 37.1%, Metal3 25.1%, Metal4 24.3%, Metal5 4.2%).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - slow setup WNS
     - note
   * - 5_1 global route
     - 471 s
     - -0.304 ns
     - u_lane0 and u_combine -0.304 ns, u_track +0.010 ns (r8: -0.209 ns); 0 overflow
   * - 5_2 detailed route
     - 3,810 s
     - -0.746 ns (extracted)
     - worst u_combine/grid_wdata[1], behind five buf_1 in series that placement's repair put on read_select[3]
   * - 5_3 routed repair
     - 1,668 s
     - -0.251 ns (extracted after the reroute)
     - "Unable to repair all setup violations" (RSZ-0062) at u_combine/acc_im[31]; fast hold -0.039 ns on the flow's extraction
   * - 5_4 trunk reroute, 5_5 SRAM clock stage
     - 655 s, 406 s
     -
     -

The routed repair's u_track registers did what run r8 asked of them: no u_track path was among the failing ones after detailed routing.

Electrical misses
-----------------

Run r8's sign-off failed on 47 slew and 22 capacitance pins. We read the nets on run r9's global-route database. The scan chains follow the columns order (flow/scan_stitch.tcl), so neighbours in a chain share an x and may lie anywhere in y, and a hop in the east part of the block goes round the grid and tracking column. Of the nets with pins more than 700 um apart, most are such hops from capture flops (half-perimeter up to 1,364 um on a sdfrbpq_1). The routed repair sizes them on estimates and upsizes drivers on the extraction; a flop with 0.6 pF of detour cannot be upsized far enough, and the kit has no larger o21ai or a221oi at all.

After 5_3 the flow's extraction listed 8 slew and 5 capacitance pins over their limits, and 12 fanout lines. Each fanout line counted antenna diodes; without them every one of those nets has at most 8 loads, which is how sign-off counts.

The fix is the routed ECO stage flow/routed_eco.tcl (5_6_eco), formerly the compact derivative's own stage, now run by every layout. A net over a slew, capacitance or fanout limit (fanout without diodes) gets a buf_4 beside its driver for the loads more than 100 um away, so the near loads, usually the functional ones, keep their timing. On run r9's 5_5 database it added 8 buffers, on 3 slew and 5 capacitance nets, for example::

   buf_4 eco_drive_0 after u_combine/demap_bank0\[2\]$_DFF_PN0_ on u_combine/demap_bank0\[2\] for 1 of 2 loads (3.286 of 2.507 at u_track/repetition[315]$_DFFE_PN0P_/SCD)
   buf_4 eco_drive_6 after u_combine/g_capture\[0\].bank_capture\[24\]$_DFF_PN0_ on u_combine/g_capture\[0\].bank_capture\[24\] for 2 of 2 loads (0.627 of 0.600 at u_combine/g_capture[0].bank_capture[24]$_DFF_PN0_/Q)
   net18782: fanout 15 with diodes, 6 without, left as it is

Sign-off of that database (the first one of run r9)::

   FAIL  electrical   19 of 20 items passed, 289 s
           fail pending/*: nothing fails under the pending row ulr_rx:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 290 s
           fail setup/func/slow_1p08V_125C: -0.024407 ns (at least 0), u_combine/addend_re[3]$_DFFE_PN0P_/Q to u_combine/acc_re[30]$_DFFE_PN0P_/D; 1 of 10581 endpoints miss

So every slew, capacitance and fanout limit was met at every corner, and only the pending row failed. design, size, structure, placement, antenna, grid, crossings, equiv, bench, coverage, parasitics, corners, rtl, constrained, clocks, exceptions, sdc, macros, routing, power and lvs passed. The run was stopped there, with DRC, gate-level simulation, mutants and IR still running and revision B in its routing stage, for the setup fix below.

The last setup path
-------------------

The one failing path started with two buf_4 in series on addend_re[3], the first driving 0.23 pF with fanout 7, 0.80 ns between them. The rest is the 32-bit accumulator add of u_combine, rippled through a221oi_1 and o21ai_1 cells that the kit has in one size only. A synthesis trial with ABC's delay target at 6.0 and 5.0 ns changed nothing on this path (ABC reads it as 5.68 ns without wires and keeps the ripple), so the fix went into the routed ECO: every buffer on a path under zero slack at the slow corner on the flow's extraction, which reads about 0.22 ns below sign-off here (-0.247 against -0.024 ns), takes the next size and is legalized and routed again. On the 5_5 database that upsized 17 buffers on the paths to u_combine acc_re[28], [30] and [31], u_lane0 derotate_im_carry[8] and u_regs cycles_max.

Second pass
-----------

The checkout was brought to commit a356f0d (the upsizing and the pending rows removed), and ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran again from the routed ECO stage, with the earlier stages kept by their stamps.

The routed ECO's first extraction read -0.174 ns of slow setup (from -0.247 ns), with 8 buffers for far loads and 17 buffers upsized. Its second extraction, in the same session, read -0.970 ns; as noted for the compact derivative's stage, that reading is not one to trust, and the final stage's own extraction gives the -0.174 ns again.

Sign-off of the base on the second pass::

   PASS  electrical   19 of 19 items passed, 211 s
   PASS  slack        36 of 36 items passed, 213 s
   PASS  drc          3 of 3 items passed, 2471 s
   SIGNOFF PASS ulr_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r8 (d0f57df)
     - r9 (a356f0d)
   * - setup slack, slow corner
     - -0.276 ns
     - +0.064 ns
   * - hold slack, fast corner
     - not read
     - +0.038 ns
   * - pins over slew, capacitance
     - 47, 22
     - 0, 0
   * - cells after synthesis
     - 37,018
     - 36,810 (sign-off's count)
   * - standard cells without fill
     -
     - 46,666 (1,507 clock, 230 hold, 681 antenna)
   * - power, workload run, typical corner
     -
     - 42.66 mW
   * - static IR drop
     -
     - 0.10% of VDD, 0.08% of VSS

The lock check reads N/A in an empty checkout, which has no lock folder beside it; `signoff run signoff/ulr_rx.toml --only lock` in the working checkout passed. The own checks ran on the base's final database in a copy of the run's build folder (`make -k own_checks`): four-state simulation, scan shift through all 8 chains (4,777 flops), the clock-tree check (insertion 2.417 ns, flop skew 0.298 ns, every SRAM clock 0.301 to 0.418 ns early), the targets check (turnaround 5 cycles, symbol time 26,669 cycles, final utilization 50.48%) and the scan-chain check all pass.

Revisions B and C
-----------------

Revision B, built by the same run on this base, failed two checks of its sign-off::

   FAIL  electrical   17 of 19 items passed, 216 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_seq/pass_power[9]$_DFFE_PN0P_/Q 301.5 fF (at most 300), u_regs/cycles_max[5]$_DFF_PN0_/Q 301.4 fF (at most 300)
   FAIL  clocks       14 of 16 items passed, 395 s
           fail slew/func/typ_1p20V_25C: 173.98 ps (at most 150), u_lane0/read_done[2]$_DFF_PN0_/CLK; 1 of 4784 pins over

Both capacitance nets were near their limit in the start (0.176 and 0.168 pF), so the ECO stage hung the new loads off a buffer beside the driver, but the driver's net was routed again whole and came out at 0.30 pF. u_seq/pass_gated joined the clock leaf of u_lane0/read_done[2], which lay far from that leaf's other sinks; rerouted, its clock slew at the typical corner rose from 91 to 175 ps (timing of both final databases on sign-off's SPEF). Commits 8ee150f and 24003f6 change the ECO stage: the driver of a near-limit net that gains a load buffer takes the next size (sdfrbpq_1 to sdfrbpq_2, whose limit is 0.6 pF), and a new flop prefers a clock leaf whose sinks all lie within 150 um of its driver.

Run r9b
~~~~~~~

Run r9b rebuilt revisions B and C with the changed ECO stage: a new checkout of commit 24003f6 with a copy of run r9's build/flow (the base's stages were kept by their stamps), then ``make THREADS=8 eco1``, ``signoff run signoff/ulr_rx_eco1.toml -j 5 --record``, ``make THREADS=8 eco2`` and the same for revision C. In revision B, 8 drivers of near-limit nets were sized up and pass_gated joined a compact leaf 195 um from its seed::

   SIGNOFF PASS ulr_rx-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

with setup +0.062 ns, hold +0.038 ns, 42.71 mW, IR 0.10% and 0.08%, 131 cells added without the 14 diodes, 1 moved and 17 removed. Revision C passed design, size, structure, grid, equiv, antenna, placement, bench, frozen, coverage, crossings, rtl, parasitics, electrical, slack (setup +0.060 ns, hold +0.039 ns), corners, macros, clocks, constrained, exceptions, sdc, routing, power and lvs; mutants and DRC had not finished when this record was written (IR 0.10% and 0.08% and gate-level simulation passed later in the same run), and the own revision checks had not run. Its new flop u_ingest/popped went into the chain behind u_lane0/pass_phase_q[23], so the hold miss of run r9's revision C did not come back. A rule that keeps a new flop's scan predecessor off flops that reach a macro input was written (commit 8656379) and taken back (commit ed95be2), since no revision had been built with it; it stays an open weakness of the ECO stage.

Revision C's run then finished with mutants and DRC passing::

   SIGNOFF PASS ulr_rx-eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
