# Metal revision change: each bit of ID 3:0 takes the tie cell of its value
set revision $::env(ECO_REVISION)
if {![string is integer -strict $revision] || $revision < 0 || $revision > 15} {
  error "eco: revision $revision is not a number from 0 to 15"
}

set ties [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_revision\\?\[([0-3])\\?\]\.u_tie_(high|low)$} [$inst getName] - bit value]} {
    dict set ties $bit $value [$inst getName]
  }
}
if {[dict size $ties] != 4} {
  error "eco: found the tie cells of [dict size $ties] revision bits, not 4"
}

proc eco_loads {inst_name pin} {
  set net [[eco_inst $inst_name] findITerm $pin]
  set net [$net getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

for {set bit 0} {$bit < 4} {incr bit} {
  set value [expr {($revision >> $bit) & 1}]
  set high [dict get $ties $bit high]
  set low [dict get $ties $bit low]
  if {$value && [eco_loads $low L_LO]} {
    set moved [eco_move_loads [eco_output_net $low L_LO] [eco_output_net $high L_HI]]
  } elseif {!$value && [eco_loads $high L_HI]} {
    set moved [eco_move_loads [eco_output_net $high L_HI] [eco_output_net $low L_LO]]
  } else {
    set moved 0
  }
  eco_note "revision bit $bit is $value: $moved loads moved"
}
