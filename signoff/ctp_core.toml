include = "signoff/ctp_core.limits.toml"
design = "design.json"
patience = 4

# a layout study points build at its own folder (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/ctp_core/1_synth.v"
def = "$build/ctp_core/final.def"
gds = "$build/ctp_core/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctp_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctp_core_shift.sdc"]

# data ports keep their functional budgets while the chains shift
[[timing.port]]
name = ["tower_*"]
modes = ["shift"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["accept_*"]
modes = ["shift"]
input_ns = [0.1, 3.4]

[[timing.port]]
name = ["readout_*"]
modes = ["shift"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

# chains are idle in func, and timed at the readout port's budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

# crossings
[[crossing]]
scheme = "other"
from = ["u_ring.ring_commit"]
to = ["u_tile0.ring_commit", "u_tile1.ring_commit", "u_tile2.ring_commit", "u_tile3.ring_commit"]
reason = "each tile synchronizes ring_commit on clk inside, where the tile's own run checks the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_commit"]
reason = "a commit is pending; ctp_config synchronizes it on clk, and each tile on its own"

[[crossing]]
scheme = "qualified"
from = ["u_ring.top_config"]
reason = "tower masks and accept_enable, held still while ring_commit is high and copied once the synchronized ring_commit has settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_ack"]
reason = "every tile has switched; ctp_ring synchronizes it on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_capture"]
reason = "status counters captured before the acknowledgment rises and loaded into the status segment on the synchronized acknowledgment"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released by ctp_reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses ctp_reset_sync so that the reset ports control every reset pin during scan"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile0/scan_in[4]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement; the top's ring_clk chain is stitched in ahead of tile 0's ring_clk chain, so that tile pin is driven by the chain's last flip-flop in the layout and by scan_in[20] in the RTL, and with scan_en at 0 no tile register reads it"

# macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ctp_tile"
lef = "$build/ctp_tile/views/ctp_tile.lef"
gds = "$build/ctp_tile/final.gds"
lib = { slow = "$build/ctp_tile/views/ctp_tile_slow.lib", typical = "$build/ctp_tile/views/ctp_tile_typ.lib", fast = "$build/ctp_tile/views/ctp_tile_fast.lib" }

# The sign-off bench takes twelve runs at most, which design.json's fill, so the shift-mode run
# stands here, where it counts for coverage and mutants.
[[extra_bench]]
top = "ctp_tb"
files = ["tb/ctp_tb.sv"]
plusargs = ["+test=shift_mode"]

# coverage
[[coverage.exclude]]
module = "ctp_config"
text = ["if (!commit_sync) begin"]
reason = "ring_commit falls only at the status load, which needs the acknowledgment of the ACK state, or with the core reset, which resets this state machine at the same time, so SETTLE and ARMED never see it fall"
