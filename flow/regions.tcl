# SRAM read registers are kept in a strip in front of their macro's pin edge,
# just outside the halo, because the macros give their data late and the
# register must sit at the pins.

proc read_register_regions {halo depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set depth [expr {round($depth * $dbu)}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set wrapper [lindex [split [$macro getName] .] 0]
    set box [$macro getBBox]

    # Pin edge of the placed macro, from its signal pins
    set pin_y {}
    foreach term [$macro getITerms] {
      if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
      lappend pin_y [[$term getBBox] yMin]
    }
    set south [expr {abs([tcl::mathfunc::min {*}$pin_y] - [$box yMin]) < abs([tcl::mathfunc::min {*}$pin_y] - [$box yMax])}]
    if {$south} {
      set top [expr {[$box yMin] - $halo}]
      set strip [list [$box xMin] [expr {$top - $depth}] [$box xMax] $top]
    } else {
      set bottom [expr {[$box yMax] + $halo}]
      set strip [list [$box xMin] $bottom [$box xMax] [expr {$bottom + $depth}]]
    }

    # A strip that runs into another macro's halo is cut short there, or,
    # where less than a row pair of room is left, moves on past that macro.
    set least [expr {round(10.0 * $dbu)}]
    set moved 1
    while {$moved} {
      set moved 0
      lassign $strip sx0 sy0 sx1 sy1
      foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock] || $other eq $macro} continue
        set obox [$other getBBox]
        set ox0 [expr {[$obox xMin] - $halo}]
        set oy0 [expr {[$obox yMin] - $halo}]
        set ox1 [expr {[$obox xMax] + $halo}]
        set oy1 [expr {[$obox yMax] + $halo}]
        if {$sx0 < $ox1 && $ox0 < $sx1 && $sy0 < $oy1 && $oy0 < $sy1} {
          if {$south && $sy1 - $oy1 >= $least} {
            set strip [list $sx0 $oy1 $sx1 $sy1]
          } elseif {!$south && $oy0 - $sy0 >= $least} {
            set strip [list $sx0 $sy0 $sx1 $oy0]
          } elseif {$south} {
            set strip [list $sx0 [expr {$oy0 - $depth}] $sx1 $oy0]
          } else {
            set strip [list $sx0 $oy1 $sx1 [expr {$oy1 + $depth}]]
          }
          set moved 1
          break
        }
      }
    }

    # The read registers, and the cells of their hold multiplexers, which
    # drive nothing else
    set members {}
    foreach inst [$block getInsts] {
      if {[string match "$wrapper.*u_read.*" [$inst getName]]} {
        lappend members $inst
        set term [$inst findITerm D]
        for {set level 0} {$level < 2 && $term ne "NULL"} {incr level} {
          set net [$term getNet]
          if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
          set driver ""
          foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
              set driver [$pin getInst]
            }
          }
          if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isFixed]} break
          lappend members $driver
          set term [lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
        }
      }
    }
    if {![llength $members]} {
      error "regions: no read register found for [$macro getName]"
    }
    set region [odb::dbRegion_create $block "${wrapper}_read"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$strip
    set group [odb::dbGroup_create $region "${wrapper}_read"]
    foreach inst $members {
      $group addInst $inst
    }
    puts "regions: [llength $members] read register cells of $wrapper in front of its pins"
  }
}

# The clock unit stands behind the clk_ref pin in the south band, so the
# trunk starts at the pin and every path through the divider and the muxes
# stays short.
proc clock_unit_region {width height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin [[lindex [[$block findBTerm clk_ref] getBPins] 0] getBBox]
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set half [expr {round($width * $dbu / 2)}]
  set box [list [expr {$centre - $half}] [$core yMin] [expr {$centre + $half}] [expr {[$core yMin] + round($height * $dbu)}]]

  set members {}
  foreach inst [$block getInsts] {
    if {[string match u_clocks.* [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "regions: no cell of the clock unit"
  }
  set region [odb::dbRegion_create $block clock_unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region clock_unit]
  foreach inst $members {
    $group addInst $inst
  }
  puts "regions: [llength $members] clock unit cells behind the clk_ref pin"
}
