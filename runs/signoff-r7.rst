Run r7, the release run of release 1.2
======================================

Run r7 is one ``make THREADS=8 signoff`` in an empty checkout of commit c51bf52, with nothing built or pulled before it, followed by ``make THREADS=8 handoff`` in the same checkout. The checkout sat beside the locked files, as the working checkout does, so the lock check compared them, and the run was made without ``--record``, so the record check compared its figures with runs/signoff.csv. The build folder was a link to an empty folder outside the checkout.

Commit c51bf52 differs from run r6's commit 3fbc3d9 in the bench (a LANES = 1 build that only ``make bench_lanes1`` sets, and a cases folder plusarg with the old folder as default), the LANES = 1 cases, the hand-off views and their read-back, the proofs and documents. No stage script or setting that the base or the ECO stages read changed.

Results
-------

``make signoff`` started at 03:48 and ended at 06:40 UTC (2 h 51 min). The base reached its final database in 1 h 47 min of stage time: detailed routing 50 minutes, the routed repair 21, the trunk reroute 8 and the last SRAM clock stage 9. The base's sign-off (05:35 to 06:04) ran beside the two ECO stages (revision B 14 minutes, revision C 12 minutes, each in its two sessions), the revisions' sign-off runs took 31 and 30 minutes (to 06:21 and 06:34), and the own checks of all three came last. The machine ran the continuous-integration check and the proofs beside it for part of that time.

All three final databases are byte for byte those of run r6:

.. list-table::
   :header-rows: 1

   * - revision
     - 6_final.def, md5
     - 6_final.v, md5
   * - A (base)
     - 596f4a37f240365bf4792d4c9d4efac1
     - e528fc4423cfa59a4086bea230a36488
   * - B (ECO 1)
     - 095c7e3e30b47e32dc64be76e570af61
     - 0e07045d8a0373a9cebc5faa925c664e
   * - C (ECO 2)
     - 48d20c8f8359f94bae7c0ad73c6211d4
     - b59e49e6bc7cb457377551bf7b95598c

.. list-table::
   :header-rows: 1

   * - run r7
     - base (A)
     - revision B (ECO 1)
     - revision C (ECO 2)
   * - sign-off
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - lock, record
     - pass (2 items), pass (16 of 16 figures)
     - pass, pass (16 of 16)
     - pass, pass (16 of 16)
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
   * - insertion delay, flop skew
     - 2.620 ns, 0.450 ns
     - 2.622 ns, 0.452 ns
     - 2.622 ns, 0.454 ns
   * - power (workload, typical)
     - 42.0 mW
     - 42.1 mW
     - 42.1 mW
   * - mutants (all, control)
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - own checks (xprop, scan shift, clock tree, targets, scan chains)
     - all pass (4,335 flops shifted)
     - all pass (4,342)
     - all pass (4,344)

These are run r6's figures. The record check passed on all three, so runs/signoff.csv was not written again. The bench change moved no recorded figure: the workload run still gives 26,669 cycles.

Sign-off's mutant check leaves the same survivors as in run r6. They are now settled by proofs outside this run (formal/README.rst, README).

Hand-off
--------

``make handoff`` took 18 minutes. It wrote the views of all three revisions, the early models among them, and the read-back passed on each (build/checks/handoff, build/checks/eco1/handoff and build/checks/eco2/handoff):

    PASS hand-off read-back of build/flow/handoff: 0 failures
    PASS hand-off read-back of build/eco1/flow/handoff: 0 failures
    PASS hand-off read-back of build/eco2/flow/handoff: 0 failures

At every corner four instances linked with every pin on a net and both supplies joined, and they were placed on a 5,450.40 x 3,771.00 um die without overlap. The abstract's 352 pin rectangles match the GDS's pin shapes (153 labelled, and 199 supply stripes matched by layer and box, since the GDS labels each supply once), the LEF size is the GDS outline, and every metal of the GDS lies inside the obstructions and pins of its layer. The model against the routed netlist, worst difference (model less netlist) of each kind, with the tolerance of 2% or 10 ps (1 fF):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (88 arcs)
     - hold (85)
     - latest clock-to-output (60)
     - earliest clock-to-output (60)
     - input capacitance (91)
   * - slow
     - 0.0 ps
     - 0.0 ps
     - -4.8 ps (reg_rdata[25])
     - -4.3 ps (reg_rdata[25])
     - -0.1 fF
   * - fast
     - 0.0 ps
     - 0.0 ps
     - -4.5 ps
     - -4.0 ps
     - +0.1 fF
   * - typ
     - 0.0 ps
     - 0.0 ps
     - -4.7 ps
     - -4.0 ps
     - +0.1 fF

Revisions B and C gave the same figures to 0.1 ps and 0.1 fF. Before the early models existed, the same comparison on run r6's base views failed on the earliest clock-to-output: the writer's single table was up to 76 ps late at the slow corner (scan_out[6], 3.856 against 3.780 ns) and about 30 ps late at the fast corner on llr_data and reg_rdata, which would have hidden hold misses at the top. That finding is why each corner now has an early model.

Metal density over the outline, the same in all three revisions to 0.1 point: Metal1 23.1%, Metal2 18.8%, Metal3 20.3%, Metal4 20.3%, Metal5 7.0% (7.1% in B and C), TopMetal1 5.7%, TopMetal2 empty. The kit's global minimum is 35% on Metal1 to Metal5 and 25% on the top metals, and the GDS carries no fill, so the chip's fill step must cover the block (doc/integration.rst).

``make handoff_tamper``, run in the same checkout after ``make handoff``, copied revision A's views, took the setup arc of frame_strobe out of the slow model and moved the clk pin by 0.48 um in the abstract, and ran the read-back on the copy at the slow corner. It failed, as it must, and printed:

    FAIL hand-off read-back of build/checks/handoff_tamper/views: 3 failures
    FAIL slow: the model has no setup arc of frame_strobe against clk
    FAIL abstract pin clk on Metal2 at (60.38, 0.0, 60.58, 1.0) has no such pin shape in the GDS
    FAIL GDS pin shape clk on Metal2 at (59.9, 0.0, 60.1, 1.0) is not in the abstract

Not run or not checked
----------------------

- The proofs (``make proofs_ingest_track``, ``make proofs_combine_seq``) are not part of ``make signoff``. They passed in the working checkout at commit 2e9f76c and later, on the same RTL.
- Sign-off does not judge the hand-off views; the read-back above is the project's own check of them.
