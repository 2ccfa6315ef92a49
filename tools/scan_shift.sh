#!/usr/bin/env bash
# Scan shift simulation of every chain of a stitched netlist
# Usage: tools/scan_shift.sh WORK_DIR NETLIST STITCH_LOG THREADS
set -u

work=$1
netlist=$2
stitch_log=$3
threads=$4

sim_exe=${SIM_EXE:-poppy}
python=${PYTHON:-python3}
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

for input in "$netlist" "$stitch_log"; do
  if [ ! -s "$input" ]; then
    echo "SCAN-SHIFT FAIL: $input is missing"
    exit 1
  fi
done

failed=0

# Chains traced in the netlist, held to the flow's stitching summary
"$python" -B scripts/scan_chains.py "$netlist" --report "$stitch_log" \
  --plusargs "$work/chains.f" > "$work/chains.log" 2>&1
trace_status=$?
cat "$work/chains.log"
if [ $trace_status -ne 0 ]; then
  echo "scan-shift: the chains in the netlist are not the stitched ones"
  failed=1
fi

# Shift by the flow's lengths, with cell delays off. This simulator was not
# seen to lose bits behind a longer clock path (a 16-buffer detour on one
# flop's clock, and the routed clock tree), so no delays are annotated.
log=$work/scan_shift.log
timeout 600 "$sim_exe" sim --threads "$threads" --top ifp_scan_shift_tb +define+FUNCTIONAL -nospecify \
  -f tests/scan_shift/ifp_scan_shift.f -f "$work/chains.f" "$netlist" $cell_models $sram_models \
  > "$log" 2>&1
status=$?
grep -E "^(chain|scan-shift|[0-9.]+ ns:)" "$log" | sed "s/^/[simulation] /"
grep "^FIGURE" "$log"
if [ $status -ne 0 ] || ! grep -q "^SCAN-SHIFT PASS" "$log"; then
  tail -5 "$log" | grep -Ev "^(chain|SCAN-SHIFT|FIGURE|[0-9.]+ ns:)" | sed "s/^/[simulation] /"
  echo "scan-shift: simulation failed (exit $status)"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "SCAN-SHIFT FAIL"
  exit 1
fi
grep "^SCAN-SHIFT PASS" "$log"
