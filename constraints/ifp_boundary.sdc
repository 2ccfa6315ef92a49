# Drive and load at every port

# The hand-off timing models are written without it, because a model would
# count the driving cell into every arc.
if {![info exists ::ifp_without_driver]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
