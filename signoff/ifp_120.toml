# The 120 MHz speed grade: its modes and its power goal, shared by the base
# layout, every metal-only change on it and the square derivative. The mode
# constraints read the clk_ref period from IFP_CLK_REF_PERIOD.

# Release 1.3's power target: 10% below release 1.2's 31.47 mW, same workload
[[goal]]
figure = "power_mw"
max = 28.3

[[mode]]
name = "full"
sdc = ["constraints/ifp_full.sdc"]
vars = { IFP_CLK_REF_PERIOD = "8.333" }

[[mode]]
name = "low"
sdc = ["constraints/ifp_low.sdc"]
vars = { IFP_CLK_REF_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/ifp_shift.sdc"]
vars = { IFP_CLK_REF_PERIOD = "8.333" }
