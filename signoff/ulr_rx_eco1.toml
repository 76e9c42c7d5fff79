include = "signoff/ulr_rx.limits.toml"
name = "ulr_rx-eco1"
design = "build/eco1/src/design.json"
patience = 4
# The tester drives both clock ports from one source in shift mode.
related_clocks = [["scan_chan_clk", "scan_clk"]]

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# ECO
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs/gate_field*", "u_seq/gate_shift*", "u_seq/pass_gated*"]
reason = "ECO 1 adds the gate field (u_regs), its copy taken with the symbol and the pass's gate flag (u_seq), each on an existing clock leaf"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 200

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ulr_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulr_rx.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "chan_rst_n"]
reason = "outside pins, asserted asynchronously and released through the two-stage reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo.wr_gray", "u_ingest.u_fifo.rd_gray"]
reason = "Gray pointers of the sample FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo.clear_done", "u_ingest.u_fifo.rd_cleared"]
reason = "clear handshake of the sample FIFO: clear_done, low from the chan_clk reset, enters clk as a synchronous clear of the read side, and the read side's rd_cleared returns to chan_clk, where the write side opens only after seeing it rise and fall"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo.g_word[*].word"]
to = ["u_ingest.fill_data"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"
