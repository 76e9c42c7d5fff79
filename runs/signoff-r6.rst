Run r6, the release run of all three revisions
==============================================

Run r6 is one checkout, begun empty, with two make calls:

- ``make THREADS=8 final`` in an empty checkout of commit 802d782 built the base from the RTL to the GDS in one pass. Its final DEF and netlist are byte for byte those of run r5 (same files by ``cmp`` and md5), and its flow reports give the same timing (setup -0.067 ns and fast hold -0.017 ns in the flow's own extraction). So the base of release 1.0 rebuilds from committed files without a hand step.
- The checkout was then brought to commit 3fbc3d9 with ``git pull``. Between the two commits only the ECO stage (flow/eco.tcl, flow/eco_route.tcl, flow/eco_cones.py, eco/eco.mk), the pending list and documents changed, so make found every base stage current by the content of its inputs. ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` then ran the base's sign-off, built revisions B and C, ran their sign-off, and ran the own checks of all three.

Results
-------

``make final`` took 133 minutes of stage time on 8 threads (detailed routing 57 minutes, the routed repair 31), part of it beside other runs. ``make signoff`` took 80 minutes: the base's sign-off ran beside revision B's stage (19 minutes in its two sessions), revision B's sign-off beside revision C's stage (17 minutes), and the own checks of all three came last. Revisions B and C came out byte for byte as in rehearsal r6a below (same final DEFs), and so did every figure of their sign-off runs.

.. list-table::
   :header-rows: 1

   * - run r6
     - base (A)
     - revision B (ECO 1)
     - revision C (ECO 2)
   * - sign-off
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - setup, slow corner
     - +0.122 ns
     - +0.122 ns
     - +0.121 ns
   * - hold, fast corner, both modes
     - +0.040 ns
     - +0.040 ns
     - +0.040 ns
   * - cells added, moved, removed (against the start)
     - 
     - 124, 0, 17
     - 52, 0, 5
   * - placed cells without fill, flops
     - 44,016; 4,335
     - 44,146; 4,342
     - 44,218; 4,344
   * - power (workload, typical), static IR drop
     - 42.0 mW, 0.11%
     - 42.1 mW, 0.11%
     - 42.1 mW, 0.11%
   * - mutants (all, control)
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - own checks
     - all pass
     - all pass
     - all pass

Surviving mutants: in all three, host_op bit 0 stuck at 0 in u_track's read compare and a clock-gate enable in u_combine; in the base and revision B, u_ingest.store stuck at 1 in the even write enable; in revisions B and C, u_seq.pass_gated without its reset. Each is argued in the README to change nothing at the ports in legal use; none is proven so.

The own checks of each revision: xprop (no control output unknown after reset), the scan shift simulation through 8 chains (4,335, 4,342 and 4,344 flops), the clock-tree check (insertion 2.620, 2.622 and 2.622 ns; flop skew 0.450, 0.452 and 0.454 ns; every SRAM clock 0.28 to 0.40 ns early), the targets check and the scan-chain check.

The record check compared nothing, since this run wrote runs/signoff.csv (14 figures for each configuration), and the lock check found no locked files beside the checkout.

Rehearsal r6a
-------------

Before run r6, revisions B and C were built from run r5's base database at commit f3400b8, whose ECO stage equals 3fbc3d9's, with ``make THREADS=8 eco1`` and ``make THREADS=8 eco2``, and each was signed off with ``signoff run ... -j 5 --record`` (revision C with 7 cores) and checked with ``make revision_checks``.

.. list-table::
   :header-rows: 1

   * - run r6a
     - revision B (ECO 1)
     - revision C (ECO 2)
   * - sign-off
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - cells added (sign-off's count, limit 150)
     - 124
     - 52
   * - cells moved (limit 200), removed, resized
     - 0, 17, 0
     - 0, 5, 0
   * - nets rerouted (sign-off's count)
     - 658
     - 378
   * - setup, slow corner; hold, fast corner
     - +0.122 ns; +0.040 ns
     - +0.121 ns; +0.040 ns
   * - electrical, equivalence, RTL comparison, frozen, DRC, LVS, antennas
     - pass
     - pass
   * - power (workload, typical), static IR drop
     - 42.1 mW, 0.11%
     - 42.1 mW, 0.11%
   * - mutants (all, control)
     - 93.3%, 90.0%
     - 96.7%, 90.0%
   * - own checks
     - all pass: xprop, scan shift through 8 chains of 4,342 flops, clock tree (2.622 ns insertion, 0.452 ns skew), targets, scan chains
     - all pass: xprop, scan shift through 8 chains of 4,344 flops, clock tree, targets, scan chains

The ECO stage's own counts (eco.rpt and the stage log):

.. list-table::
   :header-rows: 1

   * - run r6a
     - revision B
     - revision C
   * - cone cells as synthesized, after remapping
     - 126, 95
     - 36, 36 (the remapping found no fewer)
   * - enable-style gates, inverters at cut points
     - 2, 1
     - 0, 1
   * - new flops
     - 7
     - 2
   * - fanout buffers on new nets
     - 4
     - 0
   * - buffers for new loads on start nets near their limits
     - 7
     - 12
   * - repair_design buffers
     - 5
     - 0
   * - hold delay cells
     - 3
     - 1
   * - antenna diodes (not counted by sign-off)
     - 23
     - 25
   * - buffer chains kept at endpoints
     - 3
     - 1
   * - flow extraction after the stage: setup slow, hold fast
     - -0.070 ns, -0.017 ns (start: -0.067, -0.017)
     - -0.068 ns, -0.017 ns
   * - run time of the stage (both sessions, 8 threads)
     - 1,057 s
     - 893 s

Fixes to the ECO stage
----------------------

Run r5's revision B failed setup and electrical, and revision C's stage crashed. These changes came between run r5 and this run (commits 7bbaa6b and f3400b8), each against a cause read in the failing database:

- Revision C's crash (signal 11 in ``RepairAntennas::setDiodeLoc``) came in the session that had edited the netlist. Detailed routing and antenna repair now run in a second session from the globally routed database, as the base's routing stage does. A trial of revision C on run r5's revision B then passed its antenna rounds.
- ``reg_rdata[5]`` missed setup by 0.296 ns behind a unit-drive gate 550 um from its flop. The base had buffered that wire, and the stage had swept those buffers with the old cone. An endpoint that its old cone reached through buffers or delay cells of its own now keeps them, and the new cone drives the first.
- The stage's own check read +3.465 ns on that path. Reading the start's SPEF after the placement estimate drops the estimate of every net that the SPEF does not name, so the new nets counted no wire (seen on ``eco1_net111``: 0.10 pF estimated, 0.00 after the SPEF). The stage now uses the estimate alone.
- Fanout 10 on ``u_regs/addr_q`` and 9 on buffer copies came from new inputs joined to full nets. New inputs now take a buffered copy with room, new nets keep their nearest loads on the driver, and repair_design runs on the touched nets with every other net held dont_touch.
- 0.319 and 0.306 pF on ``pass_power[11]`` and ``wdata_q[6]`` came from new loads far from nets already long in the start. New loads on a start net whose extracted load or slew is above half its limit now hang off a buffer beside the driver.
- The buffers above cost cells, so the copied cones are mapped again on their own by ABC and kept when ABC's ``cec`` proves them equivalent with fewer cells (126 to 95 in revision B).
