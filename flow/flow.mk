# Layout flow of ifp through global placement

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
PLACED_DEF ?= $(FLOW_RESULTS)/3_5_place_dp.def
# Scratch files of the checks, apart for each level
CHECK_OUT = $(FLOW_WORK)$(if $(LEVEL_SUFFIX),/checks$(LEVEL_SUFFIX))

# The flow's own make file runs its stages one at a time: its side files
# (such as 2_1_floorplan.sdc) have no rules of their own, so a parallel make
# asks for them before they exist.
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  OPENROAD_EXE=$(PNR_EXE) CTS_ARGS="$(PNR_CTS_ARGS)"

.PHONY: eco-picture synth floorplan place cts grt route finish check-constraints check-floorplan check-port-buffers check-clock clock-trace mode-timing picture layout-picture early flow-ci

synth: $(FLOW_WORK)/synth/ifp.v

# Outline, macros and pins
$(FLOORPLAN_DIR)/floorplan.mk: flow/floorplan.py $(ARRANGEMENT) $(PIN_ORDER) $(FLOW_WORK)/synth/ifp.v
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_WORK)/synth/ifp.v --arrangement $(ARRANGEMENT) --pins $(PIN_ORDER) --out $(@D)

floorplan: $(FLOORPLAN_DIR)/floorplan.mk
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) floorplan

place: $(FLOORPLAN_DIR)/floorplan.mk
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) place

# Clock tree, global and detailed routing, fill and GDS
cts grt route finish: $(FLOORPLAN_DIR)/floorplan.mk
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) $@

# Every mode's constraints on the placed design
check-constraints:
	mkdir -p $(CHECK_OUT)
	for mode in full low shift; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	  SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)" \
	  CHECK_DEF=$(PLACED_DEF) CHECK_SDC=constraints/ifp_$$mode.sdc \
	  $(PNR_EXE) -exit flow/check_constraints.tcl > $(CHECK_OUT)/check_$$mode.log 2>&1 \
	    || { tail -20 $(CHECK_OUT)/check_$$mode.log; exit 1; }; \
	  grep "^constraints:" $(CHECK_OUT)/check_$$mode.log; \
	done

# Floorplan, scan and spare-cell targets, then the floorplan generator on an
# arrangement whose macros overlap, and the same check on a copy with TW
# turned by 90 degrees and on one without spare module 7, each of which must
# be refused
LAYOUT_CHECK = $(PYTHON) flow/check_layout.py --pins $(PIN_ORDER) --config flow/config.mk \
  --fastroute flow/fastroute.tcl --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(SRAM_LEFS))

check-floorplan:
	mkdir -p $(CHECK_OUT)
	$(LAYOUT_CHECK) --def $(PLACED_DEF)
	if $(PYTHON) flow/floorplan.py --netlist $(FLOW_WORK)/synth/ifp.v --arrangement tests/cases/floorplan/tw_on_corners.arrangement.toml \
	    --pins flow/ifp.pins --out $(CHECK_OUT)/overlap > $(CHECK_OUT)/overlap.log 2>&1; then \
	  echo "check-floorplan: an arrangement with overlapping macros was not refused"; exit 1; \
	else \
	  grep "overlap" $(CHECK_OUT)/overlap.log; echo "check-floorplan: the overlapping arrangement was refused, as it must be"; \
	fi
	sed -E 's/^(\s*- u_tw\.u_macro .* FIXED \( [0-9]+ [0-9]+ \)) \w+ ;/\1 W ;/' $(PLACED_DEF) > $(CHECK_OUT)/turned.def
	if $(LAYOUT_CHECK) --def $(CHECK_OUT)/turned.def; then \
	  echo "check-floorplan: a turned macro was not refused"; exit 1; \
	else \
	  echo "check-floorplan: the turned macro was refused, as it must be"; \
	fi
	grep -v -E '^\s*- spare_7_\w+ ' $(PLACED_DEF) > $(CHECK_OUT)/spareless.def
	if $(LAYOUT_CHECK) --def $(CHECK_OUT)/spareless.def > $(CHECK_OUT)/spareless.log; then \
	  echo "check-floorplan: a missing spare module was not refused"; exit 1; \
	else \
	  grep "FAIL spares" $(CHECK_OUT)/spareless.log; echo "check-floorplan: the missing spare module was refused, as it must be"; \
	fi

