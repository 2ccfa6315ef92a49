# Delays of the routed block at one corner, and the clk_core network with the
# pins to watch, for the rate switch run on the routed netlist
# Environment: PLATFORM_DIR, ADDITIONAL_LEFS, RATE_LIB_FILES, RATE_DEF,
# RATE_SPEF, RATE_SDF, RATE_NETWORK.

# Views of the corner
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(RATE_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(RATE_DEF)

# Constraints
# Mode full holds the clk_half gate of the mux closed, which leaves the arcs
# behind it at zero in the SDF. We take that case away so that both sources
# of the mux get their delays.
set ::clock_tree_built 1
read_sdc constraints/ifp_full.sdc
unset_case_analysis [get_pins u_clocks.u_gate_half.u_cell/GCLK]
set_propagated_clock [all_clocks]
read_spef $::env(RATE_SPEF)

# Reset arcs are timed, so that the clears of the clk_half side get their delays
set sta_preset_clear_arcs_enabled 1

write_sdf -digits 4 -no_timestamp $::env(RATE_SDF)

# Library classes by master
proc cell_class {inst} {
  global classes
  set master [[$inst getMaster] getName]
  if {![info exists classes($master)]} {
    set lib_cell [get_lib_cells -quiet */$master]
    if {$lib_cell eq ""} {
      set classes($master) none
    } elseif {[get_property $lib_cell is_memory]} {
      set classes($master) memory
    } elseif {[get_property $lib_cell is_clock_gate]} {
      set classes($master) clock_gate
    } elseif {[get_property $lib_cell is_sequential]} {
      set classes($master) register
    } else {
      set classes($master) logic
    }
  }
  return $classes($master)
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_clocks {iterm} {
  return [lmap clock [get_property [get_pins [pin_name $iterm]] clocks] {get_name $clock}]
}

# Fan-in of the clock unit
# Logic and the registers and latches on clk_ref or clk_half are taken in,
# back to the block's ports. A register on any other clock is the edge of the
# unit, and the bench drives its output in place of the register.
set source_clocks {clk_ref clk_half}
array set cone {}
array set cut_nets {}
array set ports {}
proc take_fanin {inst} {
  global cone cut_nets ports source_clocks
  if {[info exists cone([$inst getName])]} return
  set cone([$inst getName]) [cell_class $inst]
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      set ports([$bterm getName]) 1
    }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} continue
      set driver_inst [$driver getInst]
      if {[info exists cone([$driver_inst getName])]} continue
      set class [cell_class $driver_inst]
      if {$class eq "logic"} {
        take_fanin $driver_inst
      } elseif {$class in {register clock_gate}} {
        set clock_pins [lmap pin [signal_iterms $driver_inst INPUT] {
          expr {[get_property [get_pins [pin_name $pin]] is_clock] ? $pin : [continue]}
        }]
        set local 1
        foreach pin $clock_pins {
          foreach clock [pin_clocks $pin] {
            if {$clock ni $source_clocks} {
              set local 0
            }
          }
        }
        if {$local && [llength $clock_pins]} {
          take_fanin $driver_inst
        } else {
          set cut_nets([$net getName]) [$driver_inst getName]
        }
      } else {
        error "rate-switch: [pin_name $driver] of class $class drives the clock unit"
      }
    }
  }
}

# Clock network from the clk_core source
# Buffers, inverters and other logic are stages, and the other inputs of
# logic are traced back like the clock unit. Every input of a clock gate but
# its clock is held high by the bench, so that the gate passes every pulse.
# Register and SRAM clock pins are sinks.
set root [get_property [get_clocks clk_core] sources]
if {[llength $root] != 1} {
  error "rate-switch: clk_core has [llength $root] source pins"
}
set root_name [get_full_name $root]
set root_inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $root]]]
take_fanin $root_inst

