# Hand-off views of the routed block for one functional mode at one corner:
# a timing model, and at the first call the abstract LEF. Each view is
# written in a session of its own, because with several corners loaded the
# fast view takes the slow corner's delays.

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set platform $::env(PLATFORM_DIR)

# Views of the corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# The driving cell of the slow library would be counted into every arc of
# the model, so the boundary file leaves it out here.
set ::clock_tree_built 1
set ::ifp_without_driver 1
read_sdc constraints/ifp_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_LEVEL)_${mode}_${corner} -cell_name ifp $out/ifp_${mode}_${corner}.lib

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef $::env(VIEW_LEF)
}