# Output port buffers of the routed block, found by the ports that they
# drive, then the same check on a copy whose first scan output buffer is an
# inverter, which it must refuse
PORT_DEF ?= $(FLOW_RESULTS)/6_final.def

check-port-buffers:
	mkdir -p $(CHECK_OUT)
	$(PYTHON) flow/check_port_buffers.py --def $(PORT_DEF)
	name=$$(cd flow && $(PYTHON) -c 'import sys, check_port_buffers as c; u, comps, pins, nets = c.read_def(sys.argv[1]); print(*[i for i, t in nets[pins["scan_out[0]"]["net"]] if i != "PIN"])' $(abspath $(PORT_DEF))); \
	[ -n "$$name" ] || { echo "check-port-buffers: no buffer found at scan_out[0] for the negative run"; exit 1; }; \
	awk -v name="$$name" '$$1 == "-" && $$2 == name && $$3 ~ /^sg13g2_buf_/ {$$3 = "sg13g2_inv_4"} {print}' $(PORT_DEF) > $(CHECK_OUT)/port_inverted.def; \
	if $(PYTHON) flow/check_port_buffers.py --def $(CHECK_OUT)/port_inverted.def > $(CHECK_OUT)/port_inverted.log; then \
	  echo "check-port-buffers: an inverter at scan_out[0] was not refused"; exit 1; \
	else \
	  grep "FAIL scan_out" $(CHECK_OUT)/port_inverted.log; echo "check-port-buffers: the inverter at scan_out[0] was refused, as it must be"; \
	fi

# Insertion delay, skew and duty-cycle distortion of clk_core in each
# functional mode at the slow and fast corners, then the same check on the
# placed design without a tree, which it must refuse. The sign-off run's
# parasitics are used where they are newer than the layout, else the copies
# in the views (the same extraction), else the wires are extracted here. The
# router's own extraction reads 42.5 ps where the sign-off parasitics read
# 33.4 ps on the layout of run closure-3, so a planted-fault copy, which
# holds no sign-off folder, must find the views' copies.
CLOCK_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_SPEF_DIR ?= $(SIGNOFF_FULL)/parasitics
CLOCK_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
CLOCK_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEFS)" \
  SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)" \
  FAST_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)"

