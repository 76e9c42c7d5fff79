# ulr_rx

ulr_rx is one carrier of an NB-IoT multi-user uplink receiver for a regenerative satellite payload. It separates up to 48 single-tone terminals on a 180 kHz carrier by successive interference cancellation in two correlate-and-cancel lanes, tracks each terminal's frequency, phase, timing and power from its reference symbols, combines repetitions into a block-floating-point grid and sends LLR pairs to the decoder on command. It is one flat block in IHP SG13G2 with 10 SRAM macros, clocked at 120 MHz.

![layout](doc/layout.png)

The picture is the routed GDS of run r2b (flow of commit 3fc8793), drawn by flow/layout_picture.py: sample banks in the south and north rows, grid and tracking memories in the east column, the lanes and the rest of the logic in the band between them.

## Status

Not signed off. The full design runs from RTL to a routed, filled GDS with the flow in this repository, and the whole sign-off command has run on it in both modes at every corner (run r2b). It passed lock, design, size, structure, equivalence, crossings, placement, macros, the power grid, routing, antennas, DRC, LVS, parasitics, corners, clocks, SDC, constrained, exceptions, bench, coverage and mutants. It failed setup at the slow corner, electrical limits on some SRAM inputs and capture outputs, the RTL comparison of the final netlist, and the record. Power, IR drop and the final netlist's gate-level runs first stopped on a bench check that was wrong for a stitched netlist; with that check removed they pass on the same database. Every open item stands in `signoff/pending` with its figure, and runs/signoff-r2b.rst records the run.

RTL freeze: the RTL is frozen at commit 641d097. Later RTL changes need a reason from a report, a review or a failing test. The outline (2,534.40 x 1,689.66 um core) is fixed with it.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 8.333 ns, WNS >= 0 | -0.357 ns, 17 endpoints (sign-off); -0.600 ns in the flow's own extraction | r2b |
| hold, slow, typical and fast corners | met | met at every corner and in both modes (sign-off) | r2b |
| shift mode, 40 ns scan clocks | met | met at every corner (sign-off) | r2b |
| symbol time, LANES = 2 | 30,000 cycles at most | 26,669 cycles (bench, workload) | r2b sign-off bench |
| user turnaround | 9 cycles at most | 5 cycles (targets check) | r2b |
| cells | about 32,000 | 34,076 after synthesis (4,231 flops, 40 clock gates); 43,438 placed without fill, of which 1,319 clock, 322 hold and 453 antenna cells | r2b |
| outline | 3:2 at 46% | 2,534.40 x 1,689.66 um core, 46.0% at sizing, 49.0% routed (cells and macros) | r2b |
| pin edges, clock entry | west, east, south, SW corner | as planned (floorplan check) | r2b |
| insertion delay | 3.0 ns at most | 2.897 ns largest (slow corner, late arrival, routed) | r2b, clock-tree check |
| flop skew | 0.6 ns at most | 0.651 ns (late arrivals), 0.609 ns (mid arrivals): missed | r2b, clock-tree check and flow report |
| SRAM clock offset | 0.25 to 0.45 ns early | 9 of 10 inside; u_grid3 0.230 ns: missed | r2b, clock-tree check |
| routing layers | signals on Metal1 to Metal5 | Metal2 to Metal5 for signals, grid on Metal1 rails, Metal5 and TopMetal1 | r2b |
| DRC, LVS | clean | clean (the kit's decks in sign-off; fill density not checked) | r2b |
| static IR drop | 3% per rail | 0.107% (VDD), 0.111% (VSS), supplies ideal at every TopMetal1 pin shape | r2b, sign-off at 65f613e |
| power | 30 to 50 mW expected | 41.4 mW on the workload run, typical corner | r2b, sign-off at 65f613e |
| scan | full scan, 8 chains | 7 chains of 565 clk flops, 1 of 276 chan_clk flops; shift simulation passes | r2b |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 11 runs pass; 99.3% lines, 99.1% branches; 28 of 30 and 19 of 20 | r2b sign-off |

## Open items and known weaknesses

- Setup at the slow corner misses on u_regs' address decode and a few u_combine paths. The repair on the routed design (stage 5_3_repair) meets timing on its estimates, but the reroute of the changed nets costs more than estimated. Commit 4a13cf7 keeps the weakest buffers out of that repair; its run (r2d) had not finished its sign-off at the time of writing.
- The sign-off RTL comparison of the final netlist leaves 173 registers unmatched (u_combine's grid request registers, u_demap's read registers, a few u_seq and FIFO registers) and one macro input (u_grid0 A_MEN). Synthesis recoded u_seq's two state machines (3 bits in the RTL, 6 in the netlist) and the grid enables carry different names on the two sides, and the registers fed from them stay unmatched. Equivalence of the final netlist with the synthesized one passes, and all 11 bench runs pass on the synthesized and final netlists from random starts. Synthesis without FSM recoding needs a full run of the flow and has not been tried.
- Electrical: some SRAM data inputs exceed the macros' 0.595 ns slew limit at the slow corner (worst 0.694 ns) and some capture outputs exceed 300 fF (worst 343 fF).
- Flop skew (0.651 ns) and one SRAM clock offset (u_grid3) miss after routing. The planned repeated feed and H-tree to 8 taps are not built: the tree is the tool's tree from a repeated feed, with the ungated registers padded and the SRAMs on a branch of their own.
- Metal1 carries pin access and the rails only.
- Three mutants survive, each shown to change nothing at the ports in any legal use: u_ingest.store stuck at 1 in the even write enable, host_op bit 0 stuck at 0 in u_track's read compare, and a clock-gate enable in u_combine.
- The bench cannot set LANES, so LANES = 1 is covered by the model's self-checks only.
- The locked limits give a planned size of 64,000 cells where the requirements plan about 32,000 (pending row cells_limit).
- The hand-off views were built from r2b with `make handoff` (llr_data clock-to-output 3.02 to 4.32 ns slow, 1.33 to 1.86 ns fast over the model's load range); no chip-level tool has read them yet.

## Layout

- `doc/`: specification, interface (ports and registers), integration notes and design review.
- `rtl/`: SystemVerilog, one module per file. `LANES` (1 or 2, default 2) is the only parameter.
- `model/`: bit-accurate reference model, stimulus generator and the test-case generator.
- `tb/`, `tests/cases/`: the self-checking top-level testbench and its generated cases.
- `constraints/`: SDC for the func and shift modes.
- `flow/`: Yosys and OpenROAD scripts, one per stage, driven by the `Makefile`.
- `scripts/`: the project's own checks.
- `signoff/`: sign-off configuration and the pending list.
- `runs/`: run table and run records.

## Tools

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow needs yosys (with read_slang), openroad, verilator, iverilog, klayout and python3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test

    make ci

runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through detailed placement, the early sign-off run on the placed database and the floorplan check. `.ci/run` installs what is missing and calls it.

## Sign-off and hand-off

    make signoff

builds the design from the RTL to the GDS wherever a stage's inputs changed, runs `signoff run signoff/ulr_rx.toml` into `build/signoff/full`, and then the project's own checks: the four-state simulation (xprop), the scan shift simulation through every chain, the clock-tree check (insertion, skew and SRAM clock offset), the targets check (outline, utilization, pins, macros, routing layers, turnaround, symbol time, one-cycle accumulators) and the scan-chain check. It takes about three hours on 8 threads. `make handoff` writes the LEF, the Liberty models of each corner, the netlist, the SPEF of each corner and the SDC of each mode.
