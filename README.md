# ulr_rx

ulr_rx is one carrier of an NB-IoT multi-user uplink receiver for a regenerative satellite payload. It separates up to 48 single-tone terminals on a 180 kHz carrier by successive interference cancellation in two correlate-and-cancel lanes, tracks each terminal's frequency, phase, timing and power from its reference symbols, combines repetitions into a block-floating-point grid and sends LLR pairs to the decoder on command. It is one flat block in IHP SG13G2 with 10 SRAM macros, clocked at 120 MHz.

![layout](doc/layout.png)

The picture is the routed GDS of run r2e (flow of commit e52cab9), drawn by flow/layout_picture.py: sample banks in the south and north rows, grid and tracking memories in the east column, the lanes and the rest of the logic in the band between them.

## Status

Not signed off. The full design runs from RTL to a routed, filled GDS with the flow in this repository, and the whole sign-off command has run on it in both modes at every corner (run r2e, recorded in runs/signoff.csv): 26 checks passed, among them setup and hold at every corner in both modes, DRC, LVS, equivalence, crossings, antennas, power and IR drop. Electrical limits on some SRAM data inputs and flop outputs, the RTL comparison of the final netlist, the flop skew and two SRAM clock offsets are open, each with its figure in `signoff/pending`. runs/ records every run and what each decided.

The figures below come from run r2e, built with the flow of commit e52cab9. Commit eb1fd1f later moved the routing capacity and the antenna loop into flow/routing.tcl without changing a command; no run has been made with it yet.