check-clock:
	mkdir -p $(CHECK_OUT)/clock
	status=0; for mode in full low; do for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(CLOCK_SPEF_DIR)/$${pair#*:}.spef; \
	  [ "$$spef" -nt $(CLOCK_DEF) ] || spef=$(VIEWS)/ifp_$$corner.spef; \
	  [ "$$spef" -nt $(CLOCK_DEF) ] || spef=""; \
	  $(CLOCK_CHECK) CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$$spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    CLOCK_REPORT=$(CHECK_OUT)/clock/$${mode}_$${corner}.tsv \
	    openroad -exit flow/clock_report.tcl > $(CHECK_OUT)/clock/$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep "^clock:" $(CHECK_OUT)/clock/$${mode}_$${corner}.log || tail -5 $(CHECK_OUT)/clock/$${mode}_$${corner}.log; \
	done; done; \
	$(CLOCK_CHECK) CLOCK_DEF=$(PLACED_DEF) CLOCK_MODE=full CLOCK_CORNER=slow CLOCK_REPORT=$(CHECK_OUT)/clock/untreed.tsv \
	  openroad -exit flow/clock_report.tcl > $(CHECK_OUT)/clock/untreed.log 2>&1; \
	if grep "^clock: full slow misses" $(CHECK_OUT)/clock/untreed.log; then \
	  echo "check-clock: the placed design without a tree was refused, as it must be"; \
	else \
	  echo "check-clock: the placed design without a tree was not refused"; status=1; \
	fi; exit $$status

# Setup and hold of every mode at each corner after the clock tree and after
# global routing, one corner a session, as the flow's hooks judge them.
# MODE_RESULTS can name the results folder of another run.
MODE_RESULTS ?= $(FLOW_RESULTS)
MODE_OUT ?= $(CHECK_OUT)/modes
MODE_STAGES = 4_cts:placement 5_1_grt:global_routing

mode-timing:
	mkdir -p $(MODE_OUT)
	for pair in $(MODE_STAGES); do stage=$${pair%%:*}; \
	  for mode in full low shift; do for corner in slow fast; do \
	    $(CLOCK_CHECK) MODE_NAME=$$mode MODE_CORNER=$$corner \
	      MODE_DB=$(MODE_RESULTS)/$$stage.odb MODE_SDC=constraints/ifp_$$mode.sdc MODE_PARASITICS=-$${pair#*:} \
	      MODE_REPORT=$(MODE_OUT)/$${stage}_$${mode}_$$corner.rpt \
	      taskset -c $(FLOW_CPUS) $(PNR_EXE) -exit -no_init -threads $(FLOW_CORES) flow/mode_report.tcl \
	      > $(MODE_OUT)/$${stage}_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(MODE_OUT)/$${stage}_$${mode}_$$corner.log; exit 1; }; \
	    echo "$$stage: $$(grep '^mode timing:' $(MODE_OUT)/$${stage}_$${mode}_$$corner.log)"; \
	  done; done; \
	done

# Hold at the SRAM inputs in mode full at the fast corner, as the flow reads
# it after global routing, beside sign-off's figure at those pins
.PHONY: sram-hold
sram-hold:
	$(CLOCK_CHECK) SRAM_DB=$(FLOW_RESULTS)/5_1_grt.odb SRAM_SDC=constraints/ifp_full.sdc SRAM_PARASITICS=-global_routing \
	  taskset -c $(FLOW_CPUS) $(PNR_EXE) -exit -no_init flow/sram_hold.tcl 2>&1 | grep "^sram hold"
	awk -F'\t' '$$1 == "slack" && $$2 == "min" && $$6 ~ /[.]u_macro\// {print $$5, $$6}' \
	  $(SIGNOFF_FULL)/timing/full/fast_1p32V_m40C/sta.tsv | sort -g | head -5 | sed 's/^/sram hold at sign-off: /' | grep . 

# The same distortion stage by stage, with the worst sink of each class
# (ungated, one gate, two gates in series, SRAM port) and its path
clock-trace:
	mkdir -p $(CHECK_OUT)/trace
	for mode in full low; do for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(CLOCK_SPEF_DIR)/$${pair#*:}.spef; \
	  [ "$$spef" -nt $(CLOCK_DEF) ] || spef=""; \
	  $(CLOCK_CHECK) CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$$spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    TRACE_DIR=$(CHECK_OUT)/trace openroad -exit flow/clock_trace.tcl > $(CHECK_OUT)/trace/$${mode}_$${corner}.log 2>&1 \
	    || { tail -5 $(CHECK_OUT)/trace/$${mode}_$${corner}.log; exit 1; }; \
	  grep "^trace:" $(CHECK_OUT)/trace/$${mode}_$${corner}.log; \
	done; done

picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	  PICTURE_DEF=$(PLACED_DEF) PICTURE=$(FLOW_WORK)/ifp_placed.png PICTURE_WIDTH=1500 \
	  openroad -exit flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1 || { tail $(FLOW_WORK)/picture.log; exit 1; }

# Picture of the routed block for the documents, cut to 64 colours so that
# it stays small. The derivative's goes beside its run record.
LAYOUT_PNG = $(if $(filter ifp_square,$(LEVEL)),runs/square-derivative.png,doc/layout.png)

layout-picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	  PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE=$(FLOW_WORK)/ifp$(LEVEL_SUFFIX)_routed.png PICTURE_WIDTH=1000 \
	  openroad -exit flow/picture.tcl > $(FLOW_WORK)/layout_picture.log 2>&1 || { tail $(FLOW_WORK)/layout_picture.log; exit 1; }
	convert $(FLOW_WORK)/ifp$(LEVEL_SUFFIX)_routed.png -colors 64 $(LAYOUT_PNG)

# Picture of a metal-only change on its routed layout, beside its run record
ECO_PNG = runs/metal-$(subst _,-,$(ECO))-$(ECO_MASK_SET).png

eco-picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	  PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_CHANGES=$(ECO_REPORTS)/eco_changes.txt \
	  PICTURE=$(ECO_REPORTS)/eco_picture.png PICTURE_WIDTH=1000 \
	  openroad -exit flow/eco_picture.tcl > $(ECO_REPORTS)/eco_picture.log 2>&1 || { tail $(ECO_REPORTS)/eco_picture.log; exit 1; }
	grep "^eco picture:" $(ECO_REPORTS)/eco_picture.log
	convert $(ECO_REPORTS)/eco_picture.png -colors 64 $(ECO_PNG)

early:
	taskset -c $(FLOW_CPUS) signoff run $(LEVEL_CONFIG) --early $(PLACED_DEF) -j $(FLOW_CORES)

# A metal revision cannot be placed before its mask set is routed, so the
# early runs of the three ECO levels take metal revision 3's synthesized
# netlist
.PHONY: early-eco
early-eco: revision-3-rtl
	$(MAKE) --no-print-directory $(BUILD)/revision_3/synth/ifp.v
	for level in ifp_eco ifp_133_eco ifp_square_eco; do \
	  taskset -c $(FLOW_CPUS) signoff run signoff/$$level.toml --early $(BUILD)/revision_3/synth/ifp.v -j $(FLOW_CORES) \
	    --out $(SIGNOFF_OUT)/early_$$level || exit 1; \
	done

# Metal-only change on the routed base layout, in a flow variant of its own:
# ECO=revision makes metal revision 1 on the 120 MHz base, ECO=revision_2
# metal revision 2 on each mask set (on metal revision 1 at ifp),
# ECO=revision_3 metal revision 3 on revision 2, and ECO=rehearsal the
# spare-cell change of eco/rehearsal.patch. The change
# script reconnects placed cells, the touched nets are routed again, and the
# flow's last steps write the final database, netlist and GDS. The ECO check
# then compares the result with its start.
ECO ?= revision
ECO_BASE_VARIANT ?= $(FLOW_VARIANT)
ECO_MASK_SET ?= $(LEVEL)
ECO_VARIANT = $(if $(filter base,$(ECO_BASE_VARIANT)),,$(ECO_BASE_VARIANT)_)eco_$(ECO)
ECO_START_VARIANT_revision_2 = $(if $(filter base,$(ECO_BASE_VARIANT)),eco_revision,$(ECO_BASE_VARIANT))
ECO_START_VARIANT_revision_3 = $(if $(filter base,$(ECO_BASE_VARIANT)),,$(ECO_BASE_VARIANT)_)eco_revision_2
ECO_START = $(FLOW_WORK)/results/ihp-sg13g2/ifp/$(or $(ECO_START_VARIANT_$(ECO)),$(ECO_BASE_VARIANT))
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ifp/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/ifp/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ifp/$(ECO_VARIANT)
ECO_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/ifp/$(ECO_VARIANT)
ECO_CHANGE_revision = flow/eco_revision.tcl
ECO_CHANGE_revision_2 = flow/eco_revision_2.tcl
ECO_CHANGE_revision_3 = flow/eco_revision_3.tcl
ECO_CHANGE_rehearsal = eco/rehearsal.tcl
ECO_CHANGE_overload = eco/overload.tcl
ECO_REVISION_revision_2 = 2
ECO_REVISION_revision_3 = 3
ECO_SYNTH_revision_2 = $(BUILD)/revision_2/synth/ifp.v
ECO_SYNTH_revision_3 = $(BUILD)/revision_3/synth/ifp.v

.PHONY: eco eco-check
eco: $(FLOORPLAN_DIR)/floorplan.mk $(BUILD)/revision_1/synth/ifp.v $(ECO_SYNTH_$(ECO))
	test -f $(ECO_START)/6_final.odb
	test -n "$(ECO_CHANGE_$(ECO))"
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp -r $(FLOW_WORK)/objects/ihp-sg13g2/ifp/$(ECO_BASE_VARIANT) $(ECO_OBJECTS)
	ECO_BASE=$(ECO_START) ECO_CHANGE=$(ECO_CHANGE_$(ECO)) ECO_REVISION=$(or $(ECO_REVISION_$(ECO)),1) \
	  ECO_MASK_SET=$(ECO_MASK_SET) ECO_SPARES=flow/eco_revision_2_spares.tcl ECO_SYNTH=$(FLOW_WORK)/synth/ifp.v \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  taskset -c $(FLOW_CPUS) $(PNR_EXE) -threads $(FLOW_CORES) -exit flow/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep "^eco:" $(ECO_LOGS)/6_0_eco.log
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) IFP_BASE_VARIANT=$(ECO_BASE_VARIANT) do-6_report do-gds > $(ECO_LOGS)/6_finish.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/6_finish.log; exit 1; }
	$(MAKE) --no-print-directory eco-check

