# Hold at the SRAM inputs of mode full at the fast corner, as the flow reads
# it on a saved stage: the worst pins, and how many lie under 0.1 ns

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SRAM_DB)

set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics $::env(SRAM_PARASITICS)

set rows {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"]] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 1e20} continue
  lappend rows [list $slack [get_full_name $pin]]
}
if {![llength $rows]} {
  error "sram hold: no timed SRAM input in $::env(SRAM_DB)"
}
set rows [lsort -real -index 0 $rows]
set under [llength [lmap row $rows {if {[lindex $row 0] < 0.1} {set row} else continue}]]
puts [format "sram hold: %d timed SRAM inputs, %d under 0.1 ns, worst %.4f ns at %s" \
  [llength $rows] $under {*}[lindex $rows 0]]
foreach row [lrange $rows 0 4] {
  puts [format "sram hold pin: %.4f %s" {*}$row]
}
