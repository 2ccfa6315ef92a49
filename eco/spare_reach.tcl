# Spare modules within reach of the cells of a change: for each group of
# anchor cells, the nearest modules with their distance, the clock net of
# each module's flop and the root of that net through buffers and inverters
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reach_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reach_root {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return "[$driver getName] ([[$driver getMaster] getName])"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "no root within 64 cells"
}

set modules {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop_0$} [$inst getName] - k]} {
    lappend modules $k
  }
}

foreach {group anchors} $::env(REACH_GROUPS) {
  set xs 0
  set ys 0
  foreach name $anchors {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "reach: no instance $name"
    }
    lassign [reach_center $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set cx [expr {$xs / [llength $anchors]}]
  set cy [expr {$ys / [llength $anchors]}]
  set rows {}
  foreach k $modules {
    lassign [reach_center [$block findInst spare_${k}_flop_0]] x y
    lappend rows [list [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}] $k $x $y]
  }
  puts [format "reach: group %s at %.1f %.1f um" $group [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  foreach row [lrange [lsort -real -index 0 $rows] 0 5] {
    lassign $row d k x y
    set flop [$block findInst spare_${k}_flop_0]
    set clock [[$flop findITerm CLK] getNet]
    puts [format "reach:   spare_%s at %.1f %.1f um, %.0f um away, clock %s from %s" $k \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $d [$clock getName] [reach_root $clock]]
  }
}