# Setup and hold at the change's endpoints in every mode at both corners,
# on the changed layout and on the layout before it, each with its sign-off
# parasitics. The change's layout must give every endpoint, the two new
# flops among them, a positive slack. The same run on the start layout,
# which holds no new flop, must be refused.
ECO_PATHS_OUT = $(CHECK_OUT)/eco_paths
ECO_BEFORE_DB ?= $(ECO_BASE_RESULTS)/6_final.odb
ECO_BEFORE_SPEF_DIR ?= $(SIGNOFF_OUT)/full$(patsubst %_eco,%,$(LEVEL_SUFFIX))/parasitics
ECO_PATHS = $(CLOCK_CHECK) IFP_CLK_REF_PERIOD=$(RATE_REF_PERIOD_NS) taskset -c $(FLOW_CPUS) $(PNR_EXE) -exit -threads $(FLOW_CORES) flow/eco_paths.tcl

.PHONY: eco-paths
eco-paths:
	rm -rf $(ECO_PATHS_OUT)
	mkdir -p $(ECO_PATHS_OUT)
	for mode in full low shift; do for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do corner=$${pair%%:*}; \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SDC=constraints/ifp_$$mode.sdc PATHS_NEW_FLOPS=2 \
	    PATHS_DB=$(FLOW_RESULTS)/6_final.odb PATHS_SPEF=$(SIGNOFF_FULL)/parasitics/$${pair#*:}.spef \
	    PATHS_REPORT=$(ECO_PATHS_OUT)/after_$${mode}_$$corner.txt $(ECO_PATHS) > $(ECO_PATHS_OUT)/after_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_PATHS_OUT)/after_$${mode}_$$corner.log; exit 1; }; \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SDC=constraints/ifp_$$mode.sdc PATHS_NEW_FLOPS=0 \
	    PATHS_DB=$(ECO_BEFORE_DB) PATHS_SPEF=$(ECO_BEFORE_SPEF_DIR)/$${pair#*:}.spef \
	    PATHS_REPORT=$(ECO_PATHS_OUT)/before_$${mode}_$$corner.txt $(ECO_PATHS) > $(ECO_PATHS_OUT)/before_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_PATHS_OUT)/before_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) flow/eco_paths.py $(ECO_PATHS_OUT)
	PATHS_MODE=full PATHS_CORNER=slow PATHS_SDC=constraints/ifp_full.sdc PATHS_NEW_FLOPS=2 \
	  PATHS_DB=$(ECO_BEFORE_DB) PATHS_SPEF=$(ECO_BEFORE_SPEF_DIR)/slow_1p08V_125C.spef \
	  PATHS_REPORT=$(ECO_PATHS_OUT)/refused.txt $(ECO_PATHS) > $(ECO_PATHS_OUT)/refused.log 2>&1 \
	  && { echo "eco-paths: the layout without the change's flops was not refused"; exit 1; } \
	  || { grep "spare flops in use" $(ECO_PATHS_OUT)/refused.log && echo "eco-paths: the layout without the change's flops was refused, as it must be"; }

