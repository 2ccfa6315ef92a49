# Read register regions
# These regions have put the read registers at their pins by now. They are
# dropped before the tree, because later legalization left cells of groups
# whose strips meet outside their boxes. The clock unit keeps its region, which
# holds the root cells behind the clk_ref pin while the tree is built.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "clock_unit"} continue
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Clock gates at the centroid of their sinks
# A gate that clocks one SRAM port goes in front of the macro's pin edge,
# just outside the halo, beside the read registers.
proc place_clock_gates {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set moved 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set sink [$term getInst]
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[[$sink getMaster] isBlock]} {
        set outline [$sink getBBox]
        if {$y - [$outline yMin] < [$outline yMax] - $y} {
          set y [expr {[$outline yMin] - $halo - 2 * $dbu}]
        } else {
          set y [expr {[$outline yMax] + $halo + 2 * $dbu}]
        }
      }
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
  puts "clock gates: $moved moved to the centroid of their sinks"
}

# Clock unit root
# The clk_ref pin drives the divider and the clk_ref source gate directly,
# and the other registers of the clock unit through buffers of at most eight
# loads each (two at ifp, three where a spare flop joins them). These nets
# and the clk_half source are kept out of the tree, because the tree builder
# would delay them to the latest clk_core sink, and the whole clk_half branch
# behind the divider with them.
proc build_clock_unit_root {root} {
  set direct {u_clocks.u_divider.u_cell/CLK u_clocks.u_gate_ref.u_cell/CLK}
  set registers {}
  foreach pin [get_pins -of_objects [get_nets $root] -filter "direction == input"] {
    if {[get_full_name $pin] ni $direct} {
      lappend registers $pin
    }
  }
  set count [expr {([llength $registers] + 7) / 8}]
  set size [expr {([llength $registers] + $count - 1) / $count}]
  set kept [lsort -unique [list clk_ref $root]]
  for {set index 0} {$index < $count} {incr index} {
    set group [lrange $registers [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group \
      -buffer_name clock_unit_root_$index -net_name clock_unit_root_$index
  }
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells clock_unit_root_*] -filter "direction == output"]] {
    lappend kept [get_full_name $net]
  }
  foreach pin {u_clocks.u_divider.u_cell/Q u_clocks.u_half_buf.u_cell/X} {
    lappend kept [get_full_name [get_nets -of_objects [get_pins $pin]]]
  }
  set_dont_touch [get_nets $kept]
  puts "clock unit root: [llength $registers] registers behind $count buffers, nets kept: $kept"
}

# Clock input buffer
# Where IFP_CLOCK_INPUT_BUFFER names a cell, the clk_ref pin drives one such
# buffer beside it, inside the clock unit's region, and that buffer drives
# what the pin drove. The pin's net is then a stub with one cell on it.
# Without the buffer, the timing model of the derivative gave the scan
# outputs in mode low up to 11.9 ps less slack than the flat block: the model
# takes its clk_ref arcs from a ramp at the pin and adds the slew of the
# pin's net (43.5 fF over five cells) on top, where the flat block is timed
# with the chip's driver on that net. The buffer's rising and falling delays
# differ, which moves the duty cycle of mode full (through the clk_ref gate)
# and not that of mode low (the divider acts on rising edges only), and the
# duty-cycle stage can centre both modes only as far as they lie apart.
proc buffer_clock_input {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set made [insert_buffer -buffer_cell $cell -net clk_ref -buffer_name clk_ref_input -net_name clk_ref_input]
  set inst [$block findInst [get_full_name $made]]
  if {$inst eq "NULL"} {
    error "clock input: the buffer at clk_ref is not found"
  }
  set box [[$block findBTerm clk_ref] getBBox]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {max([$box yMax], [$core yMin]) + 2 * $dbu}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [$block findGroup clock_unit]
  if {$group eq "NULL"} {
    error "clock input: no clock unit group"
  }
  $group addInst $inst
  set net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]]
  set_dont_touch [get_cells [$inst getName]]
  puts "clock input: [$inst getName] ([[$inst getMaster] getName]) at the clk_ref pin drives $net"
  return $net
}

# Buffers at the scan ports
# Case analysis holds these inputs in the functional modes, so port
# buffering leaves them out. They get a buffer each, kept through repair.
proc buffer_scan_ports {} {
  set buffers {}
  foreach port [get_ports {clk_scan scan_in[*]}] {
    set name [string map {[ _ ] {}} [get_full_name $port]]
    lappend buffers [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $port] \
      -buffer_name ${name}_input -net_name ${name}_input]
  }
  set_dont_touch [get_cells {clk_scan_input* scan_in*_input*}]
  puts "scan ports: [llength $buffers] input buffers"
}

place_clock_gates 40
set clock_root clk_ref
if {[info exists ::env(IFP_CLOCK_INPUT_BUFFER)]} {
  set clock_root [buffer_clock_input $::env(IFP_CLOCK_INPUT_BUFFER)]
}
build_clock_unit_root $clock_root
buffer_scan_ports
detailed_placement
