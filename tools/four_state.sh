#!/usr/bin/env bash
# Four-state reset check of ifp on the RTL and on its synthesized netlist,
# or, with FOUR_STATE_NETLIST set, on that netlist alone (a routed one)
# Usage: tools/four_state.sh WORK_DIR RTL_DIR THREADS SEED...
# FOUR_STATE_DEFINES adds defines, such as +define+IFP_METAL_REVISION=2
set -u

work=$1
rtl_dir=$2
threads=$3
shift 3
seeds="$*"

synth_exe=${SYNTH_EXE:-gatesyn}
sim_exe=${SIM_EXE:-poppy}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram_models=""
for macro in 1P_512x64 1P_256x32 2P_512x32 2P_256x32; do
  sram_models="$sram_models $kit/sg13g2_sram/verilog/RM_IHPSG13_${macro}_c2_bm_bist.v"
done
sram_models="$sram_models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram_models="$sram_models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

rm -rf "$work"
mkdir -p "$work"
failed=0

run() {
  local name=$1
  local seed=$2
  shift 2
  local log=$work/${name}_$seed.log
  timeout 120 "$sim_exe" sim --threads "$threads" --top ifp_four_state_tb --seed "$seed" +define+FUNCTIONAL ${FOUR_STATE_DEFINES:-} \
    -f tests/four_state/ifp_four_state.f "$@" $cell_models $sram_models > "$log" 2>&1
  local status=$?
  grep -v "warning:" "$log" | grep -v "^\s*$" | sed "s/^/[$name seed $seed] /"
  if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$log"; then
    failed=1
  fi
}

# A given netlist alone
if [ -n "${FOUR_STATE_NETLIST:-}" ]; then
  if [ ! -f "$FOUR_STATE_NETLIST" ]; then
    echo "four-state: no netlist $FOUR_STATE_NETLIST"
    echo "FOUR-STATE FAIL"
    exit 1
  fi
  for seed in $seeds; do
    run routed "$seed" -nospecify "$FOUR_STATE_NETLIST"
  done
  if [ $failed -ne 0 ]; then
    echo "FOUR-STATE FAIL"
    exit 1
  fi
  echo "FOUR-STATE PASS: netlist $FOUR_STATE_NETLIST without delays, seeds $seeds"
  exit 0
fi

# RTL
for seed in $seeds; do
  run rtl "$seed" "$rtl_dir/ifp.sv" -y "$rtl_dir" +libext+.sv
done

# Netlist, where an unknown is not hidden by the RTL's if and case
if ! NUM_CORES=$threads timeout 300 "$synth_exe" tools/synth.tcl "$work/synth" "$rtl_dir"/*.sv \
     > "$work/synth.log" 2>&1; then
  tail -20 "$work/synth.log"
  echo "four-state: synthesis failed"
  failed=1
else
  for seed in $seeds; do
    run netlist "$seed" -nospecify "$work/synth/ifp.v"
  done
fi

if [ $failed -ne 0 ]; then
  echo "FOUR-STATE FAIL"
  exit 1
fi
echo "FOUR-STATE PASS: RTL and netlist without delays, seeds $seeds"