# Core reset assertion into the SRAM macros, through the registers' clears,
# in both functional modes at both corners. From metal revision 3 on it
# starts at clk_core and meets setup and hold. The same run on the mask
# set's own layout, where the clear comes from clk_fab at once, must be
# refused.
RESET_PATHS_OUT = $(CHECK_OUT)/reset_paths
RESET_PATHS = $(CLOCK_CHECK) IFP_CLK_REF_PERIOD=$(RATE_REF_PERIOD_NS) taskset -c $(FLOW_CPUS) $(PNR_EXE) -exit -threads $(FLOW_CORES) flow/reset_paths.tcl

.PHONY: reset-paths
reset-paths:
	rm -rf $(RESET_PATHS_OUT)
	mkdir -p $(RESET_PATHS_OUT)
	status=0; for mode in full low; do for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do corner=$${pair%%:*}; \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SDC=constraints/ifp_$$mode.sdc \
	    PATHS_DB=$(FLOW_RESULTS)/6_final.odb PATHS_SPEF=$(SIGNOFF_FULL)/parasitics/$${pair#*:}.spef \
	    PATHS_REPORT=$(RESET_PATHS_OUT)/$${mode}_$$corner.txt $(RESET_PATHS) > $(RESET_PATHS_OUT)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(RESET_PATHS_OUT)/$${mode}_$$corner.log; echo "RESET-PATHS FAIL: $$mode $$corner did not run"; exit 1; }; \
	  grep -v "^mode" $(RESET_PATHS_OUT)/$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	  grep -q "^RESET-PATHS PASS" $(RESET_PATHS_OUT)/$${mode}_$$corner.txt || status=1; \
	done; done; \
	[ $$status -eq 0 ] || { echo "RESET-PATHS FAIL"; exit 1; }
	PATHS_MODE=full PATHS_CORNER=slow PATHS_SDC=constraints/ifp_full.sdc \
	  PATHS_DB=$(ECO_BEFORE_DB) PATHS_SPEF=$(ECO_BEFORE_SPEF_DIR)/slow_1p08V_125C.spef \
	  PATHS_REPORT=$(RESET_PATHS_OUT)/refused.txt $(RESET_PATHS) > $(RESET_PATHS_OUT)/refused.log 2>&1 \
	  || { tail -5 $(RESET_PATHS_OUT)/refused.log; echo "RESET-PATHS FAIL: the mask set's layout did not run"; exit 1; }
	if grep -q "^RESET-PATHS PASS" $(RESET_PATHS_OUT)/refused.txt || ! grep -q "^FAIL start rst_fab_n" $(RESET_PATHS_OUT)/refused.txt; then \
	  echo "reset-paths: the mask set's layout, whose core reset is cleared from clk_fab, was not refused for it"; exit 1; \
	fi
	grep -m1 "^FAIL start" $(RESET_PATHS_OUT)/refused.txt
	echo "reset-paths: the mask set's layout was refused, as it must be"
	echo "RESET-PATHS PASS"

