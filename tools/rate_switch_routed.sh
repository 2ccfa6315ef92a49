#!/usr/bin/env bash
# Rate switch pulse run on the routed netlist with delays from the sign-off
# parasitics at the slow and fast corners, and the same run on a damaged SDF,
# which must fail.
# Usage: tools/rate_switch_routed.sh WORK_DIR DEF NETLIST SPEF_DIR SEED THREADS
# RATE_EVERY_SINK=1 watches every sink, which takes about ten minutes a corner
# on idle cores; RATE_TIMEOUT_S (900 s) bounds each corner's simulation.
# RATE_REF_PERIOD_NS (8.333) and RATE_PULSE_LIMIT_NS (4.1) set the level.
set -u

work=$1
def=$2
netlist=$3
spef_dir=$4
seed=$5
threads=$6

pnr_exe=${PNR_EXE:-laypnr}
sim_exe=${SIM_EXE:-poppy}
python=${PYTHON:-python3}
switches=${RATE_SWITCHES:-2000}
damaged_switches=${RATE_DAMAGED_SWITCHES:-100}
timeout_s=${RATE_TIMEOUT_S:-900}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for sram in $SRAMS; do
  models="$models $kit/sg13g2_sram/verilog/$sram.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bench="-f tests/rate_switch/ifp_rate_switch_routed.f"

# Level of the run, in ns to the picosecond
ref_period=${RATE_REF_PERIOD_NS:-8.333}
limit_ns=${RATE_PULSE_LIMIT_NS:-4.1}
for value in "$ref_period" "$limit_ns"; do
  if ! [[ $value =~ ^[0-9]+([.][0-9]{1,3})?$ ]] || ! awk -v value="$value" 'BEGIN { exit !(value > 0) }'; then
    echo "RATE-SWITCH-ROUTED FAIL: clk_ref period $ref_period ns or pulse limit $limit_ns ns is not a time in ns"
    exit 1
  fi
done
if [ -n "${IFP_CLK_REF_PERIOD:-}" ] \
   && ! awk -v flow="$IFP_CLK_REF_PERIOD" -v bench="$ref_period" 'BEGIN { exit !(flow == bench) }'; then
  echo "RATE-SWITCH-ROUTED FAIL: IFP_CLK_REF_PERIOD is $IFP_CLK_REF_PERIOD ns, but the run is for $ref_period ns"
  exit 1
fi
if [ "$ref_period" != 8.333 ] || [ "$limit_ns" != 4.1 ]; then
  echo "rate-switch-routed: clk_ref period $ref_period ns, pulse limit $limit_ns ns"
fi

rm -rf "$work"
mkdir -p "$work"
failed=0

fail() {
  echo "rate-switch-routed: $*"
  failed=1
}

for input in "$def" "$netlist" "$spef_dir/slow_1p08V_125C.spef" "$spef_dir/fast_1p32V_m40C.spef"; do
  if [ ! -s "$input" ]; then
    echo "RATE-SWITCH-ROUTED FAIL: $input is missing"
    exit 1
  fi
done

# Simulation of one corner: directory, SDF, switches, name
simulate() {
  local dir=$1
  local sdf=$2
  local count=$3
  local name=$4
  timeout "$timeout_s" "$sim_exe" sim --threads "$threads" --top ifp_rate_switch_routed_tb --seed "$seed" \
    +incdir+"$dir" -sdf "max:ifp_rate_switch_routed_tb.dut=$sdf" +no_notifier \
    -tchk_report "$dir/checks_$name.txt" "+delays=$name" "+switches=$count" \
    "+ref_period_ns=$ref_period" "+pulse_limit_ns=$limit_ns" \
    $bench "$netlist" $models > "$dir/$name.log" 2>&1
}

