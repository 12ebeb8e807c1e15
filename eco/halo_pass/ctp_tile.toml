include = "signoff/ctp_tile.limits.toml"
name = "ctp_tile-halo_pass"
design = "$eco/design.json"
patience = 2

[vars]
eco = "build/eco/halo_pass"

[files]
synth = "$eco/1_synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# metal-only: the base's cells in their places, fill included, and its pins and outline
[frozen]
start = "build/ctp_tile/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the change is made on spare cells and in the metal above them"

# own targets: no cell of the base added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
