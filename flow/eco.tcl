# Metal-only change on the routed base layout
#
# The change script (ECO_CHANGE) only reconnects pins of cells that are
# already placed: tie cells and spare cells. Every net that it touches
# loses its wires and is routed again; all other wires, every cell and
# the fill stay. The result is written as the fill stage of its own flow
# variant, from which the flow's last steps make the final database,
# netlist and GDS.

set base $::env(ECO_BASE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

read_db $base/6_final.odb

# Change log and the nets touched
set ::eco_touched {}
set ::eco_log {}

proc eco_note {line} {
  lappend ::eco_log $line
  puts "eco: $line"
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched [$net getName]] < 0} {
    lappend ::eco_touched [$net getName]
  }
}

# A dont_touch spare cell is released for the edit and held again after it
proc eco_held {inst script} {
  set held [$inst isDoNotTouch]
  if {$held} {
    $inst setDoNotTouch 0
  }
  uplevel 1 $script
  if {$held} {
    $inst setDoNotTouch 1
  }
}

# The net on an output pin, made if the pin is free
proc eco_output_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name "eco_[string map {. _ [ _ ] _ \\ {}} $inst_name]_$pin"
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    eco_held [eco_inst $inst_name] {$iterm connect $net}
    eco_note "new net $name on $inst_name/$pin"
  }
  return $net
}

# Move one input pin to another net
proc eco_connect {inst_name pin net} {
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  foreach held [list $old $net] {
    if {$held ne "NULL" && [$held isDoNotTouch]} {
      $held setDoNotTouch 0
    }
  }
  eco_held $inst {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  eco_touch $old
  eco_touch $net
  eco_note "$inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Move every load of one net to another
proc eco_move_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $to
      incr moved
    }
  }
  return $moved
}

# The change
global_route -start_incremental
source $::env(ECO_CHANGE)
if {[llength $::eco_touched] == 0} {
  error "eco: the change touched no net"
}

# The kit's fanout limit of 8 holds on every touched net
set block [ord::get_db_block]
foreach name $::eco_touched {
  set loads [llength [lmap iterm [[$block findNet $name] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$loads > 8} {
    error "eco: net $name has $loads loads, over the fanout limit of 8"
  }
}

# Rip up and route the touched nets
foreach name $::eco_touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  eco_note "rerouted $name"
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/eco_antennas.log

set out [open $reports/eco_changes.txt w]
puts $out [join $::eco_log "\n"]
close $out
write_db $results/6_1_fill.odb
file copy -force $base/6_final.sdc $results/6_1_fill.sdc
file copy -force $base/6_final.sdc $results/6_final.sdc
