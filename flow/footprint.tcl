# Pins, then the tie cells of the metal revision
source $::env(FLOORPLAN_PINS_TCL)

# The tie repair that follows gives every tie load a cell of its own and
# removes the shared one. Each metal revision bit must keep its TIEHI and
# TIELO side by side, the free one too, so both stay as synthesis left them.
set revision_ties [get_cells -hierarchical *g_revision*u_tie_*]
if {[llength $revision_ties] != 8} {
  error "footprint: [llength $revision_ties] metal revision tie cells, not 8"
}
set_dont_touch $revision_ties
