# Synthesis of the clock unit alone at the slow corner, for the rate switch run
# Words: output folder, RTL folder.

set out [lindex $argv 0]
set rtl [lindex $argv 1]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set_thread_count $env(NUM_CORES)

# Cells as in the full synthesis
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top ifp_clock_unit -library_dir $rtl $rtl/ifp_clock_unit.sv

set_dont_touch [get_cells -hierarchical *u_cell]

synthesize
write_netlist -flat $out/ifp_clock_unit.v
report_cell_usage -flat > $out/cells.txt