set sinks {}
set ties {}
set queue [list [list [[[ord::get_db_block] findITerm $root_name] getNet] 0]]
array set seen_nets {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net gated
  set queue [lrange $queue 1 end]
  if {[info exists seen_nets([$net getName])]} continue
  set seen_nets([$net getName]) 1
  if {[llength [$net getBTerms]]} {
    error "rate-switch: clk_core leaves the block at net [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set class [cell_class $inst]
    set pin [get_pins [pin_name $iterm]]
    switch $class {
      logic {
        take_fanin $inst
        foreach out [signal_iterms $inst OUTPUT] {
          lappend queue [list [$out getNet] $gated]
        }
      }
      clock_gate {
        set cone([$inst getName]) clock_gate
        foreach other [signal_iterms $inst INPUT] {
          if {$other ne $iterm} {
            lappend ties [pin_name $other]
          }
        }
        foreach out [signal_iterms $inst OUTPUT] {
          lappend queue [list [$out getNet] 1]
        }
      }
      register - memory {
        if {![get_property $pin is_register_clock]} {
          error "rate-switch: clk_core reaches [pin_name $iterm], which is no clock pin"
        }
        if {![info exists cone([$inst getName])]} {
          set cone([$inst getName]) sink
        }
        lappend sinks [list [pin_name $iterm] $class $gated]
      }
      default {
        error "rate-switch: clk_core reaches [pin_name $iterm] of unknown class"
      }
    }
  }
}

set memories [llength [lsearch -all -index 1 $sinks memory]]
if {[llength $sinks] < 100 || $memories == 0} {
  error "rate-switch: clk_core reaches [llength $sinks] sinks, $memories of them on SRAMs"
}

# Pins to watch
# Every SRAM clock pin, and per unit the earliest and latest register clock
# pins behind a clock gate and without one, by the rising arrival of clk_core.
# Arrival says little of the pulse, so per unit and kind the pins where the
# timer's falling arrival leads or trails the rising one the most are added.
# Those pins get the shortest high and the shortest low phase.
set probes [list [list $root_name source - -]]
array set ranked {}
set spreads {}
foreach sink $sinks {
  lassign $sink name class gated
  set rise [get_property [get_pins $name] arrival_max_rise]
  set fall [get_property [get_pins $name] arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "rate-switch: no arrival of both edges of clk_core at $name"
  }
  if {$class eq "memory"} {
    lappend probes [list $name sram $rise -]
    continue
  }
  set unit [lindex [split $name ./] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  lappend ranked($unit\t[expr {$gated ? {gated} : {ungated}}]) [list $name $rise [expr {$fall - $rise}]]
  lappend spreads [list $name $rise [expr {$fall - $rise}]]
}
set probed {}
foreach key [lsort [array names ranked]] {
  lassign [split $key \t] unit kind
  set by_arrival [lsort -real -index 1 $ranked($key)]
  set by_spread [lsort -real -index 2 $ranked($key)]
  foreach {pin role} [list [lindex $by_arrival 0] earliest [lindex $by_arrival end] latest \
                        [lindex $by_spread 0] shortest-high [lindex $by_spread end] shortest-low] {
    set name [lindex $pin 0]
    if {[dict exists $probed $name]} continue
    dict set probed $name 1
    lappend probes [list $name "$kind-$role" [lindex $pin 1] $unit]
  }
}

# The timer ranks pins within a few ps of each other in another order than
# the simulator, so the 32 pins of the block at either end of the spread are
# watched too.
set by_spread [lsort -real -index 2 $spreads]
foreach {role pins} [list shortest-high [lrange $by_spread 0 31] shortest-low [lrange $by_spread end-31 end]] {
  foreach pin $pins {
    set name [lindex $pin 0]
    if {[dict exists $probed $name]} continue
    dict set probed $name 1
    lappend probes [list $name "block-$role" [lindex $pin 1] [lindex [split $name ./] 0]]
  }
}

# Network description
set out [open $::env(RATE_NETWORK) w]
puts $out "# clk_core network of [file tail $::env(RATE_DEF)], written by routed_clock.tcl"
foreach net [lsort [array names cut_nets]] {
  puts $out "request\t$net\t$cut_nets($net)"
}
foreach name [lsort [array names cone]] {
  if {$cone($name) in {register clock_gate}} {
    puts $out "unit\t$name"
  }
}
foreach pin [lsort -unique $ties] {
  puts $out "hold\t$pin"
}
foreach sink $sinks {
  puts $out "sink\t[join $sink \t]"
}
foreach probe $probes {
  puts $out "probe\t[join $probe \t]"
}
close $out

set gates [llength [lsearch -all [lmap name [array names cone] {set cone($name)}] clock_gate]]
puts [format "rate-switch: clk_core network of %d cells, %d clock gates, %d sinks (%d SRAM pins), %d probes, request nets %s, ports %s" \
  [array size cone] $gates [llength $sinks] $memories [llength $probes] [lsort [array names cut_nets]] [lsort [array names ports]]]
