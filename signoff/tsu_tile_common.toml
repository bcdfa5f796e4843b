# tsu_tile sign-off settings
include = "signoff/tsu_tile.limits.toml"
design = "designs/tsu_tile.json"

[files]
synth = "build/tsu_tile/synth.v"
odb = "build/tsu_tile/final.odb"
gds = "build/tsu_tile/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/tsu_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tsu_tile/capture.sdc"]

# Pin budgets, derived from the top's side of each pin in the tile's core pin constraints
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.020, 2.5]
output_ns = [-0.050, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["ring_*"]
modes = ["shift", "capture"]
input_ns = [0.020, 4.375]
output_ns = [-0.050, 4.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.020, 0.6]
output_ns = [-0.050, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.020, 2.2]
output_ns = [-0.050, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.250]
output_ns = [-0.050, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.020, 4.0]
output_ns = [-0.050, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

# Crossings between clk and ring_clk, all in ring_slave
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring_slave/u_sync_core_reset/*"]
modes = ["func"]
reason = "the core reset, synchronous to clk, is synchronized into the ring domain so that ring accesses wait for the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_slave/threshold_toggle", "u_ring_slave/clear_toggle", "u_ring_slave/status_seen"]
reason = "toggle handshakes from the ring domain into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_slave/threshold_seen", "u_ring_slave/clear_seen", "u_ring_slave/status_toggle"]
reason = "toggle handshakes from the core domain into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave/threshold_send", "u_ring_slave/clear_send", "u_ring_slave/status_snapshot", "u_ring_slave/node_count_snapshot"]
reason = "each holds still from its toggle until the other side has acknowledged it, and is taken only when the synchronized toggle changes"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "the top ties tile_id to the tile number"

# Slot fields are 4 bits wide for any RAYS up to 10
[[allow]]
what = "constant_output"
names = ["req_slot[3]", "retire_slot[3]"]
reason = "with RAYS at 8 every slot number fits in bits 2 to 0, so bit 3 of an outgoing slot is always 0"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement, and the RTL ties scan_out low"
