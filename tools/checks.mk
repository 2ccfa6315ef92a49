# Project checks outside the sign-off command: four-state reset simulation,
# the rate switch pulse runs, the unit benches, the scan shift and the idle
# power ratio

SIM_EXE ?= poppy
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
BUILD ?= build

CHECKS_WORK ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_RTL_DIR ?= rtl
FOUR_STATE_SEEDS ?= 1 2 3
RATE_SWITCH_SEED ?= 1
UNIT_SEED ?= 1
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.v
SCAN_STITCH_LOG ?= $(FLOW_WORK)/logs/ihp-sg13g2/ifp/$(FLOW_VARIANT)/3_1_place_gp_skip_io.log

# Power ratio inputs: the final netlist and SPEF replace the placed ones once
# the layout is routed
POWER_NETLIST ?= $(FLOW_RESULTS)/3_place.v
POWER_SDC ?= $(FLOW_RESULTS)/3_place.sdc
POWER_SPEF ?=
POWER_CORNER ?= slow
POWER_SEED ?= 1
POWER_LIMIT_PCT = 15
POWER_CORNER_NAME = $(if $(filter slow,$(POWER_CORNER)),slow_1p08V_125C,typ_1p20V_25C)
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Busy power at each core rate: the routed netlist and its typical
# parasitics, which a later layout replaces
ECLIPSE_NETLIST ?= $(FLOW_RESULTS)/6_final.v
ECLIPSE_SPEF ?= $(SIGNOFF_FULL)/parasitics/typ_1p20V_25C.spef
ECLIPSE_FULL_SDC ?= constraints/ifp_full.sdc
ECLIPSE_LOW_SDC ?= constraints/ifp_low.sdc
ECLIPSE_SEED ?= 1
ECLIPSE_PLUSARGS ?=
ECLIPSE_CPUS ?= 13,14
ECLIPSE_MIN_ANNOTATED_PCT = 97
ECLIPSE_WORK = $(CHECKS_WORK)/power_eclipse

# Rate switch inputs on the routed block
RATE_ROUTED_DEF ?= $(FLOW_RESULTS)/6_final.def
RATE_ROUTED_NETLIST ?= $(FLOW_RESULTS)/6_final.v
RATE_ROUTED_SPEF_DIR ?= $(SIGNOFF_FULL)/parasitics
RATE_ROUTED_THREADS ?= 1

.PHONY: four-state four-state-routed rate-switch rate-switch-routed unit-benches scan-shift power-ratio power-eclipse

# Four-state reset check on the RTL and the synthesized netlist
four-state:
	SIM_EXE=$(SIM_EXE) SYNTH_EXE=$(SYNTH_EXE) \
	  tools/four_state.sh $(CHECKS_WORK)/four_state $(CHECKS_RTL_DIR) $(CHECKS_THREADS) $(FOUR_STATE_SEEDS)

# Four-state reset check on the routed netlist of a metal-only change,
# whose rewired spare flops a fresh synthesis would not hold
FOUR_STATE_REVISION ?= 2
four-state-routed:
	FOUR_STATE_NETLIST=$(FLOW_RESULTS)/6_final.v FOUR_STATE_DEFINES="+define+IFP_METAL_REVISION=$(FOUR_STATE_REVISION) +define+FOUR_STATE_ROUTED" \
	  SIM_EXE=$(SIM_EXE) SYNTH_EXE=$(SYNTH_EXE) \
	  tools/four_state.sh $(CHECKS_WORK)/four_state_routed $(CHECKS_RTL_DIR) $(CHECKS_THREADS) $(FOUR_STATE_SEEDS)

# Rate switch pulse run of the clock unit
rate-switch:
	SIM_EXE=$(SIM_EXE) SYNTH_EXE=$(SYNTH_EXE) PNR_EXE=$(PNR_EXE) \
	  tools/rate_switch.sh $(CHECKS_WORK)/rate_switch $(CHECKS_RTL_DIR) $(RATE_SWITCH_SEED) $(CHECKS_THREADS)

# Unit benches of the SRAM wrappers, the register file and the nonlinearity unit
unit-benches:
	SIM_EXE=$(SIM_EXE) \
	  tools/unit_benches.sh $(CHECKS_WORK)/unit_benches $(CHECKS_RTL_DIR) $(UNIT_SEED) $(CHECKS_THREADS)

# Twiddle memory across core resets, on metal revision 3's RTL, with the RTL
# before the mend as the case it must refuse
.PHONY: twiddle-reset
twiddle-reset: revision-3-rtl
	SIM_EXE=$(SIM_EXE) \
	  tools/twiddle_reset.sh $(CHECKS_WORK)/twiddle_reset $(BUILD)/revision_3/rtl rtl $(UNIT_SEED) $(CHECKS_THREADS)

