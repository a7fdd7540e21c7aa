# Functional ECO detailed routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cts/corners.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_patch.odb

# Read the constraints as after the tree, with port delays from the mean register arrival
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set reports [file normalize $::env(REPORTS_DIR)]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Route the changed nets in detail around the start wires
# A pin that the router finds no way into (DRT-1231) can lie on a net that was not touched. The
# nets of the cells that the message names lose their wires as well, and the route runs once more.
proc route {block reports} {
  set options [list -output_drc $reports/5_5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
  if {![catch {detailed_route {*}$options} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s'"(),:]+} $message] {
    set inst [$block findInst $word]
    if {$inst eq "NULL"} {
      set inst [$block findInst [join [lrange [split $word /] 0 end-1] /]]
    }
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend blocked [$net getName]
      }
    }
  }
  if {![llength $blocked]} {
    error $message
  }
  puts "eco: no access to a pin, [llength $blocked] nets beside it to route again: $blocked"
  set stream [open $reports/eco_nets.txt a]
  puts $stream [join $blocked \n]
  close $stream
  detailed_route {*}$options
}
route $block $reports

# Time the routed wires
# Extraction comes after the incremental route starts, which drops earlier parasitics, and
# reaches the timer through its SPEF file.
global_route -start_incremental
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_5_eco_routed.spef
read_spef $::env(RESULTS_DIR)/5_5_eco_routed.spef
puts [format "eco: routed, worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Repair on the extracted wires, the ECO's own cells alone
# Every other cell and net is held, as in the placement of the new cells. A cell that repair adds,
# sizes or moves is legalized with the others locked, and its nets are routed again.
source $::env(ECO_EDITS)
set own {}
foreach cell $eco_cells {
  dict set own [lindex $cell 0] 1
}
proc own_cell {own inst} {
  set name [$inst getName]
  return [expr {[string match eco_* $name] || [dict exists $own $name]}]
}
proc own_pins {block own} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![own_cell $own $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict lappend pins [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [own_pins $block $own]
set held {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} {
    $net setDoNotTouch 1
    dict set held [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![own_cell $own $inst]} {
    $inst setDoNotTouch 1
  }
}
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
}
foreach net [$block getNets] {
  if {[dict exists $held [$net getName]]} {
    $net setDoNotTouch 0
  } elseif {![string match eco_* [$net getName]]} {
    $net rename eco_[$net getName]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {![own_cell $own $inst]} {
      $inst setDoNotTouch 0
    }
  } elseif {![string match eco_* $name]} {
    $inst rename eco_$name
  }
}

# Legalize the cells that repair added, sized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
if {[llength $changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set touched {}
foreach inst $changed {
  if {![own_cell $own $inst]} {
    error "eco: repair changed the held cell [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Route again every net whose pins on the ECO's cells changed, as where repair removed a buffer
set pins_after [own_pins $block $own]
foreach name [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
  set old_pins [expr {[dict exists $pins_before $name] ? [lsort [dict get $pins_before $name]] : {}}]
  set new_pins [expr {[dict exists $pins_after $name] ? [lsort [dict get $pins_after $name]] : {}}]
  set net [$block findNet $name]
  if {$old_pins ne $new_pins && $net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set stream [open $reports/eco_nets.txt a]
puts $stream [join [dict keys $touched] \n]
close $stream
puts "eco: [llength $changed] cells added, sized or moved by repair, [dict size $touched] nets to route again"
global_route -end_incremental
if {[dict size $touched]} {
  route $block $reports
}

# Count what the router left
set violations 0
if {[file exists $reports/5_5_eco_drc.rpt]} {
  set file [open $reports/5_5_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco: detailed route, $violations violations left"

# Write the stage
write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
