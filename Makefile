# Stangeria-IFP build entry points
PYTHON ?= python3
BUILD  ?= build
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: all test ci-function ci-layout model-test cases-check planted-mutants proofs

all: test

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk

# Continuous integration: the function checks and the layout flow side by side
# (mutants and coverage take eight cores, the layout six others)
test:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-layout ci-model \
	  FLOW_CORES=6 FLOW_CPUS=8-13

ci-model: model-test cases-check four-state rate-switch unit-benches planted-mutants proofs

ci-function:
	signoff run signoff/ifp.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

# The layout steps depend on each other, so they run one after another
ci-layout:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-constraints
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early

# Model and vectors
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_resampler_table.py --check

# Mutations that the top-level bench cannot see, planted one at a time in a
# copy of the RTL, each of which a unit check must catch
planted-mutants:
	scripts/plant_mutants.sh $(CHECKS_WORK)/planted_mutants $(CHECKS_THREADS)

# Proof that the commit planted at a good header changes no output
proofs:
	scripts/prove_commit_at_header.sh $(CHECKS_WORK)/proofs/commit_at_header

# Full rebuild to GDS, the sign-off run and the project's own checks. A
# failing step does not stop the ones after it, and the target fails at the
# end if any step failed.
SIGNOFF_FULL = $(SIGNOFF_OUT)/full
OWN_CHECKS = four-state rate-switch unit-benches planted-mutants proofs scan-shift check-floorplan check-clock power-ratio

.PHONY: signoff own-checks views

signoff:
	$(MAKE) --no-print-directory place
	$(PYTHON) scripts/power_sources.py --def $(PLACED_DEF) --out signoff/ifp_power_sources.toml \
	  --name "the layout's power grid" --check
	$(MAKE) --no-print-directory finish
	status=0; \
	signoff run signoff/ifp.toml -j $(FLOW_CORES) --out $(SIGNOFF_FULL) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# The own checks take the routed netlist, with its parasitics for power
own-checks: POWER_NETLIST = $(FLOW_RESULTS)/6_final.v
own-checks: POWER_SDC = $(FLOW_RESULTS)/6_final.sdc
own-checks: POWER_SPEF = $(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef
own-checks: SCAN_NETLIST = $(FLOW_RESULTS)/6_final.v

# Hand-off views, from the routed block and the sign-off run's parasitics
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C

views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/ifp.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/ifp.v
	cp $(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef $(VIEWS)/ifp_slow.spef
	cp $(SIGNOFF_FULL)/parasitics/fast_1p32V_m40C.spef $(VIEWS)/ifp_fast.spef
	for mode in full low shift; do cp constraints/ifp_$$mode.sdc $(VIEWS)/; done
	cp constraints/ifp_clocks.sdc constraints/ifp_boundary.sdc constraints/ifp_ports.sdc \
	  constraints/ifp_crossings.sdc constraints/ifp_resets.sdc constraints/ifp_scan.sdc $(VIEWS)/
	cp flow/ifp.pins $(VIEWS)/
	lef=$(VIEWS)/ifp.lef; for mode in full low; do for triple in $(VIEW_CORNERS); do \
	  corner=$${triple%%:*}; rest=$${triple#*:}; cells=$${rest%%:*}; macros=$${rest#*:}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	  VIEW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$$macros.lib)" \
	  VIEW_DEF=$(FLOW_RESULTS)/6_final.def VIEW_SPEF=$(SIGNOFF_FULL)/parasitics/$$cells.spef \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_OUT=$(VIEWS) VIEW_LEF=$$lef \
	  $(PNR_EXE) -exit flow/views.tcl > $(VIEWS)/view_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/view_$${mode}_$$corner.log; exit 1; }; \
	  lef=""; \
	done; done
	ls -l $(VIEWS)
