#!/usr/bin/env bash
# Read register run of the SRAM wrappers on the RTL
# Usage: tools/sram_read.sh WORK_DIR RTL_DIR SEED THREADS
set -u

work=$1
rtl_dir=$2
seed=$3
threads=$4

sim_exe=${SIM_EXE:-poppy}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

rm -rf "$work"
mkdir -p "$work"
log=$work/rtl.log

timeout 120 "$sim_exe" sim --threads "$threads" --top ifp_sram_read_tb --seed "$seed" +define+FUNCTIONAL -nospecify \
  tests/sram_read/ifp_sram_read_tb.sv "$rtl_dir/ifp_sram_2p_256x32.sv" "$rtl_dir/ifp_sram_1p_512x64.sv" \
  -y "$rtl_dir" +libext+.sv $cell_models $sram_models "+seed=$seed" > "$log" 2>&1
status=$?
grep -E "^(sram-read|SRAM-READ|[0-9.]+ ns: )" "$log"
if [ $status -ne 0 ] || ! grep -q "^SRAM-READ PASS" "$log"; then
  tail -5 "$log" | grep -Ev "^(sram-read|SRAM-READ|[0-9.]+ ns: )"
  echo "SRAM-READ FAIL (exit $status)"
  exit 1
fi