RTL freeze: the RTL is frozen at commit 641d097. Later RTL changes need a reason from a report, a review or a failing test. The outline (2,534.40 x 1,689.66 um core) is fixed with it.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 8.333 ns, WNS >= 0 | +0.251 ns (sign-off); +0.003 ns in the flow's own extraction | r2e |
| hold, slow, typical and fast corners | met | +0.037 ns worst, both modes (sign-off); -0.003 ns at the fast corner in the flow's own extraction | r2e |
| shift mode, 40 ns scan clocks | met | met at every corner (sign-off) | r2e |
| symbol time, LANES = 2 | 30,000 cycles at most | 26,669 cycles (bench, workload) | r2e sign-off bench |
| user turnaround | 9 cycles at most | 5 cycles (targets check) | r2e |
| one-cycle accumulators | phase and correlation accumulators in one cycle | every accumulator bit checked against one 8.333 ns cycle (targets check) | r2e |
| cells | about 32,000 | 34,076 after synthesis (4,231 flops, 40 clock gates); 43,499 placed without fill, of which 1,319 clock, 324 hold and 476 antenna cells | r2e |
| outline | 3:2 at 46% | 2,534.40 x 1,689.66 um core, 46.0% at sizing, 49.1% routed (cells and macros) | r2e |
| pin edges, clock entry | west, east, south, SW corner | as planned (targets and floorplan checks) | r2e |
| insertion delay | 3.0 ns at most | 2.892 ns largest (slow corner, late arrival, routed) | r2e, clock-tree check |
| flop skew | 0.6 ns at most | 0.647 ns (late arrivals), 0.604 ns (mid arrivals): missed | r2e, clock-tree check and flow report |
| SRAM clock offset | 0.25 to 0.45 ns early | 8 of 10 inside; u_grid3 0.238 ns and u_track_ram 0.243 ns: missed | r2e, clock-tree check |
| routing layers | signals on Metal1 to Metal5 | signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 and TopMetal1 | r2e |
| DRC, LVS | clean | clean (the kit's decks; fill density not checked) | r2e |
| static IR drop | 3% per rail | 0.11% of each rail, supplies ideal at every TopMetal1 pin shape | r2e |
| power | 30 to 50 mW expected | 41.5 mW on the workload run, typical corner | r2e |
| scan | full scan, 8 chains | 7 chains of 565 clk flops, 1 of 276 chan_clk flops; shift simulation passes | r2e |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 11 runs pass; 99.3% lines, 99.1% branches; 28 of 30 and 19 of 20 | r2e sign-off |

## Open items and known weaknesses

- Electrical: 9 SRAM data inputs exceed the macros' 0.595 ns slew limit at the slow corner (worst u_grid1 A_DIN[7] 0.707 ns) and 21 flop outputs exceed 300 fF (worst 337 fF). The routed repair's electrical passes leave them; the cause is not found yet.
- The sign-off RTL comparison of the final netlist (run r2b) leaves 173 registers unmatched (u_combine's grid request registers, u_demap's read registers, a few u_seq and FIFO registers) and one macro input (u_grid0 A_MEN). Synthesis recoded u_seq's two state machines (3 bits in the RTL, 6 in the netlist) and the grid enables carry different names on the two sides, and the registers fed from them stay unmatched. Equivalence of the final netlist with the synthesized one passes, and all 11 bench runs pass on the synthesized and final netlists from random starts. Synthesis without FSM recoding needs a full run of the flow and has not been tried.
- Flop skew (0.647 ns) and two SRAM clock offsets miss after routing. The planned repeated feed and H-tree to 8 taps are not built: the tree is the tool's tree from a repeated feed, with the ungated registers padded and the SRAMs on a branch of their own (doc/specification.rst, clock tree). The routed repair moves SRAMs back into their window, but its added delay buffers come out slower once routed than estimated.
- The routed repair (stage 5_3_repair) is the flow's last timing step; its setup margin at the slow corner is 0.003 ns in the flow's own extraction.
- Metal1 carries pin access and the rails only.
- Three mutants survive, each shown to change nothing at the ports in any legal use: u_ingest.store stuck at 1 in the even write enable, host_op bit 0 stuck at 0 in u_track's read compare, and a clock-gate enable in u_combine.
- The bench cannot set LANES, so LANES = 1 is covered by the model's self-checks only.
- The locked limits give a planned size of 64,000 cells where the requirements plan about 32,000 (pending row cells_limit).
- The hand-off views were built from run r2b with `make handoff` (llr_data clock-to-output 3.02 to 4.32 ns slow, 1.33 to 1.86 ns fast over the model's load range); no chip-level tool has read them yet.
- The IR figure feeds every TopMetal1 pin shape of each supply as an ideal source, so the chip's own share of the drop comes on top.

## Layout

- `doc/`: specification, interface (ports and registers), integration notes and design review.
- `rtl/`: SystemVerilog, one module per file. `LANES` (1 or 2, default 2) is the only parameter.
- `model/`: bit-accurate reference model, stimulus generator and the test-case generator.
- `tb/`, `tests/cases/`: the self-checking top-level testbench and its generated cases.
- `constraints/`: SDC for the func and shift modes.
- `flow/`: Yosys and OpenROAD scripts, one per stage, driven by the `Makefile`.
- `scripts/`: the project's own checks.
- `signoff/`: sign-off configuration and the pending list.
- `runs/`: run table and run records; `runs/signoff.csv` holds the recorded figures and is written by `signoff run --record`.

## Tools

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow needs yosys (with read_slang), openroad, verilator, iverilog, klayout and python3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test

    make ci

runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through detailed placement, the early sign-off run on the placed database and the floorplan check. `.ci/run` installs what is missing and calls it.

## Sign-off and hand-off

    make signoff

builds the design from the RTL to the GDS wherever a stage's inputs changed, runs `signoff run signoff/ulr_rx.toml` into `build/signoff/full`, and then the project's own checks: the four-state simulation (xprop), the scan shift simulation through every chain, the clock-tree check (insertion, skew and SRAM clock offset), the targets check (outline, utilization, pins, macros, routing layers, turnaround, symbol time, one-cycle accumulators) and the scan-chain check. It takes about three hours on 8 threads. `make handoff` writes the LEF, the Liberty models of each corner, the netlist, the SPEF of each corner and the SDC of each mode.
