# Power of the workload's busy window, with every other setting of the released block
include = ["signoff/ifp.toml"]

[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
