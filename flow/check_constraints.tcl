# Reads one mode's constraints on the placed design. Every object query must
# match, and check_setup must be clean, else the run stops.

foreach lef [concat $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Queries that match nothing stop the run
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "constraints: QUERY $args matches nothing"
    }
    return $found
  }]
}

read_sdc $::env(CHECK_SDC)

with_output_to_variable report {check_setup -verbose}
if {[string trim $report] ne ""} {
  puts $report
  error "constraints: check_setup is not clean for $::env(CHECK_SDC)"
}
puts "constraints: $::env(CHECK_SDC) matches the design and check_setup is clean"
