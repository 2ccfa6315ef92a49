# Power of the workload's idle window, with every other setting of the released block
include = ["signoff/ifp.toml"]

[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
