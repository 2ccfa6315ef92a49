# Pin, stripe and obstruction shapes of ifp, from its abstract LEF or from
# the die's DEF, one shape a line in database units

set out [open $::env(SHAPES_OUT) w]
set tech $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef

proc emit {kind name use box} {
  upvar out out
  set layer [$box getTechLayer]
  set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  puts $out [join [list $kind $name $use $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}

if {[info exists ::env(SHAPES_LEF)]} {
  # Abstract, read back as a library cell
  read_lef $tech
  read_lef $::env(SHAPES_LEF)
  set master [[ord::get_db] findMaster ifp]
  if {$master eq "NULL"} {
    error "no cell ifp in $::env(SHAPES_LEF)"
  }
  puts $out "units\t[[ord::get_db_tech] getDbUnitsPerMicron]"
  puts $out "size\t[$master getWidth]\t[$master getHeight]"
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        emit pin [$term getName] [$term getSigType] $box
      }
    }
  }
  foreach box [$master getObstructions] {
    emit obstruction - - $box
  }
} else {
  # Die, with its cells and macros
  read_lef $tech
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(SHAPES_DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts $out "units\t[$block getDbUnitsPerMicron]"
  puts $out "size\t[expr {[$die xMax] - [$die xMin]}]\t[expr {[$die yMax] - [$die yMin]}]"
  puts $out "origin\t[$die xMin]\t[$die yMin]"
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        emit pin [$term getName] [$term getSigType] $box
      }
    }
  }

  # Supply stripes
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        emit stripe [$net getName] [$net getSigType] $box
      }
    }
  }
}
close $out
puts "view shapes: written"
