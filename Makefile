# Stangeria-IFP build entry points
PYTHON ?= python3
BUILD  ?= build
SIGNOFF_OUT = $(BUILD)/signoff

# Level
# LEVEL picks ifp (the 120 MHz base layout), ifp_133 (the 133 MHz grade) or
# ifp_square (the square derivative at 120 MHz), and GRADE=133 is short for
# LEVEL=ifp_133. The level picks the flow variant, the arrangement and pin
# order of its floorplan, the sign-off configuration, the folders of its
# sign-off runs, views and checks, and the clk_core pulse limit of the
# rate-switch runs. Its clk_ref period reaches the constraints through
# IFP_CLK_REF_PERIOD.
GRADE ?= 120
LEVEL ?= $(if $(filter 133,$(GRADE)),ifp_133,ifp)
ARRANGEMENT = flow/ifp.arrangement.toml
PIN_ORDER = flow/ifp.pins
FLOORPLAN_DIR = $(FLOW_WORK)/floorplan
POWER_SOURCES = signoff/ifp_power_sources.toml
RATE_REF_PERIOD_NS = 8.333
RATE_PULSE_LIMIT_NS = 4.1
ifeq ($(LEVEL),ifp)
LEVEL_SUFFIX =
else ifeq ($(LEVEL),ifp_133)
LEVEL_SUFFIX = _133
FLOW_VARIANT = grade_133
export IFP_CLK_REF_PERIOD = 7.5
RATE_REF_PERIOD_NS = 7.5
RATE_PULSE_LIMIT_NS = 3.69
else ifeq ($(LEVEL),ifp_square)
LEVEL_SUFFIX = _square
FLOW_VARIANT = square
ARRANGEMENT = flow/ifp_square.arrangement.toml
PIN_ORDER = flow/ifp_square.pins
FLOORPLAN_DIR = $(FLOW_WORK)/floorplan_square
POWER_SOURCES = signoff/ifp_square_power_sources.toml
else ifeq ($(LEVEL),ifp_eco)
LEVEL_SUFFIX = _eco
ECO_LEVEL = yes
ECO_BASE_VARIANT = base
else ifeq ($(LEVEL),ifp_133_eco)
LEVEL_SUFFIX = _133_eco
ECO_LEVEL = yes
ECO_BASE_VARIANT = grade_133
export IFP_CLK_REF_PERIOD = 7.5
RATE_REF_PERIOD_NS = 7.5
RATE_PULSE_LIMIT_NS = 3.69
else ifeq ($(LEVEL),ifp_square_eco)
LEVEL_SUFFIX = _square_eco
ECO_LEVEL = yes
ECO_BASE_VARIANT = square
ARRANGEMENT = flow/ifp_square.arrangement.toml
PIN_ORDER = flow/ifp_square.pins
FLOORPLAN_DIR = $(FLOW_WORK)/floorplan_square
POWER_SOURCES = signoff/ifp_square_power_sources.toml
else
$(error LEVEL is ifp, ifp_133, ifp_square, ifp_eco, ifp_133_eco or ifp_square_eco)
endif
# An ECO level is the last metal revision, 3, on the routed layout of a mask
# set: its checks and views take the changed layout, and those that need the
# placed database or the scan stitch log take the mask set's own.
ifeq ($(ECO_LEVEL),yes)
ECO = revision_3
FOUR_STATE_REVISION = 3
ECO_MASK_SET = $(patsubst %_eco,%,$(LEVEL))
FLOW_VARIANT = $(if $(filter base,$(ECO_BASE_VARIANT)),,$(ECO_BASE_VARIANT)_)eco_revision_3
ECO_BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ifp/$(ECO_BASE_VARIANT)
PLACED_DEF = $(ECO_BASE_RESULTS)/3_5_place_dp.def
SCAN_STITCH_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/ifp/$(ECO_BASE_VARIANT)/3_1_place_gp_skip_io.log
endif
export RATE_REF_PERIOD_NS RATE_PULSE_LIMIT_NS
LEVEL_CONFIG = signoff/$(LEVEL).toml
CHECKS_WORK = $(BUILD)/checks$(LEVEL_SUFFIX)

.PHONY: all test ci-function ci-layout model-test cases-check planted-mutants proofs

all: test

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk

