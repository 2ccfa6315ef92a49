# Flow settings of ifp, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

export DESIGN_NAME = ifp
export DESIGN_NICKNAME = ifp
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Synthesis
# The netlist comes from the project's own synthesis step, and the flow reads
# the constraints of mode full with the scan enable left free.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/ifp.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ifp_flow.sdc

# Corners, SRAM views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Floorplan
# Outline, macro places and pin places come from flow/floorplan.py, the
# square derivative's in a folder of its own.
# A metal-only change takes the settings of the layout it starts from.
BASE_VARIANT = $(or $(IFP_BASE_VARIANT),$(FLOW_VARIANT))
FLOORPLAN_OUT = $(WORK_HOME)/floorplan$(if $(filter square,$(BASE_VARIANT)),_square)
-include $(FLOORPLAN_OUT)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/post_macro_place.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/post_tapcell.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60

# Repairs keep 15% of each capacitance limit in hand, because sign-off
# extracts about 12% more capacitance than the flow's estimates.
export CAP_MARGIN = 15

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# Clock tree
# Leaves take at most 8 sinks, the fanout limit of the kit's cells. The tree
# options that bound skew are the tool's own and stand with its invocation.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Port budgets count from the tree's mean arrival, so timing is repaired only
# after the constraints are read again with the tree built. SDC_FILE is gone
# by then, so the hook gets the path under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)

# Hold into the SRAMs at the fast corner needs a margin of 0.1 ns
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# Fill cells without decap, because the decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(FLOW_DIR)/post_fillcell.tcl

# The 133 MHz grade
# The same netlist, floorplan, pins and grid, with the grade's clk_ref period
# from make GRADE=133. The POS read port's clock is taken one buffer earlier
# than its read registers' clock, and hold repair keeps 0.1 ns more at every
# SRAM input than elsewhere.
ifeq ($(BASE_VARIANT),grade_133)
ifeq ($(IFP_CLK_REF_PERIOD),)
$(error the grade's layout takes its clk_ref period from IFP_CLK_REF_PERIOD: run it with make GRADE=133)
endif
export IFP_ADVANCED_MACRO_CLOCKS = u_pos.u_gate_b.u_cell:u_pos.g_read_b.u_read.rdata*/CLK
export IFP_SRAM_HOLD_UNCERTAINTY = 0.15
endif

# The square derivative
# The same netlist in a square outline of the same area, with the
# arrangement and pin order of its own. Hold repair keeps 0.1 ns more at
# every SRAM input than elsewhere from the first run, as at the 133 MHz grade.
# The spare-cell cover counts the port pins as cells, because the north pins
# spread over the strip above CT0 and CAL0, where global placement leaves
# few cells, and the output buffers added there later lay 236 um from a module.
# It also keeps modules off the read strips: the module put on TW's strip was
# carried 137 um away by legalization, and TW's read registers were then
# 235 um from a module.
# The clk_ref pin drives one buffer beside it, so that the timing models'
# clk_ref arcs hold no RC of the pin's net. Of the sizes tried on one tree,
# sg13g2_buf_2 left mode low 10.1 ps from mode full in the duty-cycle
# stage's measure (9.8 ps without the buffer), sg13g2_buf_4 +12.1 ps, and
# sg13g2_buf_8 and sg13g2_buf_16 22.3 and 21.1 ps, with which mode low
# missed its duty-cycle limit. SRAM clock pins that come more than 0.5 ns
# (placement estimates, late arrivals) before the latest sink after the
# duty-cycle stage get a buffer more, so that the skew with the SRAM clock
# pins stays within its limit.
ifeq ($(BASE_VARIANT),square)
export IFP_SRAM_HOLD_UNCERTAINTY = 0.15
export IFP_SPARE_PORTS = 1
export IFP_SPARE_REGIONS = 1
export IFP_CLOCK_INPUT_BUFFER = sg13g2_buf_2
export IFP_MACRO_CLOCK_WINDOW = 0.50
endif
