# Constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Trunk rule
# Every clock net above the leaves, from the clk_ref pin through the clock
# unit to the unit and SRAM gates and the upper levels below them, runs at
# double width and spacing. The global routing layers put these nets on
# Metal4 and Metal5.
source $::env(FLOW_DIR)/clock_nets.tcl
create_ndr -name clock_trunk -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
set clock_nets [clock_network_nets {clk_ref clk_fab clk_scan}]
foreach net [dict get $clock_nets trunk] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock tree: [llength [dict get $clock_nets trunk]] trunk nets on rule clock_trunk,\
  [llength [dict get $clock_nets leaf]] leaf nets"

set over [nets_over_fanout [concat {*}[dict values $clock_nets]] 8]
if {[llength $over]} {
  error "clock tree: nets over the fanout limit of 8: $over"
}

# Ungated leaves at size 4, and the whole ungated clk_fab tree at the
# smallest size that keeps its edges, for idle power, ahead of the repairs
source $::env(FLOW_DIR)/clock_power.tcl
set block [ord::get_db_block]
clock_power_leaves [list [[[$block findInst u_clocks.u_tmux_core.u_cell] findITerm Y] getNet] \
  [[[$block findInst u_clocks.u_tmux_fab.u_cell] findITerm Y] getNet]]
clock_power_fab_tree [[[$block findInst u_clocks.u_tmux_fab.u_cell] findITerm Y] getNet]

# Deliberate skew at the SRAMs whose read path needs it, ahead of the repairs
# Each entry names a macro's clock gate and its read registers.
if {[info exists ::env(IFP_ADVANCED_MACRO_CLOCKS)]} {
  source $::env(FLOW_DIR)/macro_skew.tcl
  foreach entry $::env(IFP_ADVANCED_MACRO_CLOCKS) {
    lassign [split $entry :] gate registers
    estimate_parasitics -placement
    report_macro_skew $gate $registers
    advance_macro_clock $gate
    estimate_parasitics -placement
    report_macro_skew $gate $registers
  }
}

# Timing repair with propagated clocks
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

# Hold and setup in every mode
source $::env(FLOW_DIR)/mode_timing.tcl
repair_modes 4_cts -placement

# Repeaters before the output port buffers, then the duty-cycle balance of the
# tree, then legal places for the resized cells
source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/port_slew.tcl
strengthen_port_drivers 0.25 300
source $::env(FLOW_DIR)/duty.tcl
correct_duty 28 6.0

# Later clocks at the SRAM pins that the duty-cycle stage left more than the
# window before the latest sink; the repairs at global routing then take the
# hold at their inputs
if {[info exists ::env(IFP_MACRO_CLOCK_WINDOW)]} {
  source $::env(FLOW_DIR)/macro_skew.tcl
  set lines [retard_macro_clocks $::env(IFP_MACRO_CLOCK_WINDOW)]
  set out [open $::env(REPORTS_DIR)/4_cts_macro_clocks.rpt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
detailed_placement
check_placement
return_port_buffers 70
estimate_parasitics -placement
report_modes 4_cts -placement

set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/4_cts_slack.rpt
report_tns >> $reports/4_cts_slack.rpt
report_worst_slack -min >> $reports/4_cts_slack.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/4_cts_worst.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $reports/4_cts_hold.rpt
write_def $::env(RESULTS_DIR)/4_1_cts.def
