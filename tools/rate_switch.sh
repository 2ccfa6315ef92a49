#!/usr/bin/env bash
# Rate switch pulse run of the clock unit: RTL, netlist without delays, and
# netlist with the slow and fast corners' cell delays.
# Usage: tools/rate_switch.sh WORK_DIR RTL_DIR SEED THREADS
# RATE_REF_PERIOD_NS (8.333) and RATE_PULSE_LIMIT_NS (4.1) set the level.
set -u

work=$1
rtl_dir=$2
seed=$3
threads=$4

synth_exe=${SYNTH_EXE:-gatesyn}
pnr_exe=${PNR_EXE:-laypnr}
sim_exe=${SIM_EXE:-poppy}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
cell_models="$kit/verilog/sg13g2_stdcell.v $kit/verilog/sg13g2_udp.v"
bench=tests/rate_switch/ifp_rate_switch.f

# Level of the run, in ns to the picosecond
ref_period=${RATE_REF_PERIOD_NS:-8.333}
limit_ns=${RATE_PULSE_LIMIT_NS:-4.1}
for value in "$ref_period" "$limit_ns"; do
  if ! [[ $value =~ ^[0-9]+([.][0-9]{1,3})?$ ]] || ! awk -v value="$value" 'BEGIN { exit !(value > 0) }'; then
    echo "RATE-SWITCH FAIL: clk_ref period $ref_period ns or pulse limit $limit_ns ns is not a time in ns"
    exit 1
  fi
done
if [ -n "${IFP_CLK_REF_PERIOD:-}" ] \
   && ! awk -v flow="$IFP_CLK_REF_PERIOD" -v bench="$ref_period" 'BEGIN { exit !(flow == bench) }'; then
  echo "RATE-SWITCH FAIL: IFP_CLK_REF_PERIOD is $IFP_CLK_REF_PERIOD ns, but the run is for $ref_period ns"
  exit 1
fi
if [ "$ref_period" != 8.333 ] || [ "$limit_ns" != 4.1 ]; then
  echo "rate-switch: clk_ref period $ref_period ns, pulse limit $limit_ns ns"
fi

rm -rf "$work"
mkdir -p "$work"
failed=0

fail() {
  echo "rate-switch: $*"
  failed=1
}

# Synthesis of the clock unit alone
if ! NUM_CORES=$threads timeout 300 "$synth_exe" tools/clock_unit_synth.tcl "$work/synth" "$rtl_dir" \
     > "$work/synth.log" 2>&1; then
  tail -20 "$work/synth.log"
  echo "RATE-SWITCH FAIL: synthesis of ifp_clock_unit failed"
  exit 1
fi
netlist=$work/synth/ifp_clock_unit.v

# Cell delays per corner
declare -A corner_lib=(
  [slow]=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  [fast]=$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
)
for corner in slow fast; do
  if ! CORNER_LIB=${corner_lib[$corner]} CLOCK_UNIT_NETLIST=$netlist SDF_FILE=$work/ifp_clock_unit_$corner.sdf \
       timeout 120 "$pnr_exe" -exit tests/rate_switch/clock_unit_sdf.tcl > "$work/sdf_$corner.log" 2>&1 \
     || [ ! -s "$work/ifp_clock_unit_$corner.sdf" ]; then
    tail -20 "$work/sdf_$corner.log"
    echo "RATE-SWITCH FAIL: no delays for the $corner corner"
    exit 1
  fi
done

# Simulation runs
run() {
  local name=$1
  shift
  local log=$work/$name.log
  timeout 120 "$sim_exe" sim --threads "$threads" --top ifp_rate_switch_tb --seed "$seed" \
    "+ref_period_ns=$ref_period" "+pulse_limit_ns=$limit_ns" -f "$bench" "$@" $cell_models > "$log" 2>&1
  local status=$?
  local summary="^(rate-switch|requests|full rate|shortest|longest|clk_half register|RATE-SWITCH|FIGURE)"
  grep -E "$summary" "$log" | grep -v "^FIGURE" | sed "s/^/[$name] /"
  if [ $status -ne 0 ] || ! grep -q "^RATE-SWITCH PASS" "$log"; then
    tail -5 "$log" | grep -Ev "$summary" | sed "s/^/[$name] /"
    fail "run $name failed (exit $status)"
  fi
}

run rtl -nospecify +delays=none +define+CLOCK_UNIT_RTL "$rtl_dir/ifp_clock_unit.sv" -y "$rtl_dir" +libext+.sv
run netlist -nospecify +delays=none "$netlist"
for corner in slow fast; do
  run "$corner" -sdf "max:ifp_rate_switch_tb.dut=$work/ifp_clock_unit_$corner.sdf" \
    +no_notifier -tchk_report "$work/checks_$corner.txt" "+delays=$corner" "$netlist"

  # Every cell must be annotated
  if ! grep -q "(0 not found, 0 CELLTYPE mismatch)" "$work/$corner.log" \
     || ! grep -q "0 unresolved" "$work/$corner.log" \
     || ! grep -q "parse errors 0" "$work/$corner.log"; then
    grep "^\[sdf\]" "$work/$corner.log"
    fail "delays of the $corner corner were not all annotated"
  fi

  # Setup and hold may fail only at the first stage of a synchronizer
  if [ ! -f "$work/checks_$corner.txt" ]; then
    fail "no timing check report for the $corner corner"
  else
    first_stage='[.]u_(request_ref|request_half|ref_seen|half_seen)[.]stage1([^0-9.]|$)'
    awk -F'\t' -v pattern="$first_stage" 'NR > 1 && $2 !~ pattern' "$work/checks_$corner.txt" \
      > "$work/checks_${corner}_other.txt"
    if [ -s "$work/checks_${corner}_other.txt" ]; then
      head -10 "$work/checks_${corner}_other.txt" | sed "s/^/[$corner] timing check: /"
      fail "timing checks failed outside the synchronizers at the $corner corner"
    else
      echo "[$corner] timing check violations, all at synchronizer first stages:" \
        $(awk -F'\t' 'NR > 1 {sub(/.*dut[.]/, "", $2); sub(/[.]stage1.*/, "", $2); print $2}' "$work/checks_$corner.txt" \
          | sort | uniq -c | awk '{print $2, $1}')
    fi
  fi
done

# The figure is the worst of the two corners with delays. Each run has already
# held its own pulses to the limit.
figure=$(grep -h "^FIGURE min_clk_core_pulse_ns" "$work/slow.log" "$work/fast.log" | awk '{print $3}' | sort -g | head -1)
if [ -z "$figure" ]; then
  fail "no pulse figure was reported"
else
  echo "FIGURE min_clk_core_pulse_ns $figure"
fi

if [ $failed -ne 0 ]; then
  echo "RATE-SWITCH FAIL"
  exit 1
fi
echo "RATE-SWITCH PASS: clock unit output only, cell delays of both corners, no wires or clock tree"