# Continuous integration: the function checks, the layout flow and the model
# checks side by side, each on a CPU set of its own, with the time of each
# step in the log
CI_FUNCTION_CPUS = 0-5
CI_LAYOUT_CPUS = 6-10
CI_MODEL_CPUS = 11-14
timed = start=$$(date +%s); $(1); status=$$?; echo "ci: $(2) took $$(( $$(date +%s) - start )) s"; exit $$status

test:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-layout ci-model

ci-function:
	@$(call timed,taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/ifp.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j 6 --out $(SIGNOFF_OUT)/function,function checks)

# The layout steps depend on each other, so they run one after another
CI_LAYOUT_SET = FLOW_CPUS=$(CI_LAYOUT_CPUS) FLOW_CORES=5

ci-layout:
	@$(call timed,$(MAKE) --no-print-directory place $(CI_LAYOUT_SET),synthesis and placement of ifp)
	@$(call timed,$(MAKE) --no-print-directory check-constraints $(CI_LAYOUT_SET),constraints of ifp)
	@$(call timed,$(MAKE) --no-print-directory check-floorplan $(CI_LAYOUT_SET),floorplan check of ifp)
	@$(call timed,$(MAKE) --no-print-directory equivalence $(CI_LAYOUT_SET),equivalence)
	@$(call timed,$(MAKE) --no-print-directory early $(CI_LAYOUT_SET),early sign-off of ifp)
	@$(call timed,$(MAKE) --no-print-directory place GRADE=133 $(CI_LAYOUT_SET),placement of ifp_133)
	@$(call timed,$(MAKE) --no-print-directory check-floorplan GRADE=133 $(CI_LAYOUT_SET),floorplan check of ifp_133)
	@$(call timed,$(MAKE) --no-print-directory early GRADE=133 $(CI_LAYOUT_SET),early sign-off of ifp_133)
	@$(call timed,$(MAKE) --no-print-directory place LEVEL=ifp_square $(CI_LAYOUT_SET),placement of ifp_square)
	@$(call timed,$(MAKE) --no-print-directory check-floorplan LEVEL=ifp_square $(CI_LAYOUT_SET),floorplan check of ifp_square)
	@$(call timed,$(MAKE) --no-print-directory early LEVEL=ifp_square $(CI_LAYOUT_SET),early sign-off of ifp_square)
	@$(call timed,$(MAKE) --no-print-directory early-eco $(CI_LAYOUT_SET),synthesis of metal revision 3 and early sign-off of its three levels)

# The model checks one after another on their own CPUs
CI_MODEL_SET = taskset -c $(CI_MODEL_CPUS) $(MAKE) --no-print-directory CHECKS_THREADS=4

ci-model:
	@$(call timed,$(CI_MODEL_SET) model-test,model-test)
	@$(call timed,$(CI_MODEL_SET) cases-check,cases-check)
	@$(call timed,$(CI_MODEL_SET) four-state,four-state)
	@$(call timed,$(CI_MODEL_SET) rate-switch,rate-switch)
	@$(call timed,$(CI_MODEL_SET) unit-benches,unit-benches)
	@$(call timed,$(CI_MODEL_SET) twiddle-reset,twiddle-reset)
	@$(call timed,$(CI_MODEL_SET) planted-mutants,planted-mutants)
	@$(call timed,$(CI_MODEL_SET) proofs,proofs)

# Model and vectors
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_resampler_table.py --check
	$(PYTHON) scripts/design_revision.py --revision 1 --out designs/ifp_rev1.json --check
	$(PYTHON) scripts/design_revision.py --revision 0 --clk-ref-period 7.5 --out designs/ifp_133.json --check

# Mutations that the top-level bench cannot see, planted one at a time in a
# copy of the RTL, each of which a unit check must catch
planted-mutants:
	scripts/plant_mutants.sh $(CHECKS_WORK)/planted_mutants $(CHECKS_THREADS)

# Proof that the commit planted at a good header changes no output
proofs:
	scripts/prove_commit_at_header.sh $(CHECKS_WORK)/proofs/commit_at_header

