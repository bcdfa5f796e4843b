# tsu sign-off, functional power virus
include = ["signoff/tsu_common.toml"]

[power]
workload = "test=virus,seed=1"

[vars]
tile_run = "build/signoff/tsu_tile"

# The chain map per phase, one row a chain (scan-in and scan-out ports,
# level, length, first and last register, tree changes with their lockup
# latches), committed in doc/chain_maps and equal to the one traced on this
# build's final netlists (make own-chain-summaries)
[[rebuilt]]
committed = "doc/chain_maps/chain_summary_phase*.csv"
built = "build/own/chain_maps/chain_summary_phase*.csv"
