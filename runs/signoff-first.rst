First whole sign-off run
========================

Run r1 finished its detailed route on a second attempt (flow settings of commit 22fa64c, RTL of 641d097): 54 minutes on 8 threads, one Metal3 spacing marker left between chan_clk and smp_valid at the west edge, and 18 antenna nets after one repair round. Fill, the GDS and the netlist followed. Its own final report stopped with a segmentation fault in OpenSTA when the shift constraints were read into the func session, so the flow now reports each mode in a session of its own.

We ran the whole sign-off command on that GDS (``signoff run signoff/ulr_rx.toml``, both modes, every corner). The verdict was SIGNOFF FAIL, with 16 checks passed.

::

   PASS  placement, macros, grid, routing, lvs, corners, clocks, sdc, constrained, exceptions
   FAIL  drc          428 of '5.16. M1.b: Min. Metal1 space or notch: 0.18um' at (1734.27, ...)
   FAIL  antenna      18 nets break an antenna rule (ratio up to 241 against 200)
   FAIL  slack        setup/func/slow -0.590 ns, u_combine capture to u_combine/req_wdata[53]
                      hold/func/slow -0.183 ns, g_lane1.u_lane1/wr_data[23] to u_bank_o0 B_DIN[23]
                      hold/shift/slow -1.026 ns, u_fifo.wr_gray[2] to the clk-side synchronizer
                      removal/shift/fast -0.051 ns, rst_n to u_rst_sync.stage1
   FAIL  electrical   56 scan-input pins over the slew limit at the slow corner (2.84 ns against 2.51),
                      39 outputs over 300 fF, SRAM address pins over their slew limit at typ and fast
   ERROR rtl, structure, equiv, crossings, power, ir, gatesim (final netlist)
                      Cannot add cell `\clk_feed016489' because a signal with the same name was already created

Causes and fixes, in the order found:

- The clock feed buffers were inserted with a net name equal to a later buffer's instance name, so the written netlist could not be read back, and every check on the final netlist stopped. The same clash dropped the parasitics of 13 clock nets in the SPEF, which made the feed look faster than it is. The clock tree script now gives every net it creates its own ``_net`` suffix (commit 3eb6712), and the database of run r2 has no net named like an instance.
- M1.b: every marker lies on one vertical line at x = 1734.27. Rows ended exactly on the left side of the east macro column, so their Metal1 rails stopped 0.06 um from the SRAMs' edge-cell Metal1. Cutting the rows a micron short (commit af7061c, run r3) made hold repair at global route legalize the whole design once per buffer, and r3 was stopped after 45 minutes in that step. The final stage now trims the Metal1 rails of such rows a micron short of the macro's side instead, which leaves placement and routing as they were (commit 3fc8793).
- Shift mode: both resets are held inactive by case analysis, as the tester holds them, and hold is not checked between the two scan clocks, whose paths end on deselected functional inputs (commits 3eb6712 and fbfafd1).
- Setup, hold and electrical misses after routing: the flow repaired only up to global route. A new stage repairs the routed design on extracted parasitics, with the slow and fast corners scaled by the rules' 12% spread as the sign-off extraction does, and reroutes only the touched nets (commit fbfafd1). On r1's routed database it moved the slow corner from -0.709 to -0.109 ns of setup and hold from -0.229 to +0.110 ns (slow) and -0.120 to +0.051 ns (fast) before the reroute.
- The gate-level runs of the synthesized netlist failed the workload run with one LLR off by 2 (demap of user 0 pair 5). This was the bench of the r1 worktree, which predates the bench fix of 1e44c9a (one simulator converted ``$realtime`` to an integer before scaling it). With the current bench the same netlist passes the workload run with random initial state and seeds 1 to 3.
- The run has no row in runs/signoff.csv yet, so its record check fails until a run is recorded.

DRC apart from M1.b, LVS, routing, the clock tree and the power grid passed on this first layout. Power, IR drop, equivalence and crossings on the final netlist did not run.
