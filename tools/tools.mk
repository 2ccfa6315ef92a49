# Tool invocations: synthesis, place and route, equivalence and simulation

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# Runs take at most FLOW_CORES threads, pinned to FLOW_CPUS
FLOW_WORK ?= $(CURDIR)/$(BUILD)/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ifp/$(FLOW_VARIANT)
FLOW_CORES ?= 8
FLOW_CPUS ?= 0-7
# Clock tree options of the place and route tool. The skew bound keeps the
# tree from spending skew on timing, and the tree gets no rule of its own,
# since the flow's hook gives the trunk one.
PNR_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -apply_ndr none \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_COMMON = $(wildcard constraints/*.sdc)

# Synthesis
$(FLOW_WORK)/synth/ifp.v: tools/synth.tcl $(RTL_FILES) $(SDC_COMMON)
	mkdir -p $(@D)
	NUM_CORES=$(FLOW_CORES) taskset -c $(FLOW_CPUS) $(SYNTH_EXE) tools/synth.tcl $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# Synthesis of a metal revision: the reference netlist of a metal-only change
$(BUILD)/revision_%/synth/ifp.v: tools/synth.tcl $(RTL_FILES) $(SDC_COMMON)
	mkdir -p $(@D)
	IFP_METAL_REVISION=$* NUM_CORES=$(FLOW_CORES) taskset -c $(FLOW_CPUS) $(SYNTH_EXE) tools/synth.tcl $(@D) $(RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# Synthesis of metal revision 2, the patched RTL of eco/revision_2.patch
REVISION_2_RTL = $(patsubst rtl/%,$(BUILD)/revision_2/rtl/%,$(RTL_FILES))
$(BUILD)/revision_2/synth/ifp.v: tools/synth.tcl $(REVISION_2_RTL) $(SDC_COMMON)
	mkdir -p $(@D)
	IFP_METAL_REVISION=2 NUM_CORES=$(FLOW_CORES) taskset -c $(FLOW_CPUS) $(SYNTH_EXE) tools/synth.tcl $(@D) $(REVISION_2_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# Synthesis of metal revision 3, revision 2 with the patch of eco/revision_3.patch
REVISION_3_RTL = $(patsubst rtl/%,$(BUILD)/revision_3/rtl/%,$(RTL_FILES))
$(BUILD)/revision_3/synth/ifp.v: tools/synth.tcl $(REVISION_3_RTL) $(SDC_COMMON)
	mkdir -p $(@D)
	IFP_METAL_REVISION=3 NUM_CORES=$(FLOW_CORES) taskset -c $(FLOW_CPUS) $(SYNTH_EXE) tools/synth.tcl $(@D) $(REVISION_3_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# Synthesis of the patched RTL of the spare-cell rehearsal
REHEARSAL_RTL = $(patsubst rtl/%,$(BUILD)/rehearsal/rtl/%,$(RTL_FILES))
$(BUILD)/rehearsal/synth/ifp.v: tools/synth.tcl $(REHEARSAL_RTL) $(SDC_COMMON)
	mkdir -p $(@D)
	NUM_CORES=$(FLOW_CORES) taskset -c $(FLOW_CPUS) $(SYNTH_EXE) tools/synth.tcl $(@D) $(REHEARSAL_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

.PHONY: tool-versions
tool-versions:
	$(SYNTH_EXE) --version
	$(PNR_EXE) -version
	$(SIM_EXE) --version
	$(EQUIV_EXE) --version

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so
# the job runs in the real build folder with its inputs one folder below.
# Scan outputs leave the comparison and the scan enable is held low, as the
# sign-off configuration's inserted ports are.
EQUIV_DIR = $(realpath $(FLOW_WORK))/equivalence
comma := ,
empty :=
space := $(empty) $(empty)
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
    RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist, \
    $(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: equivalence
equivalence: $(FLOW_RESULTS)/3_place.v
	test -d "$(realpath $(FLOW_WORK))"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top ifp $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) tools/drop_ports.py $(FLOW_RESULTS)/3_place.v $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(FLOW_WORK)/synth/hints $(EQUIV_DIR)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'ifp'" \
	  "verilog_design2_top: 'ifp'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_ref, clk_fab, clk_scan]" \
	  "control_rule: off" \
	  "clock_gates: as_enables" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: $(FLOW_CORES)" \
	  "budget_wall_s: 1200" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && taskset -c $(FLOW_CPUS) $(EQUIV_EXE) --config job.yaml \
	  > equivalence.log 2>&1; status=$$?; tail -15 equivalence.log; exit $$status
