# Clock tree stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cts/corners.tcl
read_db $::env(RESULTS_DIR)/3_place_detail.odb
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Estimate clock wires on M5
# The kit's estimate takes 51 ohm/um for every clock wire, while the tree's long wires run on
# M5 at about 19.
set_wire_rc -clock -layer M5

# Take the SRAM banks' clock gates off the clock net for the tree
# The tree builder puts macros on a tree of their own, which clocks them well before the
# registers that capture their read data. Each bank is clocked through its own clock gate, whose
# clock pin comes off the net here and is hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set gate NULL
  foreach driver [[[$inst findITerm clk] getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq "NULL"} {
    error "clock_tree: [$inst getName] is not clocked by a clock gate of its own"
  }
  [$gate findITerm CLK] disconnect
  lappend srams [list $inst $gate]
}

# Open the clock entry rows beside the clock pin to the tree
# The floorplan keeps placement out of them with a blockage, which goes now.
set entry_box {}
foreach row [$block getRows] {
  if {![string match clock_entry_* [$row getName]]} continue
  set box [$row getBBox]
  if {![llength $entry_box]} {
    set entry_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lset entry_box 3 [expr {max([lindex $entry_box 3], [$box yMax])}]
}
if {[llength $entry_box]} {
  lassign $entry_box x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbBlockage_destroy $blockage
      puts "clock_tree: clock entry rows opened"
    }
  }
}

# Build the trees, under a planned trunk where the level has one
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK) ne ""} {
  source $flow_dir/cts/$::env(CLOCK_TRUNK)
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $clock_tree_nets
} else {
  clock_tree_synthesis {*}$::env(CTS_ARGS)
}

# Hang each SRAM's clock gate on the register tree through a buffer of its own
# The buffer takes the input of the leaf buffer nearest the bank's clock pin, so the bank is
# clocked about when the registers of that leaf are. A bank's clock pin loads 25 fF, which on a
# register leaf net broke the clock slew limit, so the gate is sized up to drive it alone. An ICGx5
# gave the bank pins up to 72.4 ps at SS in flat timing, over the 68 ps limit (run r19). The
# ICGx8DC's clock pin loads 5.7 fF, and two of them hung straight on one leaf's input net took
# that net, its driver and its five leaves to 72.2 to 76.3 ps (run r20), so each gate gets its
# own buffer, whose input loads the leaf's input net with 1.2 fF.
# A leaf counts only where its input goes back to the clock port through buffers and
# inverters alone, since a leaf behind a register clock gate is clocked only with its enable.
proc on_free_tree {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match *INV* $master]} { return 0 }
    set input NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set input [$pin getNet] }
    }
    if {$input eq "NULL"} { return 0 }
    set net $input
  }
  return 0
}

proc nearest_leaf_buffer {block x y} {
  set best NULL
  set best_distance 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set registers 0
    foreach pin [$net getITerms] {
      set master [[[$pin getInst] getMaster] getName]
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
    }
    if {$driver eq "NULL" || !$registers} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    if {![on_free_tree [[$driver findITerm A] getNet]]} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  return $best
}

set sram_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set sram_gate_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach entry $srams {
  lassign $entry inst gate
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set leaf [nearest_leaf_buffer $block $x $y]
  if {$leaf eq "NULL"} {
    error "clock_tree: no register leaf buffer for [$inst getName]"
  }
  $gate swapMaster $sram_gate
  set buffer [odb::dbInst_create $block $sram_gate_buffer "sram_gate_buffer_$index"]
  lassign [$leaf getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_gate_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  puts "clock_tree: [$inst getName] clocked by its gate [$gate getName] through [$buffer getName] from beside [$leaf getName]"
  incr index
}
global_connect

# Read the constraints again with the tree built
# Port delays then count from the mean arrival at the registers through the built tree.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock the skid buffers' data registers ahead of the rest
# Their inputs come straight from the pins through little logic, and the port budgets count from
# the mean arrival, so each picosecond that they are clocked early is hold that no buffer pays for
# (Goldeye-BCI specification, Clock arrivals of the top). Each skid buffer's clock gate is moved
# to the net of the free tree within PORT_GATE_REACH whose arrival, less its wire at
# PORT_GATE_WIRE ps/um, brings the gate's registers closest to PORT_GATE_LEAD ahead of the mean
# arrival of clk's registers at SS. One level up the tree gave a lead of about 50 ps after routing
# (run r27), beyond sign-off's window for port registers, so the choice takes any net of the tree
# and not only the gate's ancestors. A lead counted from the gate's own arrival left a request
# port's registers 80 ps behind the mean where the tree clocked that gate late (run r29). The
# gates move one at a time, each on arrivals timed after the moves before it, since a moved gate
# loads the net that it joins.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc tree_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![on_free_tree $net]} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        lappend nets [list $net [$pin getInst]]
      }
    }
  }
  return $nets
}

