#!/usr/bin/env bash
# Twiddle memory across core resets: the unit bench of the bridge and the
# reset controller on the mended RTL, which must pass, and on the RTL before
# the mend, which must fail on the memory inputs
# Usage: tools/twiddle_reset.sh WORK_DIR RTL_DIR BEFORE_RTL_DIR SEED THREADS
set -u

work=$1
rtl_dir=$2
before_dir=$3
seed=$4
threads=$5

sim_exe=${SIM_EXE:-poppy}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
bench=tests/twiddle_reset/ifp_twiddle_reset_tb.sv

rm -rf "$work"
mkdir -p "$work"

run() {
  local name=$1
  local dir=$2
  timeout 300 "$sim_exe" sim --threads "$threads" --top ifp_twiddle_reset_tb --seed "$seed" +define+FUNCTIONAL -nospecify \
    $bench $cell_models $sram_models -y "$dir" +libext+.sv "+seed=$seed" > "$work/$name.log" 2>&1
  echo $?
}

status=$(run mended "$rtl_dir")
grep -E "^(ifp_twiddle_reset_tb|TWIDDLE-RESET)" "$work/mended.log" | sed "s/^/[mended] /"
if [ "$status" -ne 0 ] || ! grep -q "^TWIDDLE-RESET PASS" "$work/mended.log"; then
  tail -5 "$work/mended.log" | sed "s/^/[mended] /"
  echo "TWIDDLE-RESET FAIL: the bench did not pass on $rtl_dir (exit $status)"
  exit 1
fi

status=$(run before "$before_dir")
grep -E "^TWIDDLE-RESET" "$work/before.log" | sed "s/^/[before] /"
if [ "$status" -eq 0 ] || ! grep -q "^TWIDDLE-RESET FAIL" "$work/before.log"; then
  echo "TWIDDLE-RESET FAIL: the bench did not refuse the RTL before the mend in $before_dir (exit $status)"
  exit 1
fi
echo "twiddle-reset: the RTL before the mend was refused, as it must be"
echo "TWIDDLE-RESET PASS"
