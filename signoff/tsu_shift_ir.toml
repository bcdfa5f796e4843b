# tsu power and IR drop in scan shift
include = ["signoff/tsu_common.toml"]

[power]
workload = "test=shift_power,seed=7"
mode = "shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
# Each tile draws its own scan-shift power, 6.69 mW from the tile's run of
# signoff/tsu_tile_shift_ir.toml on the same tile (bench, power and IR only,
# so the tool does not take it as the tile's run)
macro_mw.tsu_tile = 6.69

[vars]
tile_run = "build/signoff/tsu_tile_shift_ir"
