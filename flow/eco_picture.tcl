# Picture of a metal-only change: the area around the spare modules that it
# uses, with the nets that it rerouted highlighted
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rerouted nets from the change log
set nets {}
set log [open $::env(PICTURE_CHANGES)]
foreach line [split [read $log] "\n"] {
  if {[regexp {^rerouted (\S+)$} $line - name]} {
    lappend nets $name
  }
}
close $log
if {[llength $nets] == 0} {
  error "eco picture: no rerouted net in $::env(PICTURE_CHANGES)"
}

# Area: every pin of those nets, with a margin
set xs {}
set ys {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco picture: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {30 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double($dbu)}}]
puts "eco picture: [llength $nets] nets, area $area um"

# Every other net loses its wires in this session, so that the changed nets
# show alone over the cells (the picture has no highlight without a window)
foreach net [$block getNets] {
  if {[lsearch -exact $nets [$net getName]] < 0 && [$net getSigType] in {SIGNAL CLOCK}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
