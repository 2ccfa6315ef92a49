# Drive and load at every port

# The hand-off timing models are written without it, because a model would
# count the driving cell into every arc.
if {![info exists ::ifp_without_driver]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Transition at every port, as the integration notes state for the chip: an
# input is driven with at most 0.5 ns, and an output gives at most 0.5 ns
# into its load, at the slow corner and so at the fast one too.
set_max_transition 0.5 [all_inputs]
set_max_transition 0.5 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
