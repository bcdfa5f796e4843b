# tsu_tile sign-off, functional power virus
include = ["signoff/tsu_tile_common.toml"]

[power]
workload = "test=virus,seed=1"