# Rate switch pulse run on the routed netlist with the sign-off parasitics,
# then on a damaged SDF, which it must refuse
rate-switch-routed:
	PNR_EXE=$(PNR_EXE) SIM_EXE=$(SIM_EXE) PYTHON=$(PYTHON) PLATFORM_DIR=$(PLATFORM_DIR) \
	  ADDITIONAL_LEFS="$(SRAM_LEFS)" SRAMS="$(SRAMS)" \
	  tools/rate_switch_routed.sh $(CHECKS_WORK)/rate_switch_routed $(RATE_ROUTED_DEF) $(RATE_ROUTED_NETLIST) \
	  $(RATE_ROUTED_SPEF_DIR) $(RATE_SWITCH_SEED) $(RATE_ROUTED_THREADS)

# Scan shift through every chain of the stitched netlist
scan-shift:
	SIM_EXE=$(SIM_EXE) PYTHON=$(PYTHON) \
	  tools/scan_shift.sh $(CHECKS_WORK)/scan_shift $(SCAN_NETLIST) $(SCAN_STITCH_LOG) $(CHECKS_THREADS)

# Idle to full-load power ratio of the standard cells, with activity from
# zero-delay runs of the workload on the netlist
power-ratio:
	test "$(POWER_CORNER)" = slow -o "$(POWER_CORNER)" = typ
	SIM_EXE=$(SIM_EXE) PYTHON=$(PYTHON) BENCH_PLUSARGS=+period_ns=$(RATE_REF_PERIOD_NS) \
	  tools/power_activity.sh $(CHECKS_WORK)/power_ratio $(POWER_NETLIST) $(CHECKS_RTL_DIR) $(CHECKS_THREADS) $(POWER_SEED)
	POWER_NETLIST=$(POWER_NETLIST) POWER_SDC=$(POWER_SDC) POWER_SPEF="$(POWER_SPEF)" \
	  POWER_LIBERTY=$(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(POWER_CORNER_NAME).lib \
	  POWER_MACRO_LIBS="$(foreach sram,$(SRAMS),$(POWER_KIT)/sg13g2_sram/lib/$(sram)_$(POWER_CORNER_NAME).lib)" \
	  POWER_BUSY=$(CHECKS_WORK)/power_ratio/busy.saif POWER_IDLE=$(CHECKS_WORK)/power_ratio/idle.saif \
	  POWER_SCOPE=ifp_tb/dut POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) \
	  sta -no_init -exit scripts/power_ratio.tcl 2>&1 | tee $(CHECKS_WORK)/power_ratio/power.log \
	  | grep -E "^(power ratio|FIGURE|POWER-RATIO|Error)"
	grep -q "^POWER-RATIO PASS" $(CHECKS_WORK)/power_ratio/power.log

# Busy power and energy per interferogram at the full and the low rate, with
# activity from zero-delay runs of the rate power bench on the netlist
power-eclipse:
	for file in $(ECLIPSE_NETLIST) $(ECLIPSE_SPEF) $(ECLIPSE_FULL_SDC) $(ECLIPSE_LOW_SDC); do \
	  [ -s $$file ] || { echo "RATE-POWER FAIL: $$file is missing"; exit 1; }; \
	done
	SIM_EXE=$(SIM_EXE) PYTHON=$(PYTHON) BENCH_PLUSARGS="+period_ns=$(RATE_REF_PERIOD_NS) $(ECLIPSE_PLUSARGS)" taskset -c $(ECLIPSE_CPUS) \
	  tools/rate_power_activity.sh $(ECLIPSE_WORK) $(ECLIPSE_NETLIST) $(CHECKS_RTL_DIR) $(ECLIPSE_SEED) full low
	for rate in full low; do \
	  sdc=$(ECLIPSE_FULL_SDC); [ $$rate = full ] || sdc=$(ECLIPSE_LOW_SDC); \
	  RATE_POWER_RATE=$$rate RATE_POWER_NETLIST=$(ECLIPSE_NETLIST) RATE_POWER_SPEF=$(ECLIPSE_SPEF) \
	    RATE_POWER_SDC=$$sdc RATE_POWER_SAIF=$(ECLIPSE_WORK)/$$rate.saif RATE_POWER_SCOPE=ifp_rate_power_tb/dut \
	    RATE_POWER_LIBERTY=$(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    RATE_POWER_MACRO_LIBS="$(foreach sram,$(SRAMS),$(POWER_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)" \
	    RATE_POWER_MIN_ANNOTATED_PCT=$(ECLIPSE_MIN_ANNOTATED_PCT) RATE_POWER_OUT=$(ECLIPSE_WORK)/$$rate.power \
	    taskset -c $(ECLIPSE_CPUS) sta -no_init -threads 2 -exit scripts/rate_power.tcl > $(ECLIPSE_WORK)/$$rate.log 2>&1; \
	  grep -E "^(rate power|RATE-POWER|Error)" $(ECLIPSE_WORK)/$$rate.log; \
	  grep -q "^RATE-POWER PASS" $(ECLIPSE_WORK)/$$rate.log || { echo "RATE-POWER FAIL: $$rate rate"; exit 1; }; \
	done
	$(PYTHON) scripts/rate_power_compare.py $(ECLIPSE_WORK)
