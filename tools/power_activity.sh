#!/usr/bin/env bash
# Activity of the workload's busy and idle windows on a gate-level netlist
# Usage: tools/power_activity.sh WORK_DIR NETLIST RTL_DIR THREADS SEED
# BENCH_PLUSARGS go to every run, such as the level's +period_ns=.
set -u

work=$1
netlist=$2
rtl_dir=$3
threads=$4
seed=$5

sim_exe=${SIM_EXE:-poppy}
plusargs=${BENCH_PLUSARGS:-}
python=${PYTHON:-python3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram_models=""
for macro in 1P_512x64 1P_256x32 2P_512x32 2P_256x32; do
  sram_models="$sram_models $kit/sg13g2_sram/verilog/RM_IHPSG13_${macro}_c2_bm_bist.v"
done
sram_models="$sram_models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram_models="$sram_models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bench="tb/ifp_tb.sv -y tb +libext+.sv"
scope=ifp_tb/dut

rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "power-activity: $*"
  echo "POWER-ACTIVITY FAIL"
  exit 1
}

[ -s "$netlist" ] || fail "$netlist is missing"

figure() {
  grep -m1 "^FIGURE $2 " "$1" | awk '$3 ~ /^[0-9]+$/ {print $3}'
}

# Windows from the workload on the RTL
rtl_log=$work/rtl.log
timeout 300 "$sim_exe" sim --threads "$threads" --top ifp_tb --seed "$seed" +define+FUNCTIONAL \
  $bench "$rtl_dir"/*.sv $sram_models $cell_models +test=workload "+seed=$seed" $plusargs > "$rtl_log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$rtl_log"; then
  grep -E "^(BENCH|ERROR)" "$rtl_log" | head -5
  fail "RTL workload failed (exit $status)"
fi
declare -A window
for name in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do
  window[$name]=$(figure "$rtl_log" $name)
  [ -n "${window[$name]}" ] || fail "no $name from the RTL workload"
done
echo "power-activity: RTL windows busy ${window[busy_start_ns]} to ${window[busy_end_ns]} ns," \
  "idle ${window[idle_start_ns]} to ${window[idle_end_ns]} ns"

# Both windows on the netlist, side by side, each run stopped at its window's
# end. Ticks are picoseconds, the finest precision of the bench and the models.
run_threads=$(( threads > 1 ? threads / 2 : 1 ))
for part in busy idle; do
  from=$(( window[${part}_start_ns] * 1000 ))
  to=$(( window[${part}_end_ns] * 1000 ))
  timeout 3600 "$sim_exe" sim --threads "$run_threads" --top ifp_tb --seed "$seed" +define+FUNCTIONAL -nospecify \
    $bench "$netlist" $sram_models $cell_models +test=workload "+seed=$seed" $plusargs \
    --activity "$work/${part}_nets.saif" --activity-from "$from" -timeout "$to" \
    --status "$work/$part.status" --status-ended > "$work/$part.log" 2>&1 &
  eval "${part}_job=$!"
done
wait "$busy_job"
wait "$idle_job"

# A run stopped at its window's end exits 1, so the status file tells how it
# ended. It gives the time of the last event, which lies within half a clk_ref
# period of the stop.
for part in busy idle; do
  log=$work/$part.log
  to=$(( window[${part}_end_ns] * 1000 ))
  reached=$(sed -n 2p "$work/$part.status" 2>/dev/null | awk '$1 == "timeout" && $2 ~ /^[0-9]+$/ {print $2}')
  if [ -z "$reached" ] || [ $(( to - reached )) -gt 4200 ] || [ "$reached" -gt "$to" ] \
     || grep -Eq "^(BENCH FAIL|ERROR)" "$log"; then
    grep -E "^(BENCH|ERROR)" "$log" | head -5
    fail "netlist run of the $part window did not reach $to ps: $(tr '\n' ' ' < "$work/$part.status" 2>/dev/null)"
  fi
  [ -s "$work/${part}_nets.saif" ] || fail "no activity from the $part window"
done

# The netlist must reach the windows on the same cycles as the RTL
for name in busy_start_ns busy_end_ns idle_start_ns; do
  value=$(figure "$work/idle.log" $name)
  if [ "$value" != "${window[$name]}" ]; then
    fail "$name is ${value:-missing} on the netlist and ${window[$name]} ns on the RTL"
  fi
done

for part in busy idle; do
  expected=$(( (window[${part}_end_ns] - window[${part}_start_ns]) * 1000 ))
  duration=$(grep -m1 -o "(DURATION [0-9]*)" "$work/${part}_nets.saif" | tr -dc 0-9)
  if [ -z "$duration" ] || [ $(( expected - duration )) -gt $(( expected / 1000 )) ] \
     || [ $(( duration - expected )) -gt $(( expected / 1000 )) ]; then
    fail "the $part activity lasts ${duration:-no} ps, the window $expected ps"
  fi
  "$python" -B scripts/saif_pins.py "$netlist" "$work/${part}_nets.saif" --scope "$scope" \
    --out "$work/$part.saif" | sed "s/^/[$part] /"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "pin records of the $part window"
done
echo "POWER-ACTIVITY PASS: $work/busy.saif and $work/idle.saif, zero-delay netlist runs, scope $scope"
