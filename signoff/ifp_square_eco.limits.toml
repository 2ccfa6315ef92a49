# Stangeria-IFP: the specification's limits for a metal-only change of the square derivative ifp_square.
# Every limit of ifp_square holds, its 1:1 outline included, which departs from ifp's 1.5:1;
# the change may touch only metal and vias.
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                   # ceiling: twice the planned 33,000 cells

[limits]
ir_drop_pct = 3                 # static drop per rail
size_ratio = 1.0                # with cells above, synthesis may give at most 66,000 logic cells

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 8.333              # crossings and asynchronous inputs: at most one clk_ref period

# Clocks: setup uncertainty 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = "clk_ref"
modes = ["full", "low", "shift"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_half"
modes = ["full", "low", "shift"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_core"
modes = ["full"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["low"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_fab"
modes = ["full", "low", "shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports: budgets by interface, counted from the mean clock arrival at the registers.
[[timing.port]]
name = "frm_*"                  # frame stream, west edge
modes = ["full", "low"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "spc_*"                  # spectrum stream, east edge
modes = ["full", "low"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ahb_*"                  # AHB-Lite, north edge
modes = ["full", "low"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq"                    # interrupt, north edge, with the register bus
modes = ["full", "low"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["full", "low", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: one interferogram per 2,400 core cycles.
[[goal]]
figure = "bench_core_cycles_per_interferogram"
max = 2400

# Outline: a square.
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 0.99
max = 1.01

# Outline at 53% utilization: the die area of ifp, square (1874.88 x 1874.88 um lies on the site and row grids).
[[goal]]
figure = "die_area_um2"
min = 3510000
max = 3516000

# Metal-only: base layers (cells and fill in their places), pins, pin order and outline as at the start.
[frozen]
keep = ["base_layers", "pins", "pin_order", "outline"]
