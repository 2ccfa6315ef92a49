# Power of the workload's busy window at the 133 MHz grade, with every other
# setting of the grade's level. The grade has no power goal.
include = ["signoff/ifp_133.toml"]

[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
