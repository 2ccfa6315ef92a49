# Supply checks
# Every supply pin must be on a supply net and every supply net must reach
# the block's pins, else the flow stops here.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$term getMTerm] getName] is on no net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "supply: $unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