# Shortest pulse of a run: value, phase and pin
shortest() {
  awk -F'\t' '$1 == "pulse" {
      if ($6 < best) { best = $6; phase = "high"; pin = $2; at = $7 }
      if ($8 < best) { best = $8; phase = "low"; pin = $2; at = $9 }
    }
    BEGIN { best = 1e9 }
    END { if (best < 1e9) printf "%.4f\t%s\t%s\t%s\n", best, phase, pin, at }' "$1"
}

declare -A cell_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A macro_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)
figures=""

for corner in slow fast; do
  dir=$work/$corner
  mkdir -p "$dir"
  cells=${cell_corner[$corner]}

  # Delays and the clk_core network from the timer, under the constraints of
  # the run's clk_ref period
  libs="$PLATFORM_DIR/lib/sg13g2_stdcell_$cells.lib"
  for sram in $SRAMS; do
    libs="$libs $kit/sg13g2_sram/lib/${sram}_${macro_corner[$corner]}.lib"
  done
  if ! IFP_CLK_REF_PERIOD=$ref_period RATE_LIB_FILES="$libs" RATE_DEF=$def RATE_SPEF=$spef_dir/$cells.spef \
       RATE_SDF=$dir/ifp.sdf RATE_NETWORK=$dir/network.tsv \
       timeout 300 "$pnr_exe" -threads 1 -exit tests/rate_switch/routed_clock.tcl > "$dir/timer.log" 2>&1 \
     || [ ! -s "$dir/ifp.sdf" ] || [ ! -s "$dir/network.tsv" ]; then
    tail -20 "$dir/timer.log"
    fail "no delays or clock network for the $corner corner"
    continue
  fi
  grep "^rate-switch:" "$dir/timer.log" | sed "s/^/[$corner] /"

  # Probes, held pins and, at the slow corner, the damaged SDF
  options=""
  [ "$corner" = slow ] && options="--damaged-sdf $dir/damaged.sdf"
  [ -n "${RATE_EVERY_SINK:-}" ] && options="$options --every-sink"
  if ! "$python" tests/rate_switch/rate_probes.py --network "$dir/network.tsv" --probes "$dir/probes.svh" \
       --units "$dir/units.txt" --netlist "$netlist" --sdf "$dir/ifp.sdf" $options > "$dir/probes.log" 2>&1; then
    cat "$dir/probes.log"
    fail "no probes for the $corner corner"
    continue
  fi
  grep "^rate_probes:" "$dir/probes.log" | sed "s/^/[$corner] /"
  absent=$(awk '$1 == "ABSENT" {print $2}' "$dir/probes.log")
  probes=$(awk '$1 == "PROBES" {print $2}' "$dir/probes.log")

  simulate "$dir" "$dir/ifp.sdf" "$switches" "$corner"
  status=$?
  log=$dir/$corner.log
  grep -E "^(requests|RATE-SWITCH|measuring)" "$log" | sed "s/^/[$corner] /"
  if [ $status -ne 0 ] || ! grep -q "^RATE-SWITCH SWITCHES DONE" "$log"; then
    grep -E "^(Error|ERROR|poppy:)|error" "$log" | head -10 | sed "s/^/[$corner] /"
    fail "run at the $corner corner failed (exit $status)"
  fi

  # Every cell must be annotated, and only wires into cells that the netlist
  # leaves out (antenna diodes) may stay unresolved
  annotation=$(grep "^\[sdf\]" "$log")
  if ! grep -q "(0 not found, 0 CELLTYPE mismatch)" <<< "$annotation" \
     || ! grep -q "parse errors 0" <<< "$annotation" \
     || ! grep -q " $absent unresolved)" <<< "$annotation"; then
    echo "[$corner] $annotation"
    fail "delays of the $corner corner were not all annotated ($absent wires into absent cells expected unresolved)"
  fi

  # Pulses at every probe
  pulses=$(grep -c "^pulse" "$log")
  if [ "$pulses" -ne "$probes" ]; then
    fail "$pulses of $probes probes reported at the $corner corner"
  fi
  result=$(shortest "$log")
  if [ -z "$result" ]; then
    fail "no pulse was measured at the $corner corner"
  else
    read -r value phase pin at <<< "$result"
    echo "[$corner] shortest pulse $value ns ($phase) at $pin, $at ns"
    awk -v value="$value" -v limit=$limit_ns 'BEGIN { exit !(value < limit) }' \
      && fail "pulse of $value ns under $limit_ns ns at the $corner corner"
    figures="$figures $value"
    awk -F'\t' '$1 == "pulse"' "$log" > "$dir/pulses.tsv"
    awk -F'\t' '{
        kind = $3; sub(/-.*/, "", kind)
        value = ($6 < $8) ? $6 : $8
        if (!(kind in best) || value < best[kind]) best[kind] = value
        steady = ($13 < $14) ? $13 : $14
        if (!(kind in first) || steady < first[kind]) first[kind] = steady
      }
      END { for (kind in best) printf " %s %.4f (first full-rate phase %.4f),", kind, best[kind], first[kind] }' \
      "$dir/pulses.tsv" | sed "s/^/[$corner] shortest by kind:/; s/,$/\n/"
  fi

  # Timing checks while the pulses are measured. In the clock unit only the
  # first stage of a synchronizer may fail, and a pulse width check never.
  # Elsewhere the resets and the crossings of the idle core fail setup
  # checks, which are counted only.
  from=$(awk '$1 == "measuring" {print int($3 * 1000)}' "$log")
  if [ ! -f "$dir/checks_$corner.txt" ] || [ -z "$from" ]; then
    fail "no timing check report or start of measurement at the $corner corner"
  else
    awk -F'\t' -v from="$from" -v units="$dir/units.txt" '
      BEGIN { while ((getline name < units) > 0) unit["ifp_rate_switch_routed_tb.dut." name] = 1 }
      NR > 1 && $1 >= from {
        if ($4 ~ /width/ || (($2 in unit) && $2 !~ /[.]stage1([$[]|$)/)) print > "/dev/stderr"
        else if ($2 in unit) first++
        else other++
      }
      END { printf "%d %d\n", first, other }' "$dir/checks_$corner.txt" > "$dir/checks_counts.txt" 2> "$dir/checks_clock.txt"
    read -r first other < "$dir/checks_counts.txt"
    echo "[$corner] timing check violations while measured: $first at first synchronizer stages of the clock unit, $other elsewhere in the core"
    if [ -s "$dir/checks_clock.txt" ]; then
      head -5 "$dir/checks_clock.txt" | sed "s/^/[$corner] timing check: /"
      fail "timing checks failed in the clock unit or on a pulse width at the $corner corner"
    fi
  fi
done

# Negative run: one wire delay into a sink is raised, so its high phase
# shrinks under the limit, and the run must fail on that pin
dir=$work/slow
if [ -s "$dir/damaged.sdf" ]; then
  victim=$(awk '$1 == "DAMAGED" {print $2}' "$dir/probes.log")
  simulate "$dir" "$dir/damaged.sdf" "$damaged_switches" damaged
  status=$?
  read -r value phase pin at <<< "$(shortest "$dir/damaged.log")"
  if [ $status -ne 0 ] && [ "${pin:-}" = "$victim" ] \
     && awk -v value="${value:-9}" -v limit=$limit_ns 'BEGIN { exit !(value < limit) }'; then
    echo "[damaged] shortest pulse $value ns ($phase) at $pin: refused, as it must be"
  else
    fail "the damaged SDF was not refused (exit $status, shortest ${value:-none} ns at ${pin:-none}, damaged $victim)"
  fi
else
  fail "no damaged SDF"
fi

if [ -n "$figures" ]; then
  echo "FIGURE min_clk_core_pulse_routed_ns $(printf '%s\n' $figures | sort -g | head -1)"
fi
if [ $failed -ne 0 ]; then
  echo "RATE-SWITCH-ROUTED FAIL"
  exit 1
fi
echo "RATE-SWITCH-ROUTED PASS: routed netlist, $switches switches at each corner, clock gates held open"