# The change stage on a change that overloads a net, which it must refuse
.PHONY: eco-negative
eco-negative:
	if $(MAKE) --no-print-directory eco ECO=overload > $(FLOW_WORK)/eco_overload.log 2>&1; then \
	  echo "eco-negative: a net over the fanout limit was not refused"; exit 1; \
	else \
	  grep "over the fanout limit" $(FLOW_WORK)/eco_overload.log; \
	  echo "eco-negative: the net over the fanout limit was refused, as it must be"; \
	fi

# Base layers and pins unchanged, spare kinds not used up; then the same
# check on a copy with one cell moved by a site, which it must refuse.
# Revision 3 is compared with the layout that revision 2 started from, the
# start that sign-off freezes.
ECO_CHECK_BASE = $(if $(filter revision_3,$(ECO)),$(FLOW_WORK)/results/ihp-sg13g2/ifp/$(ECO_START_VARIANT_revision_2),$(ECO_START))

eco-check:
	$(PYTHON) flow/eco_check.py --base $(ECO_CHECK_BASE)/6_final.def --eco $(ECO_RESULTS)/6_final.def
	$(PYTHON) tests/faults/move_cell.py $(ECO_RESULTS)/6_final.def $(ECO_REPORTS)/eco_moved.def
	if $(PYTHON) flow/eco_check.py --base $(ECO_CHECK_BASE)/6_final.def --eco $(ECO_REPORTS)/eco_moved.def > $(ECO_REPORTS)/eco_moved.log; then \
	  echo "eco-check: a moved cell was not refused"; exit 1; \
	else \
	  grep "FAIL .* moved" $(ECO_REPORTS)/eco_moved.log; echo "eco-check: the moved cell was refused, as it must be"; \
	fi

