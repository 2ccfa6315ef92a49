# Layout flow of ifp through global placement

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
PLACED_DEF = $(FLOW_RESULTS)/3_5_place_dp.def

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  OPENROAD_EXE=$(PNR_EXE)

.PHONY: synth floorplan place check-constraints check-floorplan picture early flow-ci

synth: $(FLOW_WORK)/synth/ifp.v

# Outline, macros and pins
$(FLOW_WORK)/floorplan/floorplan.mk: flow/floorplan.py flow/ifp.pins $(FLOW_WORK)/synth/ifp.v
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_WORK)/synth/ifp.v --pins flow/ifp.pins --out $(@D)

floorplan: $(FLOW_WORK)/floorplan/floorplan.mk
	$(ORFS) floorplan

place: $(FLOW_WORK)/floorplan/floorplan.mk
	$(ORFS) place

# Every mode's constraints on the placed design
check-constraints:
	for mode in full low shift; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	  SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)" \
	  CHECK_DEF=$(PLACED_DEF) CHECK_SDC=constraints/ifp_$$mode.sdc \
	  $(PNR_EXE) -exit flow/check_constraints.tcl > $(FLOW_WORK)/check_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/check_$$mode.log; exit 1; }; \
	  grep "^constraints:" $(FLOW_WORK)/check_$$mode.log; \
	done

# Floorplan and scan targets, then the same check on a copy with TW turned
# by 90 degrees, which it must refuse
LAYOUT_CHECK = $(PYTHON) flow/check_layout.py --pins flow/ifp.pins --config flow/config.mk \
  --fastroute flow/fastroute.tcl --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(SRAM_LEFS))

check-floorplan:
	$(LAYOUT_CHECK) --def $(PLACED_DEF)
	sed -E 's/^(\s*- u_tw\.u_macro .* FIXED \( [0-9]+ [0-9]+ \)) \w+ ;/\1 W ;/' $(PLACED_DEF) > $(FLOW_WORK)/turned.def
	if $(LAYOUT_CHECK) --def $(FLOW_WORK)/turned.def; then \
	  echo "check-floorplan: a turned macro was not refused"; exit 1; \
	else \
	  echo "check-floorplan: the turned macro was refused, as it must be"; \
	fi

picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	  PICTURE_DEF=$(PLACED_DEF) PICTURE=$(FLOW_WORK)/ifp_placed.png \
	  openroad -exit flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1 || { tail $(FLOW_WORK)/picture.log; exit 1; }

early:
	signoff run signoff/ifp.toml --early $(PLACED_DEF)

flow-ci: place check-constraints check-floorplan eqcheck early
