# Port buffers next to their pins
# Global placement pulls each port buffer towards the cells that it serves,
# up to 700 um from its pin, so the pin's own net becomes a long wire. A
# timing model gives each pin one lumped capacitance and the chip's driver
# would see the whole wire at once. With the buffer at the pin, the pin net
# is a few um long and the long wire lies behind the buffer, where repair
# can buffer it and the model's arcs include it. Legalisation then moves
# each buffer by a few sites at most.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set longest 0.0
  foreach bterm [$block getBTerms] {
    set type [$bterm getIoType]
    if {$type ne "INPUT" && $type ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set name [$inst getName]
    if {!([string match input* $name] && $type eq "INPUT")
        && !([string match output* $name] && $type eq "OUTPUT")} {
      continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set x [expr {min(max($px - $w / 2, [$core xMin]), [$core xMax] - $w)}]
    set y [expr {min(max($py - $h / 2, [$core yMin]), [$core yMax] - $h)}]
    set old [$inst getLocation]
    set d [expr {(abs([lindex $old 0] - $x) + abs([lindex $old 1] - $y)) / double([$block getDbUnitsPerMicron])}]
    set longest [expr {max($longest, $d)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "port buffers: %d moved next to their pins, the farthest by %.1f um" $moved $longest]
  if {$moved == 0} {
    error "port buffers: no port buffer found"
  }
}

place_port_buffers
source $::env(FLOW_DIR)/spares.tcl
spares_insert
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
