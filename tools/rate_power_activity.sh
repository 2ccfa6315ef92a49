#!/usr/bin/env bash
# Activity of the busy window at each core rate, from zero-delay runs of the
# rate power bench on a gate-level netlist
# Usage: tools/rate_power_activity.sh WORK_DIR NETLIST RTL_DIR SEED RATE...
# BENCH_PLUSARGS go to every run, for a negative run such as +flip=N.
set -u

work=$1
netlist=$2
rtl_dir=$3
seed=$4
shift 4
rates="$*"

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
bench="tests/power/ifp_sram_access.sv tests/power/ifp_rate_power_tb.sv"
top=ifp_rate_power_tb
scope=$top/dut

rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "rate-power-activity: $*"
  echo "RATE-POWER-ACTIVITY FAIL"
  exit 1
}

[ -s "$netlist" ] || fail "$netlist is missing"
[ -n "$rates" ] || fail "no rate given"
for rate in $rates; do
  [ "$rate" = full ] || [ "$rate" = low ] || fail "unknown rate $rate"
done

figure() {
  grep -m1 "^FIGURE $2 " "$1" | awk '$3 ~ /^[0-9]+$/ {print $3}'
}

bench_failed() {
  grep -E "^(BENCH FAIL|ERROR)" "$1" | head -3
}

# Windows and access counts from the RTL
declare -A start_ns end_ns
for rate in $rates; do
  log=$work/rtl_$rate.log
  timeout 600 "$sim_exe" sim --threads 1 --top $top --seed "$seed" +define+FUNCTIONAL \
    $bench "$rtl_dir"/*.sv $sram_models $cell_models "+rate=$rate" "+seed=$seed" $plusargs > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
    bench_failed "$log"
    fail "RTL run at the $rate rate failed (exit $status)"
  fi
  start_ns[$rate]=$(figure "$log" busy_start_ns)
  end_ns[$rate]=$(figure "$log" busy_end_ns)
  [ -n "${start_ns[$rate]}" ] && [ -n "${end_ns[$rate]}" ] || fail "no busy window from the RTL run at the $rate rate"
  echo "rate-power-activity: $rate rate, RTL busy window ${start_ns[$rate]} to ${end_ns[$rate]} ns," \
    "$(figure "$log" core_cycles_per_interferogram) core cycles per interferogram"
done

# The netlist runs go side by side, one thread each. The bench stops at the
# end of its window, so the activity starts at the window's start from the
# RTL and ends with the run.
for rate in $rates; do
  from=$(( start_ns[$rate] * 1000 ))
  timeout 3600 "$sim_exe" sim --threads 1 --top $top --seed "$seed" +define+FUNCTIONAL -nospecify \
    $bench "$netlist" $sram_models $cell_models "+rate=$rate" "+seed=$seed" $plusargs \
    --activity "$work/${rate}_nets.saif" --activity-from "$from" \
    --status "$work/$rate.status" --status-ended > "$work/netlist_$rate.log" 2>&1 &
  eval "job_$rate=$!"
done
for rate in $rates; do
  eval "wait \$job_$rate"
  status=$?
  log=$work/netlist_$rate.log
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
    bench_failed "$log"
    fail "netlist run at the $rate rate failed (exit $status): $(tr '\n' ' ' < "$work/$rate.status" 2>/dev/null)"
  fi
done

# The netlist must reach the window on the same cycles as the RTL and make
# the same accesses in it
for rate in $rates; do
  rtl_log=$work/rtl_$rate.log
  log=$work/netlist_$rate.log
  for name in busy_start_ns busy_end_ns core_cycles_per_interferogram; do
    value=$(figure "$log" $name)
    if [ "$value" != "$(figure "$rtl_log" $name)" ]; then
      fail "$name at the $rate rate is ${value:-missing} on the netlist and $(figure "$rtl_log" $name) on the RTL"
    fi
  done
  grep "^FIGURE u_" "$rtl_log" > "$work/rtl_${rate}_accesses.txt"
  grep "^FIGURE u_" "$log" > "$work/netlist_${rate}_accesses.txt"
  [ "$(wc -l < "$work/rtl_${rate}_accesses.txt")" -eq 20 ] || fail "access counts missing from the RTL run"
  if ! diff -q "$work/rtl_${rate}_accesses.txt" "$work/netlist_${rate}_accesses.txt" > /dev/null; then
    diff "$work/rtl_${rate}_accesses.txt" "$work/netlist_${rate}_accesses.txt" | head -6
    fail "SRAM accesses at the $rate rate differ between the netlist and the RTL"
  fi
  grep "^sram: " "$log" | sed "s/^sram:/[$rate]/"
done

# Pin records for the timer
for rate in $rates; do
  expected=$(( (end_ns[$rate] - start_ns[$rate]) * 1000 ))
  saif=$work/${rate}_nets.saif
  [ -s "$saif" ] || fail "no activity from the $rate run"
  duration=$(grep -m1 -o "(DURATION [0-9]*)" "$saif" | tr -dc 0-9)
  if [ -z "$duration" ] || [ $(( expected - duration )) -gt $(( expected / 1000 )) ] \
     || [ $(( duration - expected )) -gt $(( expected / 1000 )) ]; then
    fail "the $rate activity lasts ${duration:-no} ps, the window $expected ps"
  fi
  "$python" -B scripts/saif_pins.py "$netlist" "$saif" --scope "$scope" --out "$work/$rate.saif" | sed "s/^/[$rate] /"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "pin records of the $rate run"
  grep -E "^FIGURE busy_(ns|interferograms) [0-9]+$" "$work/netlist_$rate.log" > "$work/$rate.window"
  [ "$(wc -l < "$work/$rate.window")" -eq 2 ] || fail "no window length from the $rate run"
done
echo "RATE-POWER-ACTIVITY PASS: $(for rate in $rates; do printf '%s ' "$work/$rate.saif"; done)zero-delay netlist runs, scope $scope"
