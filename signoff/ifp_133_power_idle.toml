# Power of the workload's idle window at the 133 MHz grade, with every other
# setting of the grade's level
include = ["signoff/ifp_133.toml"]

[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