# Every level from the RTL, in three waves of two levels side by side, each
# level on a CPU set of its own: the base layout beside the square
# derivative, the 133 MHz grade beside the metal revisions on the base, then
# the metal revisions on the derivative and on the grade. Synthesis runs
# once, on the first set. Each level's log is in the build folder. A failing step
# does not stop the ones after it, and the target fails at the end if any
# step failed.
SIGNOFF_CPUS_FIRST = 0-7
SIGNOFF_CORES_FIRST = 8
SIGNOFF_CPUS_SECOND = 8-14
SIGNOFF_CORES_SECOND = 7
FIRST_SET = FLOW_CPUS=$(SIGNOFF_CPUS_FIRST) FLOW_CORES=$(SIGNOFF_CORES_FIRST)
SECOND_SET = FLOW_CPUS=$(SIGNOFF_CPUS_SECOND) FLOW_CORES=$(SIGNOFF_CORES_SECOND)
SIGNOFF_LEVELS = ifp ifp_square ifp_133 ifp_eco ifp_square_eco ifp_133_eco
wave = $(MAKE) --no-print-directory signoff-level LEVEL=$(1) $(FIRST_SET) > $(BUILD)/signoff_$(1).log 2>&1 & first=$$!; \
  $(MAKE) --no-print-directory signoff-level LEVEL=$(2) $(SECOND_SET) > $(BUILD)/signoff_$(2).log 2>&1 & second=$$!; \
  wait $$first || status=1; wait $$second || status=1

.PHONY: signoff signoff-level eco-level own-checks views

signoff:
	$(MAKE) --no-print-directory synth $(FIRST_SET)
	$(MAKE) --no-print-directory revision-2-rtl revision-3-rtl
	$(MAKE) --no-print-directory $(BUILD)/revision_2/synth/ifp.v $(FIRST_SET)
	$(MAKE) --no-print-directory $(BUILD)/revision_3/synth/ifp.v $(FIRST_SET)
	status=0; \
	$(call wave,ifp,ifp_square); \
	$(call wave,ifp_133,ifp_eco); \
	$(call wave,ifp_square_eco,ifp_133_eco); \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "== $$level"; grep -E "^(SIGNOFF|make.*Error|[a-z-]+: .*(FAIL|refused|not refused))" $(BUILD)/signoff_$$level.log; \
	done; \
	exit $$status

# One level: full rebuild to GDS (for an ECO level, the change on its mask
# set's routed layout), the sign-off run and the own checks. The sign-off
# run compares the committed views with the ones built from this layout, so
# the views are written first, from parasitics that a run of the extraction
# alone gives; the whole run then extracts the same layout again.
# SIGNOFF_FLAGS=--release makes each level's whole run a release run, with
# the release bars and the planted faults.
SIGNOFF_FULL = $(SIGNOFF_OUT)/full$(LEVEL_SUFFIX)
SIGNOFF_EXTRACTION = $(SIGNOFF_OUT)/extraction$(LEVEL_SUFFIX)

signoff-level:
ifneq ($(ECO_LEVEL),yes)
	$(MAKE) --no-print-directory place
	$(PYTHON) scripts/power_sources.py --def $(PLACED_DEF) --out $(POWER_SOURCES) \
	  --name "the layout's power grid" --check
	$(MAKE) --no-print-directory finish
else
	$(MAKE) --no-print-directory eco-level
endif
	status=0; \
	taskset -c $(FLOW_CPUS) signoff run $(LEVEL_CONFIG) --only parasitics -j $(FLOW_CORES) --out $(SIGNOFF_EXTRACTION) || status=1; \
	$(MAKE) --no-print-directory views VIEW_SPEF_DIR=$(SIGNOFF_EXTRACTION)/parasitics || status=1; \
	taskset -c $(FLOW_CPUS) signoff run $(LEVEL_CONFIG) $(SIGNOFF_FLAGS) -j $(FLOW_CORES) --out $(SIGNOFF_FULL) || status=1; \
	taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# Metal revisions 2 and 3 on an ECO level's mask set, each with its patched
# RTL and bench and their synthesis, then its change. At ifp revision 2
# stands on metal revision 1, which is made first on the base layout, as
# release 1.5 made it.
eco-level:
	test "$(ECO_LEVEL)" = yes
	if [ "$(LEVEL)" = ifp_eco ]; then $(MAKE) --no-print-directory eco LEVEL=ifp ECO=revision; fi
	$(MAKE) --no-print-directory revision-2-rtl revision-3-rtl
	$(MAKE) --no-print-directory $(BUILD)/revision_2/synth/ifp.v
	$(MAKE) --no-print-directory $(BUILD)/revision_3/synth/ifp.v
	$(MAKE) --no-print-directory eco ECO=revision_2
	$(MAKE) --no-print-directory eco