# Metal revisions 2 and 3: the RTL and bench patches of eco/ in copies of
# rtl/ and tb/, and the design descriptions that name them, with the bench's
# run of revision 2's change. Revision 3 stands on revision 2.
REVISION_2 = $(BUILD)/revision_2
REVISION_3 = $(BUILD)/revision_3
REVISION_PATCHES_2 = eco/revision_2.patch eco/revision_2_bench.patch
REVISION_PATCHES_3 = $(REVISION_PATCHES_2) eco/revision_3.patch eco/revision_3_bench.patch

.PHONY: revision-2-rtl revision-3-rtl
# The copies are made in a scratch folder and take the place of the old ones
# only where they differ, so that levels side by side can each ask for them
# and a copy in use is not rewritten with the same content.
revision-2-rtl revision-3-rtl: revision-%-rtl:
	mkdir -p $(BUILD)/revision_$*
	set -e; new=$$(mktemp -d $(BUILD)/revision_$*/new.XXXXXX); \
	cp -r rtl tb $$new/; \
	for file in $(REVISION_PATCHES_$*); do patch -s -p1 -d $$new < $$file; done; \
	$(PYTHON) scripts/design_revision.py --revision $* --rtl $(BUILD)/revision_$*/rtl --tb $(BUILD)/revision_$*/tb \
	  --test "+test=drop_accounting" --out $$new/design.json; \
	$(PYTHON) scripts/design_revision.py --revision $* --rtl $(BUILD)/revision_$*/rtl --tb $(BUILD)/revision_$*/tb \
	  --test "+test=drop_accounting" --clk-ref-period 7.5 --out $$new/design_133.json; \
	for item in rtl tb design.json design_133.json; do \
	  if ! diff -r -q $$new/$$item $(BUILD)/revision_$*/$$item > /dev/null 2>&1; then \
	    rm -rf $(BUILD)/revision_$*/$$item; mv $$new/$$item $(BUILD)/revision_$*/$$item; echo "revision-$*-rtl: $$item renewed"; \
	  fi; \
	done; \
	rm -rf $$new

# Mutants of metal revision 2's logic against the bench's run of the change
.PHONY: revision-2-mutants
revision-2-mutants: revision-2-rtl
	$(PYTHON) eco/revision_2_mutants.py --rtl $(REVISION_2)/rtl --tb $(REVISION_2)/tb \
	  --work $(CHECKS_WORK)/revision_2_mutants --threads 1 --jobs $(CHECKS_THREADS)

# Rehearsal of a change on spare cells: eco/rehearsal.patch in a copy
# of the RTL, its synthesis, the change in metal on the base layout, and
# the metal-only sign-off against the patched RTL and its netlist
REHEARSAL = $(BUILD)/rehearsal

.PHONY: rehearsal rehearsal-rtl
rehearsal-rtl:
	rm -rf $(REHEARSAL)/rtl
	mkdir -p $(REHEARSAL)
	cp -r rtl $(REHEARSAL)/rtl
	patch -p1 -d $(REHEARSAL) < eco/rehearsal.patch
	$(PYTHON) scripts/design_revision.py --revision 0 --rtl $(REHEARSAL)/rtl --out $(REHEARSAL)/design.json

rehearsal: rehearsal-rtl
	$(MAKE) --no-print-directory $(REHEARSAL)/synth/ifp.v
	$(MAKE) --no-print-directory eco ECO=rehearsal
	taskset -c $(FLOW_CPUS) signoff run signoff/ifp_eco.toml -D change=rehearsal -D design=$(REHEARSAL)/design.json \
	  -D synth=$(REHEARSAL)/synth/ifp.v -D start=$(FLOW_RESULTS)/6_final.def -j $(FLOW_CORES) --out $(SIGNOFF_OUT)/rehearsal
