# Clock networks by structure, from the clock pins through the clock unit
# and the trees down to the register and SRAM clock pins

proc clock_sink_master {master} {
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]]}
}

# Nets of the networks, as trunk (driving a buffer, gate or clock unit cell)
# and leaf (driving clock pins only). The divider register is followed, since
# its output is the clk_half source.
proc clock_network_nets {ports} {
  set block [ord::get_db_block]
  set queue [lmap port $ports {[$block findBTerm $port] getNet}]
  set seen {}
  set nets {trunk {} leaf {}}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set kind leaf
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set pin [[$term getMTerm] getName]
      if {[clock_sink_master $master] && [$inst getName] ne "u_clocks.u_divider.u_cell"} continue
      if {[string match sg13g2_*lgcp_1 [$master getName]] && $pin ne "CLK"} continue
      if {$pin ni {A B CLK}} continue
      set kind trunk
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    dict lappend nets $kind $net
  }
  return $nets
}

# Nets over a fanout limit, with their load count
proc nets_over_fanout {nets limit} {
  set over {}
  foreach net $nets {
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > $limit} {
      lappend over [$net getName] $loads
    }
  }
  return $over
}
