#!/usr/bin/env bash
# One run of the top-level bench in the simulator, on an RTL folder and a
# bench folder, with cell and SRAM models; the log must then be read for
# BENCH PASS, since a failing bench still exits 0 here.
# Usage: tools/bench_run.sh RTL_DIR TB_DIR REVISION LOG THREADS PLUSARGS...
set -u
rtl=$1
tb=$2
revision=$3
log=$4
threads=$5
shift 5

sim_exe=${SIM_EXE:-poppy}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for macro in 1P_512x64 1P_256x32 2P_512x32 2P_256x32; do
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_${macro}_c2_bm_bist.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
sources=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files']))" "$rtl")

timeout 600 "$sim_exe" sim --threads "$threads" --top ifp_tb --seed 1 +define+FUNCTIONAL +define+IFP_METAL_REVISION="$revision" \
  "$tb/ifp_tb_protocol.sv" "$tb/ifp_tb.sv" $sources $models "$@" > "$log" 2>&1
