# Functional ECO cells and global routes

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cts/corners.tcl
read_db $::env(ECO_START_DB)
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Read the constraints as after the tree, with port delays from the mean register arrival
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use *_ASAP7_75t_SL
set reports [file normalize $::env(REPORTS_DIR)]
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Take the fill out of the rows
# The fill is put back by the final stage. Its cells are named by row and site, so the rows that
# no new cell reaches get the same fill again.
remove_fillers
global_route -start_incremental

# Note every start cell, its place and its status
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}

# Find the net of a leaf of the copied cones
# An input port's own net keeps only its port buffer, and the cones read the buffer's output.
proc leaf_net {block key} {
  lassign $key kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    register - block {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the start layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
        [$inst findITerm $pin] connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port net $name"
      }
      set loads [[$bterm getNet] getITerms]
      set buffer [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "eco: port $name does not drive one buffer alone"
      }
      set net [[$buffer findITerm Y] getNet]
    }
    default {
      error "eco: leaf kind $kind not known"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for the leaf $key"
  }
  return $net
}

# Read the edits of the copied cones
source $::env(ECO_EDITS)
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# Make the new cells and nets
set new_cells {}
set new_registers {}
foreach cell $eco_cells {
  lassign $cell name master_name kind
  if {[$block findInst $name] ne "NULL"} {
    error "eco: a cell $name is in the start layout"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_cells $name $inst
  if {$kind eq "register"} {
    lappend new_registers $inst
  }
}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: a net $name is in the start layout"
  }
  odb::dbNet_create $block $name
}

# Connect them, and take the changed registers' inputs off their old cones
# Each leaf net of the start layout gets one new buffer, placed at its driver, which alone loads
# it. The start net then keeps its timing, and repair may size and buffer all that follows.
set leaf_master BUFx2_ASAP7_75t_R
set leaf_buffers {}
set old_nets {}
foreach connection $eco_connections {
  lassign $connection name pin key
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[dict exists $new_cells $name]} {
      error "eco: $name/$pin is connected twice"
    }
    $iterm disconnect
    lappend old_nets [$old getName]
    touch $old
  }
  if {[lindex $key 0] eq "net"} {
    set net [leaf_net $block $key]
  } elseif {[dict exists $leaf_buffers $key]} {
    set net [[[dict get $leaf_buffers $key] findITerm Y] getNet]
  } else {
    set leaf [leaf_net $block $key]
    set buffer_name eco_leaf_[dict size $leaf_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_master] $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    dict set leaf_buffers $key $buffer
    dict set new_cells $buffer_name $buffer
    touch $leaf
  }
  $iterm connect $net
  touch $net
}
puts "eco: [dict size $new_cells] cells made, [llength $eco_nets] nets made,\
  [llength $eco_changed_registers] registers taken off their old cones"

# Remove what the old cones leave driving nothing
# Cells go net by net back from each old input until a net still has a load, a port or a cell that
# is not plain logic.
set removed {}
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|DECAP|FILL)} $master_name]} continue
    set used 0
    foreach output [$inst getITerms] {
      set other [$output getNet]
      if {[$output isOutputSignal] && $other ne "NULL" && $other ne $net} {
        set used 1
      }
    }
    if {$used} continue
    foreach input [$inst getITerms] {
      set other [$input getNet]
      if {[$input isInputSignal] && $other ne "NULL" && ![$other isSpecial]} {
        lappend old_nets [$other getName]
        touch $other
      }
    }
    lappend removed [list [$inst getName] $master_name]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells of the old cones removed"
foreach cell $removed {
  puts "eco: removed [lindex $cell 0] ([lindex $cell 1])"
}

# Find the place of a cell or a port
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Find what pulls each new cell
# An input pin is pulled by its net's driver and an output pin by the net's loads. Pins on the
# clock, scan enable and scan chain are left out, as they are joined after placement.
set anchors {}
set links {}
foreach {name inst} $new_cells {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pins [lmap other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isOutputSignal] ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      set other
    }]
    foreach other $pins {
      set other_inst [$other getInst]
      if {[dict exists $new_cells [$other_inst getName]]} {
        lappend moving [$other_inst getName]
      } else {
        lappend fixed [center $other_inst]
      }
    }
    if {[$iterm isInputSignal]} {
      foreach bterm [$net getBTerms] {
        lappend fixed [center $bterm]
      }
    }
  }
  dict set anchors $name $fixed
  dict set links $name $moving
}