# Own checks of a level: the RTL and netlist checks once, at the base, the
# clock unit's rate-switch run at each speed grade, and the layout's checks
# at each level's own figures. An ECO level adds the change's own checks,
# the core reset's paths into the memories and the four-state run on its
# routed netlist, and its floorplan and power ratio are its mask set's.
# ifp_eco also runs the RTL checks of metal revisions 2 and 3.
LAYOUT_CHECKS = rate-switch-routed scan-shift check-floorplan check-port-buffers check-clock power-ratio check-views
ECO_CHECKS = rate-switch-routed scan-shift check-port-buffers check-clock check-views eco-check eco-paths reset-paths four-state-routed
ifeq ($(LEVEL),ifp)
OWN_CHECKS = four-state rate-switch unit-benches planted-mutants proofs $(LAYOUT_CHECKS)
else ifeq ($(LEVEL),ifp_133)
OWN_CHECKS = rate-switch $(LAYOUT_CHECKS)
else ifeq ($(LEVEL),ifp_eco)
OWN_CHECKS = revision-2-mutants twiddle-reset $(ECO_CHECKS)
else ifeq ($(ECO_LEVEL),yes)
OWN_CHECKS = $(ECO_CHECKS)
else
OWN_CHECKS = $(LAYOUT_CHECKS)
endif

own-checks: $(OWN_CHECKS)

# The own checks take the routed netlist, with its parasitics for power
own-checks: POWER_NETLIST = $(FLOW_RESULTS)/6_final.v
own-checks: POWER_SDC = $(FLOW_RESULTS)/6_final.sdc
own-checks: POWER_SPEF = $(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef
own-checks: SCAN_NETLIST = $(FLOW_RESULTS)/6_final.v

# Hand-off views of the routed block, with the parasitics of the sign-off
# extraction. Each timing view is written in a session of its own, because
# with several corners loaded the fast view takes the slow corner's delays.
# The views name the last commit that changed the layout's sources.
VIEWS = $(BUILD)/views$(LEVEL_SUFFIX)
VIEW_DEF = $(FLOW_RESULTS)/6_final.def
VIEW_SPEF_DIR ?= $(SIGNOFF_FULL)/parasitics
VIEW_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C
LAYOUT_SOURCES = rtl constraints flow tools design.json Makefile$(if $(ECO_LEVEL), eco)
LAYOUT_COMMIT = $(shell git log -1 --format=%h -- $(LAYOUT_SOURCES))
LAYOUT_CHANGED = $(if $(shell git status --porcelain -- $(LAYOUT_SOURCES)),--changed)
STAMP = $(PYTHON) flow/stamp_view.py --commit $(LAYOUT_COMMIT) $(LAYOUT_CHANGED)
VIEW_TITLE_ifp_133 = at the 133 MHz grade
VIEW_TITLE_ifp_square = in the square outline
VIEW_TITLE_ifp_eco = with metal revision $(ECO_REVISION_$(ECO))
VIEW_TITLE_ifp_133_eco = at the 133 MHz grade, with metal revision $(ECO_REVISION_$(ECO))
VIEW_TITLE_ifp_square_eco = in the square outline, with metal revision $(ECO_REVISION_$(ECO))
VIEW_GRADE_TITLE = $(if $(VIEW_TITLE_$(LEVEL)), $(VIEW_TITLE_$(LEVEL)))

views:
	test -n "$(LAYOUT_COMMIT)"
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test $(VIEW_SPEF_DIR)/$$corner.spef -nt $(VIEW_DEF) \
	    || { echo "views: $(VIEW_SPEF_DIR)/$$corner.spef is missing or older than the layout"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/raw
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/ifp.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/ifp.v
	cp $(VIEW_SPEF_DIR)/slow_1p08V_125C.spef $(VIEWS)/ifp_slow.spef
	cp $(VIEW_SPEF_DIR)/fast_1p32V_m40C.spef $(VIEWS)/ifp_fast.spef
	for mode in full low shift; do cp constraints/ifp_$$mode.sdc $(VIEWS)/; done
	cp constraints/ifp_period.sdc constraints/ifp_clocks.sdc constraints/ifp_boundary.sdc constraints/ifp_ports.sdc \
	  constraints/ifp_crossings.sdc constraints/ifp_resets.sdc constraints/ifp_scan.sdc $(VIEWS)/
	cp $(PIN_ORDER) $(VIEWS)/
	lef=$(VIEWS)/raw/ifp.lef; for mode in full low; do for triple in $(VIEW_CORNERS); do \
	  corner=$${triple%%:*}; rest=$${triple#*:}; cells=$${rest%%:*}; macros=$${rest#*:}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	  VIEW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$$macros.lib)" \
	  VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(VIEW_SPEF_DIR)/$$cells.spef \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LEVEL=$(LEVEL) VIEW_OUT=$(VIEWS)/raw VIEW_LEF=$$lef \
	  taskset -c $(FLOW_CPUS) $(PNR_EXE) -threads $(FLOW_CORES) -exit flow/views.tcl > $(VIEWS)/raw/view_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/raw/view_$${mode}_$$corner.log; exit 1; }; \
	  $(STAMP) --title "Timing model of ifp$(VIEW_GRADE_TITLE), mode $$mode, $$corner corner" \
	    $(VIEWS)/raw/ifp_$${mode}_$$corner.lib $(VIEWS)/ifp_$${mode}_$$corner.lib; \
	  lef=""; \
	done; done
	$(STAMP) --title "Abstract of ifp$(if $(filter ifp_square%,$(LEVEL)), in the square outline)$(if $(ECO_LEVEL),$(comma) metal revision $(ECO_REVISION_$(ECO)))" $(VIEWS)/raw/ifp.lef $(VIEWS)/ifp.lef
	ls -l $(VIEWS)

# The committed LEF and timing models, renewed from the views just built.
# The views of the grade and of the derivative go to folders of their own,
# the derivative's with its pin order.
COMMITTED_VIEWS = views$(if $(LEVEL_SUFFIX),/ifp$(LEVEL_SUFFIX))
.PHONY: commit-views
commit-views:
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS)/ifp.lef $(VIEWS)/ifp_full_slow.lib $(VIEWS)/ifp_full_fast.lib \
	  $(VIEWS)/ifp_low_slow.lib $(VIEWS)/ifp_low_fast.lib $(COMMITTED_VIEWS)/
	case "$(LEVEL)" in ifp_square*) cp $(PIN_ORDER) $(COMMITTED_VIEWS)/;; esac

