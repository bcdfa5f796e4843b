# tsu power and IR drop in scan shift
include = ["signoff/tsu_common.toml"]

[power]
workload = "test=shift_power,seed=7"
mode = "shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
