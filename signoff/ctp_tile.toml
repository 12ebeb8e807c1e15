include = "signoff/ctp_tile.limits.toml"
design = "designs/ctp_tile.json"
patience = 2

[files]
synth = "build/ctp_tile/1_synth.v"
def = "build/ctp_tile/final.def"
gds = "build/ctp_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctp_tile_shift.sdc"]

# port budgets, with 60% of each period left to the top
[[timing.port]]
name = ["feed_*", "cfg_apply", "code_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]

# ring_commit, with 4.5 ns of the 7.5 ns crossing bound left to the top
[[timing.port]]
name = ["ring_commit"]
modes = ["func", "shift"]
input_ns = [0.1, 4.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.1, 30.0]
output_ns = [0.0, 30.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["ring_commit"]
reason = "a commit is pending; synchronized on clk by ctp_sync"

[[crossing]]
scheme = "other"
from = ["u_ring.segment"]
reason = "program and thresholds, held still while ring_commit is high; the shadow copies them, and the column control registers decode word 0 of them, only at a switch, which follows from the synchronized ring_commit (pending, armed)"

# structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's resets are released at the top, so the tile has no reset synchronizer for test_mode to bypass; the port stays so that every level has the same test interface"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"
