# Project checks outside the sign-off command: four-state reset simulation and
# the rate switch pulse run

SIM_EXE ?= poppy
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
BUILD ?= build

CHECKS_WORK ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_RTL_DIR ?= rtl
FOUR_STATE_SEEDS ?= 1 2 3
RATE_SWITCH_SEED ?= 1

.PHONY: four-state rate-switch

# Four-state reset check on the RTL and the synthesized netlist
four-state:
	SIM_EXE=$(SIM_EXE) SYNTH_EXE=$(SYNTH_EXE) \
	  tools/four_state.sh $(CHECKS_WORK)/four_state $(CHECKS_RTL_DIR) $(CHECKS_THREADS) $(FOUR_STATE_SEEDS)

# Rate switch pulse run of the clock unit
rate-switch:
	SIM_EXE=$(SIM_EXE) SYNTH_EXE=$(SYNTH_EXE) PNR_EXE=$(PNR_EXE) \
	  tools/rate_switch.sh $(CHECKS_WORK)/rate_switch $(CHECKS_RTL_DIR) $(RATE_SWITCH_SEED) $(CHECKS_THREADS)
