# Ungated clock tree leaves at the smallest size that keeps a sharp edge
# With every unit gate closed, the trees from the clk_core and clk_fab roots
# to the gates and the few ungated registers keep toggling, and they took
# 2.0 of the 2.8 mW of idle power on the 1.3 trial layout, mostly in buf_8
# and buf_16 leaves that drive a handful of gate clock pins. Each leaf of
# the ungated clk_core tree takes the smallest size of its kind (2 or 4)
# whose output edge stays within 0.15 ns in the placement estimate, else
# keeps its size, and each leaf of the clk_fab tree a size 4 on the same
# terms. The clk_fab leaves go no lower, because their edges set the timing
# models' AHB hold figures, 9.9 ps from the flat block on trial-7 against
# the check's 10 ps. The cells above the leaves keep their sizes: made
# smaller as well on trial-8, they slowed the root's edges and the duty-cycle
# distortion rose to 120 ps. This runs before the timing repair and the
# duty-cycle stage, which then see the smaller leaves.
proc clock_power_trees {roots leaves_only} {
  set db [ord::get_db]
  set cells {}
  set level 0
  set nets $roots
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        if {$out eq "NULL"} continue
        set leaf 1
        foreach load [$out getITerms] {
          if {![$load isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
            set leaf 0
          }
        }
        lappend cells [list $level $inst $leaf]
        if {!$leaf} {
          lappend next $out
        }
      }
    }
    set nets $next
    incr level
  }

  estimate_parasitics -placement
  set changed 0
  foreach entry [lsort -integer -decreasing -index 0 $cells] {
    lassign $entry level inst leaf
    if {[$inst isDoNotTouch] || !$leaf} continue
    regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size
    set pin [get_pins [$inst getName]/[expr {$kind eq "inv" ? "Y" : "X"}]]
    set chosen $size
    foreach trial [expr {$leaves_only ? {4} : {2 4}}] {
      if {$trial >= $size} break
      $inst swapMaster [$db findMaster sg13g2_${kind}_$trial]
      if {[get_property $pin slew_max] <= 0.15} {
        set chosen $trial
        break
      }
    }
    $inst swapMaster [$db findMaster sg13g2_${kind}_$chosen]
    if {$chosen < $size} {
      incr changed
    }
  }
  puts "clock power: [llength $cells] ungated tree cells, $changed made smaller"
}