# View checks: each timing model in a top-level run against the flat block,
# and the abstract against the die and the pin order. The flat block is timed
# with the parasitics that the views were written from, as copied into them. Each check is then run
# on a damaged copy of its view, which it must refuse.
VIEW_CHECK = $(BUILD)/view_check$(LEVEL_SUFFIX)
# Ports without a long pin net agree within 8.5 ps, the residue of the
# models' table interpolation and of the two timers' delay calculation
VIEW_TOLERANCE_PS = 10
OPENROAD = taskset -c $(FLOW_CPUS) openroad -no_splash -threads $(FLOW_CORES)

.PHONY: check-views check-liberty check-lef check-repeat

check-views: check-liberty check-lef check-repeat

# The views written a second time from the same layout are the same
check-repeat:
	$(MAKE) --no-print-directory views VIEWS=$(VIEW_CHECK)/again > /dev/null
	for view in ifp.lef ifp_full_slow.lib ifp_full_fast.lib ifp_low_slow.lib ifp_low_fast.lib; do \
	  cmp $(VIEWS)/$$view $(VIEW_CHECK)/again/$$view || exit 1; \
	done
	@echo "check-repeat: the LEF and the four timing models came out the same twice"

check-liberty:
	rm -rf $(VIEW_CHECK)/liberty
	status=0; for mode in full low; do for triple in $(VIEW_CORNERS); do \
	  corner=$${triple%%:*}; rest=$${triple#*:}; cells=$${rest%%:*}; macros=$${rest#*:}; \
	  out=$(VIEW_CHECK)/liberty/$${mode}_$$corner; mkdir -p $$out; \
	  PLATFORM_DIR=$(PLATFORM_DIR) MODEL_LEFS="$(SRAM_LEFS)" \
	  MODEL_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$$macros.lib)" \
	  MODEL_DEF=$(VIEW_DEF) MODEL_SPEF=$(VIEWS)/ifp_$$corner.spef MODEL_MODE=$$mode MODEL_ROLE=flat MODEL_OUT=$$out \
	    $(OPENROAD) -exit flow/model_timing.tcl > $$out/flat.log 2>&1 || { tail -5 $$out/flat.log; exit 1; }; \
	  $(PYTHON) flow/model_context.py --netlist $(VIEWS)/ifp.v --folder $$out || exit 1; \
	  PLATFORM_DIR=$(PLATFORM_DIR) MODEL_LEFS=$(VIEWS)/ifp.lef \
	  MODEL_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib $(VIEWS)/ifp_$${mode}_$$corner.lib" \
	  MODEL_ROLE=top MODEL_OUT=$$out $(OPENROAD) -exit flow/model_timing.tcl > $$out/top.log 2>&1 \
	    || { tail -5 $$out/top.log; exit 1; }; \
	  $(PYTHON) flow/compare_slack.py --flat $$out/flat.tsv --model $$out/top.tsv --tolerance-ps $(VIEW_TOLERANCE_PS) \
	    --label "$$mode $$corner" --summary $(VIEW_CHECK)/liberty/summary.tsv > $$out/compare.txt || status=1; \
	  grep -v ": FAIL " $$out/compare.txt; grep -m 10 ": FAIL " $$out/compare.txt; \
	done; done; \
	out=$(VIEW_CHECK)/liberty/damaged; mkdir -p $$out; cp $(VIEW_CHECK)/liberty/full_slow/top.* $$out/; \
	port=$$($(PYTHON) flow/damage_view.py liberty $(VIEWS)/ifp_full_slow.lib $$out/ifp_full_slow.lib) || exit 1; \
	PLATFORM_DIR=$(PLATFORM_DIR) MODEL_LEFS=$(VIEWS)/ifp.lef \
	MODEL_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $$out/ifp_full_slow.lib" \
	MODEL_ROLE=top MODEL_OUT=$$out $(OPENROAD) -exit flow/model_timing.tcl > $$out/top.log 2>&1 \
	  || { tail -5 $$out/top.log; exit 1; }; \
	if $(PYTHON) flow/compare_slack.py --flat $(VIEW_CHECK)/liberty/full_slow/flat.tsv --model $$out/top.tsv \
	    --tolerance-ps $(VIEW_TOLERANCE_PS) --label damaged > $$out/compare.txt; then \
	  echo "check-liberty: the model without the setup arc of $$port was not refused"; status=1; \
	elif grep -qF "FAIL $$port setup: timed on one side only" $$out/compare.txt; then \
	  echo "check-liberty: the model without the setup arc of $$port was refused, as it must be"; \
	else \
	  echo "check-liberty: the damaged model failed, but not at $$port"; status=1; \
	fi; exit $$status

