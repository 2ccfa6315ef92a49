# Deliberate test bug: a change that puts a ninth load on a net, which the
# change stage must refuse. Spare module 0's first NAND2 input joins the net
# of a register file reset leaf that already has eight loads.
set block [ord::get_db_block]
set full ""
foreach net [$block getNets] {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$loads == 8 && [$net getSigType] eq "SIGNAL"} {
    set full $net
    break
  }
}
if {$full eq ""} {
  error "overload: no net with eight loads"
}
eco_connect spare_0_nand2_0 A $full
