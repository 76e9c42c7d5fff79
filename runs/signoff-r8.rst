Run r8, the first layout of the repaired RTL
============================================

Run r8 is ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` in an empty checkout of commit d0f57df, the RTL with the clk-stopped reset handshake, the NPUSCH reception rules and the tracking-loop term, and the ECO patches rebased onto it. The flow scripts and settings are those of release 1.2 with the later shared-script changes. The machine ran the continuous-integration check, the proofs and a global-route trial beside it, so its stage times are longer than run r7's.

Results
-------

Synthesis gave 37,018 cells (4,769 flops, 40 clock gates) against 34,574 in release 1.2; u_track grew to 6,834 cells with its 336 repetition flops and the reference-sequence engine. Placement, the tree and the repair after it went as before, and global routing had no overflow on any layer (Metal2 37.2%, Metal3 25.0%, Metal4 24.7%, Metal5 4.7%).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - slow setup WNS
     - note
   * - 4_3 repair
     - 122 s
     - +0.051 ns (estimated)
     - fast hold +0.097 ns
   * - 5_1 global route
     - 612 s
     - -0.421 ns
     - u_combine -0.421 ns (5 endpoints), u_track -0.209 ns (4); 0 overflow
   * - 5_2 detailed route
     - 5,619 s
     - -0.784 ns (extracted)
     - 242 failing endpoints, the worst at u_track/repetition[265]
   * - 5_3 routed repair
     - 3,519 s
     - -0.540 ns (extracted after the reroute)
     - 22 buffers and 28 resized cells; "Unable to repair all setup violations" (RSZ-0062)
   * - 5_4 trunk reroute
     - 893 s
     -
     -
   * - 5_5 last SRAM clock stage, 6_final
     -
     -
     - routed clock tree after 5_3: flop skew 0.324 ns, mean insertion 2.153 ns, every SRAM clock inside its window (5_3's clock report)

The tool's lines at the routed repair::

   routed, extracted
     slow  setup wns   -0.784  tns    -43.749  hold wns    0.066  tns      0.000
   after repair, new nets estimated
     slow  setup wns    0.049  tns      0.000  hold wns    0.245  tns      0.000
   after repair and reroute, extracted
     slow  setup wns   -0.540  tns     -5.433  hold wns    0.151  tns      0.000
     fast  setup wns    2.534  tns      0.000  hold wns   -0.014  tns     -0.023

Cause
-----

The worst paths run through logic that the reference rules added to u_track. At global route the worst u_track path started at a reference-sequence register (gold_x2[0]), went through the XOR tree of the reference sign, the angle correction and the five-term phase step, and ended at the advance register, 10.37 ns of arrival against 10.54 ns required. After detailed routing the worst endpoint was a flop of the repetition array, whose next value was the array's 48-to-1 read at the swept user, an increment and the write decode of 336 flops in one cycle. Commit 5b92e0d (after this run) registers the next count a cycle ahead in the sweep, which has the cycle to spare, and registers the reference sign once the sequence's steps have ended, 18 cycles before the CORDIC's angle is used. Commit 487a34b holds the CORDIC's corrected angle for one more cycle of the update and makes the phase step from that register, which is the path that sign-off found worst below. Neither changes an output: the bench runs, the NPUSCH runs and the proofs pass on them. Neither has been laid out.

Sign-off of the base
--------------------

``signoff run signoff/ulr_rx.toml`` on the base's final database gave these results before the session that ran it ended, with DRC and the record check still running. It is not signed off.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, placement, bench, crossings, grid, equiv, coverage, antenna, parasitics, corners, rtl, exceptions, clocks, constrained, sdc, routing, lvs, macros, power
     - pass; crossings include the new handshake of the sample FIFO (clear_done and rd_cleared)
   * - slack
     - fail: setup at the slow corner in func mode -0.276 ns, 12 of 10,565 endpoints, 1.017 ns in all; worst u_track/angle[22] to u_track/advance[22], then advance[23] and [21], and u_track/user[1] to two repetition flops (-0.106 and -0.034 ns)
   * - electrical
     - fail: 47 pins over slew at the slow corner, worst u_combine/g_capture[2].bank_capture[8] scan input and its driver's load at 4.135 ns against 2.507, and 22 pins over capacitance, worst u_combine/g_capture[1].bank_capture[8] Q at 606.1 fF against 300 and g_lane1.u_lane1/accumulator_im[23] Q at 572.9 fF; the same nets at the typical and fast corners
   * - ir, gatesim, mutants
     - pass; static IR with ideal supplies at the TopMetal1 pin shapes; 24 gate-level runs; among the mutant survivors, u_cordic.busy without its reset (control draw), which the continuous-integration run of the same RTL set aside by rule, has no test or proof yet
   * - drc, goals, record
     - not finished when the session ended

The electrical misses sit on the scan-input nets of the grid's capture flops and on lane accumulator outputs, which the routed repair reported as repaired before its reroute. Their cause has not been read yet.

Not run or not checked
----------------------

- Revision B's ECO stage had started on this base, and revision C's and both sign-off runs had not, when the session ended. The own checks (xprop, scan shift, clock tree, targets, scan chains) did not run on any revision.
- ``make handoff`` was not run.
- The compact derivative was not laid out on the repaired RTL.
