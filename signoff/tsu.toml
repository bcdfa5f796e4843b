# tsu sign-off, functional power virus
include = ["signoff/tsu_common.toml"]

[power]
workload = "test=virus,seed=1"
