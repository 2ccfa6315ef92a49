# Flow checks that stop the run

# Every input has a delay, every endpoint a constraint and every register a
# clock, and no loop or clock conflict is left
proc check_constrained {} {
  with_output_to_variable text {check_setup -verbose}
  if {[string trim $text] ne ""} {
    puts $text
    error "constraints: check_setup is not clean"
  }
}

# Macros are fixed, R0 or MX, inside the core and clear of each other's halos
proc check_macros {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} {
      error "macros: $name is [$inst getOrient], not R0 or MX"
    }
    if {![$inst isFixed]} {
      error "macros: $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set gap [expr {round(2 * $halo * $dbu)}]
  foreach first $boxes {
    foreach second $boxes {
      lassign $first a ax0 ay0 ax1 ay1
      lassign $second b bx0 by0 bx1 by1
      if {[string compare $a $b] >= 0} continue
      if {$bx0 < $ax1 + $gap && $ax0 < $bx1 + $gap && $by0 < $ay1 + $gap && $ay0 < $by1 + $gap} {
        error "macros: $a and $b are closer than [expr {2 * $halo}] um"
      }
    }
  }
  puts "macros: [llength $boxes] fixed, R0 or MX, inside the core and apart"
}
