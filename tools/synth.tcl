# Synthesis of ifp for the slow corner
# Words: output folder, then the RTL files.

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

# Libraries, SRAMs last because the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set_thread_count $env(NUM_CORES)

# Cells
# Flops with Q_N and scan flops stay out, so that scan insertion swaps one
# flop kind for sg13g2_sdfrbpq_1. The clock gate without a test enable is
# used only where the RTL places it.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
}

# Registers keep their RTL names and count
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_ref_n rst_fab_n}

# Inferred clock gates carry a test enable for scan
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# The metal revision (0 unless IFP_METAL_REVISION is set)
set revision [expr {[info exists env(IFP_METAL_REVISION)] ? $env(IFP_METAL_REVISION) : 0}]
read_rtl -top ifp -define IFP_METAL_REVISION=$revision {*}$sources
read_sdc -read_dir /opt/signoff constraints/ifp_full.sdc

# Hand-placed clock cells stay, also where an enable is constant
set_dont_touch [get_cells -hierarchical *u_cell]
# Both tie cells of each metal revision bit stay, the free one too
set_dont_touch [get_cells -hierarchical *u_tie_*]

synthesize -stages $out/stages
write_netlist $out/ifp.v
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