# Place each new cell at the weighted mean of what pulls it, a few rounds over
# A pull between two new cells counts ECO_LINK_WEIGHT times, which keeps a copied cone together and
# leaves the long wires at its leaves, where start cells drive them.
set link_weight $::env(ECO_LINK_WEIGHT)
set all_fixed [concat {*}[dict values $anchors]]
set start_x [expr {[tcl::mathop::+ {*}[lmap point $all_fixed { lindex $point 0 }]] / [llength $all_fixed]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $all_fixed { lindex $point 1 }]] / [llength $all_fixed]}]
set places {}
set held {}
dict for {key buffer} $leaf_buffers {
  set driver NULL
  set leaf [[$buffer findITerm A] getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [center [$iterm getInst]]
    }
  }
  if {$driver eq "NULL"} {
    set driver [center [lindex [$leaf getBTerms] 0]]
  }
  dict set held [$buffer getName] $driver
}
dict for {name fixed} $anchors {
  if {[llength $fixed]} {
    dict set places $name [list [expr {[tcl::mathop::+ {*}[lmap point $fixed { lindex $point 0 }]] / [llength $fixed]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $fixed { lindex $point 1 }]] / [llength $fixed]}]]
  } else {
    dict set places $name [list $start_x $start_y]
  }
}
for {set round 0} {$round < 100} {incr round} {
  dict for {name fixed} $anchors {
    if {[dict exists $held $name]} {
      dict set places $name [dict get $held $name]
      continue
    }
    set points $fixed
    foreach other [dict get $links $name] {
      lappend points {*}[lrepeat $link_weight [dict get $places $other]]
    }
    if {![llength $points]} continue
    dict set places $name [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  }
}

# Legalize the new cells alone
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] status x y
    if {[$inst getLocation] ne [list $x $y]} {
      error "eco: start cell $name moved"
    }
    $inst setPlacementStatus $status
  }
}
set moves [lmap {name inst} $new_cells {
  lassign [dict get $places $name] x y
  lassign [center $inst] placed_x placed_y
  expr {(abs($placed_x - $x) + abs($placed_y - $y)) / [$block getDefUnits]}
}]
puts [format "eco: %d new cells placed, at most %.1f um from their aim" [dict size $new_cells] \
  [tcl::mathfunc::max {*}$moves]]

# Find the flops on the free clock tree of clk
# The walk goes down the clock buffers from the port and stops at the clock gates, so a new flop
# is only hung on a leaf that no gate switches.
set free_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  dict set free_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $free_nets [$output getName]]} {
      lappend frontier $output
    }
  }
}
set clock_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend scan_flops $inst
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [dict exists $free_nets [$clock getName]]} {
    lappend clock_flops $inst
  }
}

# Find the start flop nearest to a place
proc nearest {flops point} {
  lassign $point x y
  set best NULL
  set best_distance 1e30
  foreach inst $flops {
    lassign [center $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Hang each new flop on the clock leaf and scan enable net of its nearest start flop
foreach inst $new_registers {
  set neighbour [nearest $clock_flops [center $inst]]
  set clock [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  touch $clock
  set neighbour [nearest $scan_flops [center $inst]]
  set enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
  puts "eco: [$inst getName] on clock net [$clock getName] and scan enable net [$enable getName]"
}

# Walk the scan chains of clk
# Each step follows the scan net through buffers and inverters to the next scan input, and a link
# keeps the flop before, the flop after and the net on the latter's scan input.
proc scan_step {block net} {
  set reached {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list $inst $current]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $reached
}

set chain_links {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indices
  if {$clock ne "clk"} continue
  foreach index [split $indices ,] {
    set previous NULL
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while 1 {
      set reached [scan_step $block $net]
      if {[llength $reached] != 1} break
      lassign [lindex $reached 0] inst input_net
      if {$previous ne "NULL" && ![regexp {sync.*stage1} [$previous getName]]} {
        lappend chain_links [list $previous $inst $input_net $index]
      }
      set previous $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
}
puts "eco: [llength $chain_links] links between flops on the scan chains of clk"

# Insert each new flop into the link where it adds the least wire
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $new_registers] {
  set best -1
  set best_cost 1e30
  foreach link $chain_links position [lsearch -all $chain_links *] {
    lassign $link before after
    set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
    if {$cost < $best_cost} {
      set best $position
      set best_cost $cost
    }
  }
  lassign [lindex $chain_links $best] before after input_net index
  set output [[$inst findITerm QN] getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $output
  [$inst findITerm SI] connect $input_net
  touch $input_net
  touch $output
  set chain_links [lreplace $chain_links $best $best [list $before $inst $input_net $index] \
    [list $inst $after $output $index]]
  puts "eco: [$inst getName] stitched into chain $index between [$before getName] and [$after getName]"
}

# Repair the new cells alone
# Every start cell and net is held, so repair only sizes the new cells and buffers the new nets.
# Its buffers then take the eco_ prefix like the copied cells.
set start_nets {}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} continue
  dict set start_nets [$net getName] 1
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
puts [format "eco: placed, worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
# Setup is repaired here with a wider margin, since the copied tracker's paths read 15 to 20 ps
# worse once routed and extracted than on placement.
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + $::env(ECO_PLACE_MARGIN)}]
repair_design
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin
}
puts [format "eco: repaired, worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 0
  } elseif {![string match eco_* [$net getName]]} {
    $net rename eco_[$net getName]
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setDoNotTouch 0
    continue
  }
  if {![string match eco_* $name] && ![string match SDFH* [[$inst getMaster] getName]]} {
    set name eco_$name
    $inst rename $name
  }
  dict set new_cells $name $inst
}
set kept [expr {[llength [$block getInsts]] - [dict size $new_cells]}]
if {$kept != [dict size $start] - [llength $removed]} {
  error "eco: repair removed a start cell"
}

# Legalize the new cells again
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] status x y
    if {[$inst getLocation] ne [list $x $y]} {
      error "eco: start cell $name moved"
    }
    $inst setPlacementStatus $status
  }
}

# Route again every net whose pins changed
foreach {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set stream [open $reports/eco_nets.txt w]
puts $stream [join $rerouted \n]
close $stream
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental

# Time the new cells on global routes
estimate_parasitics -global_routing
puts [format "eco: global routes, worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Write the lists for the report and the stage
set stream [open $reports/eco_cells.txt w]
foreach {name inst} $new_cells {
  puts $stream "added $name [[$inst getMaster] getName]"
}
foreach cell $removed {
  puts $stream "removed [lindex $cell 0] [lindex $cell 1]"
}
close $stream
write_db $::env(RESULTS_DIR)/5_4_eco_patch.odb