if {$::env(PORT_GATE_LEAD) ne ""} {
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {$::env(PORT_GATE_REACH) * $micron}]
  foreach gate [$block getInsts] {
    set name [$gate getName]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {![regexp {^(u_router/g_port[^.]*\.u_skid|u_intake/u_skid|u_steering/u_skid)\.} $name]} continue
    set clock_pin [$gate findITerm CLK]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set registers [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} {
      error "clock_tree: no register behind $name"
    }
    set mean [mean_arrival [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]]
    set wanted [expr {[mean_arrival $registers] - $mean + $::env(PORT_GATE_LEAD)}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_error 1e30
    foreach entry [tree_nets $block] {
      lassign $entry net driver
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]
      if {$distance > $reach} continue
      set lead [expr {$arrival - [get_property [get_pins [$driver getName]/Y] arrival_max_rise] \
        - $::env(PORT_GATE_WIRE) * $distance / $micron}]
      set error [expr {abs($lead - $wanted)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $net $driver $lead $distance]
      }
    }
    if {$best eq ""} {
      error "clock_tree: no tree net within $::env(PORT_GATE_REACH) um of $name"
    }
    lassign $best net driver lead distance
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    puts [format "clock_tree: %s clocked from %s, %.1f um away, %.1f ps earlier, registers %.1f ps ahead of the mean" \
      $name [$driver getName] [expr {$distance / double($micron)}] $lead \
      [expr {$mean - [mean_arrival $registers]}]]
  }
}

# Delay a second clock's tree to the first's arrival at the registers that it feeds
# The tester pulses clk and reg_clk together at capture, and clk's tree is several times deeper
# than reg_clk's. Left so, every path from a reg_clk register into the clk registers of the
# register crossing missed hold by up to 270 ps, and hold repair spent about 3,800 buffers on them
# and still missed (run r29). A chain of buffers at the root of DELAYED_CLOCK brings its mean
# arrival at SS to the mean arrival at the registers that DELAYED_CLOCK_TARGET names, plus
# DELAYED_CLOCK_LAG ps, and hold repair then only trims. The port budgets of DELAYED_CLOCK count
# from its mean arrival, so they move with it.
if {$::env(DELAYED_CLOCK) ne ""} {
  set delayed_clock $::env(DELAYED_CLOCK)
  set target_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match $::env(DELAYED_CLOCK_TARGET) [get_full_name $pin]]} {
      lappend target_pins $pin
    }
  }
  if {![llength $target_pins]} {
    error "clock_tree: no clk register matches $::env(DELAYED_CLOCK_TARGET)"
  }
  set delayed_pins [all_registers -clock [get_clocks $delayed_clock] -clock_pins]
  set delay_master [[ord::get_db] findMaster $::env(DELAYED_CLOCK_CELL)]
  set port [$block findBTerm $delayed_clock]
  set port_net [$port getNet]
  lassign [$port getFirstPinLocation] found port_x port_y
  set target [expr {[mean_arrival $target_pins] + $::env(DELAYED_CLOCK_LAG)}]
  set step 0.0
  for {set count 0} {$count < 64} {incr count} {
    set arrival [mean_arrival $delayed_pins]
    if {$target - $arrival < 0.5 * $step} break
    set buffer [odb::dbInst_create $block $delay_master "${delayed_clock}_delay_$count"]
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${delayed_clock}_delayed_$count"]
    $net setSigType CLOCK
    foreach load [$port_net getITerms] {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    estimate_parasitics -placement
    set step [expr {[mean_arrival $delayed_pins] - $arrival}]
  }
  puts [format "clock_tree: %s delayed by %d buffers, mean arrival %.1f ps against %.1f ps at the crossing's clk registers" \
    $delayed_clock $count [mean_arrival $delayed_pins] [expr {$target - $::env(DELAYED_CLOCK_LAG)}]]
  global_connect
}

# Read the constraints again on the tree as moved
# The port budgets count from the register nearest the mean arrival when the constraints are read,
# and a skid buffer's register chosen before its gate moved would take the budgets along with it.
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts [format "clock_tree: after the tree, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup, then hold at both corners
# Placement repair left SLVT just under its share of 35%, so later repairs use LVT and RVT only.
set_dont_use *_ASAP7_75t_SL
# Lift the scan enable's case analysis for the electrical repair, which would skip its net
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
if {$::env(SIGNOFF_MODE) eq "func"} { set_case_analysis 0 [get_ports scan_en] }
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Report the stage
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt
report_clock_skew -setup -digits 1 > $reports/4_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/4_cts_skew.rpt
puts [format "clock_tree: repaired, worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Report the top's port paths
if {$::env(DESIGN_NAME) eq "goldeye_bci"} {
  set port_stage "clock tree"
  source $flow_dir/place/port_report.tcl
}

# Write the stage
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
