# Ungated clock tree cells at smaller sizes, for idle power
#
# Ungated leaves of the clock trees at buf_4 or inv_4
# With every unit gate closed, the trees from the clk_core and clk_fab roots
# to the gates and the few ungated registers keep toggling, and they took
# 2.0 of the 2.8 mW of idle power on the 1.3 trial layout, mostly in buf_8
# and buf_16 leaves that drive a handful of gate clock pins. Each such leaf
# becomes a size 4 of its kind where its output edge stays within 0.15 ns in
# the placement estimate, else keeps its size. This runs before the timing repair
# and the duty-cycle stage, which then see the smaller leaves.
proc clock_power_leaves {roots} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaves {}
  set stack $roots
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      if {$out eq "NULL"} continue
      set drives_tree 0
      foreach load [$out getITerms] {
        if {![$load isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
          set drives_tree 1
        }
      }
      if {$drives_tree} {
        lappend stack $out
      } else {
        lappend leaves $inst
      }
    }
  }

  estimate_parasitics -placement
  set changed 0
  foreach inst [lsort -unique $leaves] {
    if {[$inst isDoNotTouch]} continue
    regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size
    if {$size <= 4} continue
    set pin [get_pins [$inst getName]/[expr {$kind eq "inv" ? "Y" : "X"}]]
    foreach trial [list 4 $size] {
      if {$trial > $size} break
      $inst swapMaster [$db findMaster sg13g2_${kind}_$trial]
      if {$trial == $size || [get_property $pin slew_max] <= 0.15} break
    }
    if {$trial < $size} {
      incr changed
    }
  }
  puts "clock power: [llength [lsort -unique $leaves]] ungated leaves, $changed made smaller"
}

# Every cell of the ungated clk_fab tree, from the root down, at the smallest
# size of its kind (2, then 4) whose output edge stays within 0.15 ns in the
# placement estimate, else at its size. clk_fab has no duty-cycle budget, and
# the tree builder balances its 73 ungated registers against the gated FIFO
# and register file branches with chains of single-load size 8 buffers, which
# toggle in the idle window: on trial-7 the ungated clk_fab tree took
# 0.59 mW of the 2.70 mW of idle power (typical corner). It runs after the
# leaves, from the root down, so each cell sees the sizes above it.
proc clock_power_fab_tree {root} {
  set db [ord::get_db]
  set order {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      if {$out eq "NULL"} continue
      lappend order $inst
      lappend queue $out
    }
  }
  estimate_parasitics -placement
  set changed 0
  foreach inst $order {
    if {[$inst isDoNotTouch]} continue
    regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size
    set pin [get_pins [$inst getName]/[expr {$kind eq "inv" ? "Y" : "X"}]]
    foreach trial [list 2 4 $size] {
      if {$trial > $size} break
      $inst swapMaster [$db findMaster sg13g2_${kind}_$trial]
      if {$trial == $size || [get_property $pin slew_max] <= 0.15} break
    }
    if {$trial < $size} {
      incr changed
    }
  }
  puts "clock power: [llength $order] cells in the ungated clk_fab tree, $changed made smaller"
}
