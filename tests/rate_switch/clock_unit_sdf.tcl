# Cell delays of the synthesized clock unit at one corner, for the rate switch run
# Environment: CORNER_LIB, CLOCK_UNIT_NETLIST, SDF_FILE.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $::env(CORNER_LIB)
read_verilog $::env(CLOCK_UNIT_NETLIST)
link_design ifp_clock_unit

# Slew and load
# There is no layout of the unit yet, so wires are left out. The inputs get
# the slew of the block's usual driver (sg13g2_buf_4 at the slow corner) but
# not its delay, because the distortion budget counts from the clk_ref pin.
# clk_core carries the block's usual output load in place of the root buffer
# of the core tree.
set_input_transition 0.07 [all_inputs]
set_load 0.020 [all_outputs]

# Reset arcs are timed, so that the clears of the clk_half side get their delays
set sta_preset_clear_arcs_enabled 1

write_sdf -digits 4 $::env(SDF_FILE)
