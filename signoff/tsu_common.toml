# tsu sign-off settings, with the locked limits and the bump feed points
include = ["signoff/tsu.limits.toml", "flow/tsu/bumps.toml"]
design = "designs/tsu.json"
# The top holds eight tiles flat in its GDS and netlist: triple every tool's time-out
patience = 3

[files]
synth = "build/tsu/synth.v"
odb = "build/tsu/final.odb"
gds = "build/tsu/final.gds"

# Hardened tile, eight copies
[[macro]]
name = "tsu_tile"
lef = "build/tsu_tile/views/tsu_tile.lef"
gds = "build/tsu_tile/final.gds"
# Each copy draws the power of the tile's run of the same workload. The
# tile's scan-shift run judges only bench, power and IR, which the tool does
# not take as the tile's run, so the scan-shift configuration states that
# run's power in power.macro_mw.
report = "$tile_run/report.json"
lib = { slow = "build/tsu_tile/views/tsu_tile_slow.lib", typical = "build/tsu_tile/views/tsu_tile_typical.lib", fast = "build/tsu_tile/views/tsu_tile_fast.lib" }

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/tsu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tsu/capture.sdc"]

# Clock and reset ports, driven like the data ports
[[timing.port]]
name = ["clk", "ring_clk", "test_clk", "rst_n", "ring_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

# Scan ports, idle in functional mode, with the south-edge budget
[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_ns = [0.030, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The tester drives every port in shift and capture, with its 2 ns on each phase
[[timing.port]]
name = ["node*", "req*", "retire*", "hit*"]
modes = ["shift", "capture"]
input_ns = [0.030, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["spill*", "fill*", "ring_in*", "ring_out*"]
modes = ["shift", "capture"]
input_ns = [0.030, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Resets and the static test mode select
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the port, and each enters through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes both reset synchronizers run on phase 0, and the resets still enter only through them"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.gen_tile[*].tile_copy_n"]
to = ["u_tile*.rst_n"]
reason = "each tile takes its core reset copy on clk registers and, through its ring slave's synchronizer, on ring_clk registers, a crossing that the tile's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "the functional SDC cuts the scan inputs, since scan_en is low in functional mode and a tile's scan input then reaches only the unselected SI pin of its chain's first flop"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "scan_mode is static in every mode, and its synchronizer in shift_phase only orders the first phase edges"

# Lockup latches of the top's chains
[[allow]]
what = "latch"
names = ["lockup_chain*"]
reason = "each top chain that passes from one clock branch to another (the clk and ring_clk trees, and each tile column's branch of them) does so through a lockup latch on the launching flop's clock, which holds the shifted bit until the phase falls, 1.25 ns after the launching edge"

# Inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["hit_dist[0]", "hit_dist[1]", "hit_dist[2]", "hit_dist[3]", "hit_dist[4]", "hit_dist[5]", "hit_dist[6]", "hit_dist[7]", "hit_dist[8]", "hit_dist[9]", "hit_dist[10]", "hit_dist[11]", "hit_dist[12]", "hit_dist[13]", "hit_dist[14]", "hit_dist[15]"]
reason = "only the upper half of the FP32 hit distance is used, because keys and distances are compared as 16-bit numbers"

[[allow]]
what = "unread_input"
names = ["fill_data[96]", "fill_data[97]", "fill_data[98]", "fill_data[99]", "fill_data[100]", "fill_data[101]", "fill_data[102]", "fill_data[103]", "fill_data[104]", "fill_data[105]", "fill_data[106]", "fill_data[107]", "fill_data[108]", "fill_data[109]"]
reason = "these are the reserved bits of a fill flit, which the interface ignores when received"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's chains after placement, and the RTL ties their scan_out low"
