# Tie cells of the metal revision
# Each bit keeps its TIEHI and TIELO side by side, the free one too, so
# that a metal-only change can move the bit. Left free, the floorplan's
# dead-logic removal would take the unloaded one, and the tie repair would
# give each load a cell of its own and remove the shared one.
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *g_revision*u_tie_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend revision_ties [$inst getName]
  }
}
if {[llength $revision_ties] != 8} {
  error "pre floorplan: [llength $revision_ties] metal revision tie cells, not 8"
}