check-lef:
	mkdir -p $(VIEW_CHECK)/lef
	PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEFS)" SHAPES_DEF=$(VIEW_DEF) \
	  SHAPES_OUT=$(VIEW_CHECK)/lef/die.tsv $(OPENROAD) -exit flow/view_shapes.tcl > $(VIEW_CHECK)/lef/die.log 2>&1 \
	  || { tail -5 $(VIEW_CHECK)/lef/die.log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) SHAPES_LEF=$(VIEWS)/ifp.lef SHAPES_OUT=$(VIEW_CHECK)/lef/abstract.tsv \
	  $(OPENROAD) -exit flow/view_shapes.tcl > $(VIEW_CHECK)/lef/abstract.log 2>&1 \
	  || { tail -5 $(VIEW_CHECK)/lef/abstract.log; exit 1; }
	$(PYTHON) flow/check_lef.py --lef-shapes $(VIEW_CHECK)/lef/abstract.tsv --def-shapes $(VIEW_CHECK)/lef/die.tsv --pins $(PIN_ORDER)
	pin=$$($(PYTHON) flow/damage_view.py lef $(VIEWS)/ifp.lef $(VIEW_CHECK)/lef/damaged.lef) || exit 1; \
	PLATFORM_DIR=$(PLATFORM_DIR) SHAPES_LEF=$(VIEW_CHECK)/lef/damaged.lef SHAPES_OUT=$(VIEW_CHECK)/lef/damaged.tsv \
	  $(OPENROAD) -exit flow/view_shapes.tcl > $(VIEW_CHECK)/lef/damaged.log 2>&1 \
	  || { tail -5 $(VIEW_CHECK)/lef/damaged.log; exit 1; }; \
	if $(PYTHON) flow/check_lef.py --lef-shapes $(VIEW_CHECK)/lef/damaged.tsv --def-shapes $(VIEW_CHECK)/lef/die.tsv \
	    --pins $(PIN_ORDER) > $(VIEW_CHECK)/lef/damaged.txt; then \
	  echo "check-lef: the abstract with $$pin moved was not refused"; exit 1; \
	elif grep -qF "FAIL $$pin:" $(VIEW_CHECK)/lef/damaged.txt; then \
	  echo "check-lef: the abstract with $$pin moved was refused, as it must be"; \
	else \
	  echo "check-lef: the damaged abstract failed, but not at $$pin"; exit 1; \
	fi
