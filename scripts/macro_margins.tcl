# Timing reports at the ten SRAM macros of one mode and corner, for
# scripts/macro_margins.py: for each macro clock pin, the worst read path
# (launched at the pin) and the worst setup and hold paths into its inputs,
# with the clock paths expanded, first with the constraints' derates and then
# with the derates set to 1.
#
# Inputs (environment): MARGINS_NETLIST, MARGINS_LIBERTY (list), MARGINS_SPEF,
# MARGINS_SDC, MARGINS_OUT (the report file)

foreach name {MARGINS_NETLIST MARGINS_LIBERTY MARGINS_SPEF MARGINS_SDC MARGINS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
}
foreach file [concat $::env(MARGINS_NETLIST) $::env(MARGINS_LIBERTY) $::env(MARGINS_SPEF) $::env(MARGINS_SDC)] {
  if {![file isfile $file]} { error "cannot read $file" }
}

catch {suppress_msg 1212}
foreach library $::env(MARGINS_LIBERTY) { read_liberty $library }
read_verilog $::env(MARGINS_NETLIST)
link_design ifp

# The constraints measure port budgets from the tree, so the parasitics are
# read before them and again after them, as the sign-off timing run does.
set spef $::env(MARGINS_SPEF)
proc load_spef {spef} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$divider eq ""} { error "no DIVIDER line in $spef" }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
load_spef $spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(MARGINS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
load_spef $spef

set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]]
if {[llength $macros] != 10} { error "[llength $macros] SRAM macros, not 10" }

set out [open $::env(MARGINS_OUT) w]
proc report {title args} {
  puts $::out "@@ $title"
  puts $::out [sta::redirect_string_begin; report_checks {*}$args -format full_clock_expanded -digits 4 \
    -group_path_count 1 -endpoint_path_count 1; sta::redirect_string_end]
}

proc reports {suffix} {
  foreach macro $::macros {
    foreach port {A_CLK B_CLK} {
      set clock_pin [get_pins -quiet $macro/$port]
      if {![llength $clock_pin] || ![llength [get_property $clock_pin clocks]]} continue
      set side [string index $port 0]
      set inputs [get_pins -quiet [lmap name {ADDR* DIN* BM* MEN WEN REN} {string cat $macro/${side}_ $name}]]
      report "read $macro $port$suffix" -from $clock_pin -path_delay max
      report "input_setup $macro $port$suffix" -to $inputs -path_delay max
      report "input_hold $macro $port$suffix" -to $inputs -path_delay min
    }
  }
}
reports ""
foreach {side factor} {early 1.0 late 1.0} {
  set_timing_derate -$side $factor -cell_delay
  set_timing_derate -$side $factor -net_delay
}
reports " nominal"
close $out
puts "macro_margins: reports of [llength $macros] macros written to $::env(MARGINS_OUT)"
