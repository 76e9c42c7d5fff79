Run r10, the release run of release 1.3
=======================================

Run r10 is one ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` in an empty checkout of commit a0c47ce, with nothing built or pulled before it, followed by ``make THREADS=8 handoff`` in the same checkout. The checkout sat beside the locked files, as the working checkout does, so the lock check compared them. With ``--record`` each run wrote its figures to runs/signoff.csv instead of comparing them, so the record check reads N/A; the file came out byte for byte as committed. The build folder was a link to an empty folder outside the checkout.

Commit a0c47ce holds the repaired RTL of runs r9 and r9b, the flow scripts of the base's stages as run r9 ran them, the routed ECO stage of run r9's second pass, the ECO stage of run r9b, and the corrected document hunks of both ECO patches (their RTL hunks and bench patches are byte for byte those of run r9b).

Results
-------

``make signoff`` started at 01:01 and ended at 05:09 UTC (4 h 8 min). The base reached its final database at 03:15 (2 h 14 min): detailed routing 3,234 s, the routed repair 1,501 s, the trunk reroute 748 s, the SRAM clock stage 467 s and the routed ECO 1,081 s. The base's sign-off ran from 03:19 to 03:55. Revision B's ECO stage took 137 s and its routing session 1,363 s, revision C's 154 s and 1,363 s; their sign-off runs ended at 04:25 and 05:05. The own checks of all three ran last. The continuous-integration check and the mutant proofs ran beside the run's first hour.

All three final databases are byte for byte those of runs r9 and r9b, and so is the base's layout picture:

.. list-table::
   :header-rows: 1

   * - revision
     - 6_final.def, md5
     - 6_final.v, md5
   * - A (base)
     - 106f97a8007d9c1962c87bd2acda4592
     - 1684bad78c629088ddbd41d2f6f3dc15
   * - B (ECO 1)
     - 21d3a1701cd55e387cb492ce69c50d28
     - 076443276465f3546411daf458453d9d
   * - C (ECO 2)
     - e80ef4df4c6491fdca2c0b971655fd28
     - ec226d42703c1533813a942102a78439

.. list-table::
   :header-rows: 1

   * - run r10
     - base (A)
     - revision B (ECO 1)
     - revision C (ECO 2)
   * - sign-off
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - not applicable
     - frozen, rebuilt, levels, faults, record
     - rebuilt, levels, faults, record
     - rebuilt, levels, faults, record
   * - lock
     - pass (0 of 70 locked files missing or changed)
     - pass
     - pass
   * - setup, slow corner
     - +0.064 ns (u_combine/addend_im[1] to acc_im[31])
     - +0.062 ns (same path)
     - +0.060 ns
   * - hold, fast corner, both modes
     - +0.038 ns (u_combine/grid_wdata[57] to u_grid2 A_DIN[57])
     - +0.038 ns (same path)
     - +0.039 ns
   * - pins over slew, capacitance, fanout
     - 0, 0, 0 at every corner and mode
     - 0, 0, 0
     - 0, 0, 0
   * - cells added, moved, removed, resized (against the start)
     -
     - 131 (and 14 antenna diodes), 1, 17, 8
     - 60 (and 18 antenna diodes), 11, 6, 14
   * - frozen (ports, pins, pin order, outline, clock tree)
     -
     - 0 changes
     - 0 changes
   * - standard cells without fill
     - 46,666 (1,507 clock, 230 hold, 681 antenna)
     - 46,794 (695 antenna)
     - 46,866 (713 antenna)
   * - power (workload, typical)
     - 42.66 mW
     - 42.71 mW
     - 42.74 mW
   * - static IR drop, VDD and VSS
     - 0.097%, 0.078%
     - 0.097%, 0.078%
     - 0.097%, 0.077%
   * - bench
     - 16 of 16 items, 40 s
     - 16 of 16, 181 s
     - 16 of 16, 160 s
   * - coverage, lines and branches
     - 99.4%, 98.8%
     - 99.4%, 98.8%
     - 99.4%, 98.8%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - four-state simulation (xprop)
     - pass
     - pass
     - pass
   * - scan shift
     - pass, 8 chains, 4,777 flops
     - pass, 8 chains, 4,784 flops
     - pass, 8 chains, 4,786 flops
   * - clock tree: insertion, flop skew, SRAM clock offsets
     - 2.417 ns, 0.298 ns, 0.301 to 0.418 ns
     - 2.419 ns, 0.298 ns, 0.301 to 0.418 ns
     - 2.421 ns, 0.298 ns, 0.303 to 0.419 ns
   * - targets: turnaround, symbol time, final utilization
     - 5 cycles, 26,669 cycles, 50.48%
     - 5 cycles, 26,669 cycles, 50.52%
     - 5 cycles, 26,669 cycles, 50.54%
   * - scan chains (check_scan)
     - pass, 4,777 of 4,777 flops in chains
     - pass, 4,784 of 4,784
     - pass, 4,786 of 4,786

The bench items of the revisions ran while the revisions' ECO stages and the base's sign-off shared the machine, so their 160 to 181 s say nothing of the bench on a quiet machine.

The mutants that survived sign-off's draw, each proven equal at its module's outputs outside this run (formal/README.rst):

- base: u_ingest.store stuck at 1 in the even write enable, host_op bit 0 stuck at 0 in u_track's read compare, and ``|capture_tag`` inverted in u_combine's clock-gate enable;
- revision B: the same three and u_seq.pass_gated without its reset;
- revision C: host_op bit 0, u_track.u_cordic.busy without its reset, u_seq.pass_gated and ``|capture_tag``.

ulr_cordic.sv, ulr_track.sv, ulr_combine.sv and ulr_ingest.sv are the same files in all three revisions (no ECO patch touches them), so each proof's RTL is that of every revision in which its mutant survived here. The proofs (``make proofs_ingest_track``, ``make proofs_combine_seq``) passed on the RTL of commit a0c47ce in the working checkout, beside this run, in 320 s.

Hand-off
--------

``make handoff`` wrote the views of all three revisions (LEF, Liberty of each corner with its early model, netlist, SPEF of each corner, SDC of each mode) in 365 s of stage time, and then read them back, about 7 minutes a revision. The first read-back passed on the base and on revision B and failed on revision C::

    FAIL hand-off read-back of build/eco2/flow/handoff: 2 failures
    FAIL top session at the slow corner stopped (see build/checks/eco2/handoff/top_slow.log)
      Error: handoff_top.tcl, 69 STA-1398

The three corners' top sessions run side by side, and each wrote and read the same chip_top.v, so the slow session read that file while another session was rewriting it ("chip_top is not a verilog module"). The views were not at fault. Commit 8ada82d gives each corner its own file; the checkout was brought to it and ``make THREADS=8 handoff`` ran again, which kept the views by their stamps and repeated only the read-back:

    PASS hand-off read-back of build/flow/handoff: 0 failures
    PASS hand-off read-back of build/eco1/flow/handoff: 0 failures
    PASS hand-off read-back of build/eco2/flow/handoff: 0 failures

At every corner the models matched the routed netlist with its SPEF to within 3.8 ps on the clock-to-output arcs (reg_rdata[20], model earlier), 0.0 ps on setup and hold (88 and 85 arcs) and 0.1 fF on input capacitance (91 pins), the same in all three revisions to 0.1 ps. The abstract's 352 pin rectangles matched the GDS (153 labelled pin shapes and 199 supply shapes). Metal density over the outline: Metal1 23.5%, Metal2 19.2%, Metal3 21.1%, Metal4 21.1% (21.2% in C), Metal5 7.6% (7.7% in C), TopMetal1 5.7%, TopMetal2 empty; the GDS carries no fill, so the chip's fill step must cover the block (doc/integration.rst).

``make handoff_tamper``, run in the same checkout after it, copied the base's views, took the setup arc of frame_strobe out of the slow model and moved the clk pin by 0.48 um in the abstract, and ran the read-back on the copy at the slow corner. It failed, as it must:

    FAIL hand-off read-back of build/checks/handoff_tamper/views: 3 failures
    FAIL slow: the model has no setup arc of frame_strobe against clk
    FAIL abstract pin clk on Metal2 at (60.38, 0.0, 60.58, 1.0) has no such pin shape in the GDS
    FAIL GDS pin shape clk on Metal2 at (59.9, 0.0, 60.1, 1.0) is not in the abstract

Not run or not checked
----------------------

- The proofs are not part of ``make signoff``; they ran beside it, as above.
- Sign-off does not judge the hand-off views; the read-back above is the project's own check of them.
- The compact derivative is not part of this run. Its last run, cp3, is in the README's open items.
