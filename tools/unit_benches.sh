#!/usr/bin/env bash
# Unit benches on the RTL: the SRAM read registers, the BAND_START copy and
# the busy flag of the nonlinearity unit
# Usage: tools/unit_benches.sh WORK_DIR RTL_DIR SEED THREADS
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
failed=0

# name, top, verdict word, then the files
run() {
  local name=$1
  local top=$2
  local word=$3
  shift 3
  local log=$work/$name.log
  timeout 120 "$sim_exe" sim --threads "$threads" --top "$top" --seed "$seed" +define+FUNCTIONAL -nospecify \
    "$@" -y "$rtl_dir" +libext+.sv "+seed=$seed" > "$log" 2>&1
  local status=$?
  grep -E "^($name|$word|[0-9.]+ ns: )" "$log" | sed "s/^/[$name] /"
  if [ $status -ne 0 ] || ! grep -q "^$word PASS" "$log"; then
    tail -5 "$log" | grep -Ev "^($name|$word|[0-9.]+ ns: )" | sed "s/^/[$name] /"
    echo "[$name] failed (exit $status)"
    failed=1
  fi
}

run sram-read ifp_sram_read_tb SRAM-READ tests/sram_read/ifp_sram_read_tb.sv \
  "$rtl_dir/ifp_sram_2p_256x32.sv" "$rtl_dir/ifp_sram_1p_512x64.sv" $cell_models $sram_models
run band-copy ifp_band_copy_tb BAND-COPY tests/band_copy/ifp_band_copy_tb.sv "$rtl_dir/ifp_ahb_regs.sv" $cell_models
run nonlin-idle ifp_nonlin_idle_tb NONLIN-IDLE tests/nonlin_idle/ifp_nonlin_idle_tb.sv "$rtl_dir/ifp_nonlin.sv"

if [ $failed -ne 0 ]; then
  echo "UNIT-BENCHES FAIL"
  exit 1
fi
echo "UNIT-BENCHES PASS"
