# Timing ECO on the routed layout

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cts/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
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
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Note every cell and its place, to find what the repair adds, sizes or moves
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
set before [cell_state $block]

# Time the routed wires with the rows' fill out of the way
# Extraction comes after the incremental route starts, which drops earlier parasitics, and
# reaches the timer through its SPEF file.
remove_fillers
global_route -start_incremental
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_3_eco_routed.spef
read_spef $::env(RESULTS_DIR)/5_3_eco_routed.spef
puts [format "eco: routed, worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Trim the skid buffers' lead on the routed tree
# The tree stage moves each skid buffer's clock gate to the net whose arrival brings its registers
# nearest PORT_GATE_LEAD ahead of the mean of clk's registers, but the nets within reach arrive in
# steps: the nearest one left the intake's registers 46 ps ahead on the tree's estimate and up to
# 52 ps after routing, beyond the port registers' skew limit (run r29). On the routed wires, a
# buffer of PORT_GATE_CELL goes in front of a gate whose registers lead by more than the aim, and
# stays while they still lead by half the aim or more. A buffer of about 24 ps kept only where it
# brought the registers nearer the aim left the intake's head registers 41.6 ps ahead (run r32).
# Moving the gates at the tree stage instead changed the tree and its repair, and the request
# ports lost 10 ps of setup (run r31).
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
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
if {$::env(PORT_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(PORT_GATE_CELL)]
  set gate_buffers 0
  foreach gate [$block getInsts] {
    set name [$gate getName]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {![regexp {^(u_router/g_port[^.]*\.u_skid|u_intake/u_skid|u_steering/u_skid)\.} $name]} continue
    set registers [clock_sinks [[$gate findITerm GCLK] getNet]]
    set clock_pin [$gate findITerm CLK]
    set mean [mean_arrival [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]]
    set ahead [expr {$mean - [mean_arrival $registers]}]
    set buffers 0
    while {$ahead > $::env(PORT_GATE_LEAD) && $buffers < 4} {
      set buffer [odb::dbInst_create $block $gate_master "port_gate_delay_$gate_buffers"]
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block "port_gate_delayed_$gate_buffers"]
      $delayed setSigType CLOCK
      set source [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $delayed
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $delayed
      set now [expr {[mean_arrival [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]] \
        - [mean_arrival $registers]}]
      puts [format "eco: %s registers %.1f ps ahead of the mean with %d buffers, %.1f ps with one more" \
        $name $ahead $buffers $now]
      if {$now < 0.5 * $::env(PORT_GATE_LEAD)} {
        $clock_pin disconnect
        $clock_pin connect $source
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        break
      }
      set ahead $now
      incr buffers
      incr gate_buffers
    }
    puts [format "eco: %s registers %.1f ps ahead of the mean, behind %d buffers of %s" $name $ahead \
      $buffers $::env(PORT_GATE_CELL)]
  }
}

# Delay the clock pins of the partitions that sign-off finds clocked early
# The leaf buffer that drives each listed instance's clock pin takes ECO_LATE_LEAF_CELL in place of
# its own cell, before any repair, so that the repairs below time the later arrival.
foreach name $::env(ECO_LATE_LEAVES) {
  set clock_net [[$block findInst $name] findITerm clk]
  set leaf {}
  foreach iterm [[$clock_net getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    error "eco: the clock pin of $name is not driven by a clock buffer"
  }
  set old_master [[$leaf getMaster] getName]
  replace_cell [get_cells [$leaf getName]] $::env(ECO_LATE_LEAF_CELL)
  puts "eco: [$leaf getName], the leaf of $name's clock pin, from $old_master to $::env(ECO_LATE_LEAF_CELL)"
}

# Repair what fails on the extracted wires, slew and load first
# The scan enable's case analysis is lifted for the electrical repair, which would skip its net.
unset_case_analysis [get_ports scan_en]
repair_design
if {$::env(SIGNOFF_MODE) eq "func"} { set_case_analysis 0 [get_ports scan_en] }
# Setup is repaired up to the flow's margin, since the routed top's port paths came out of routing
# within a picosecond of their budgets (r12).
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
}

# Mend the hold endpoints that repair left, each by a buffer at its own pin
# Repair buffers a shared input net where several of its loads miss hold, and gives up where that
# would break the setup of another load, as on a request valid pin that feeds both the ready
# logic and short paths into the skid buffer and the tracker. A buffer in front of the endpoint's
# pin alone delays only that path. An endpoint whose own setup slack would fall under the setup
# margin with the buffer's delay at SS (about 40 ps) is left, and counted below.
set hold_cell [get_lib_cells */BUFx2_ASAP7_75t_R]
for {set round 0} {$round < 4} {incr round} {
  set mended 0
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$::env(ECO_HOLD_MARGIN) - 0.001}] \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set setup [get_property [find_timing_paths -to $pin -path_delay max] slack]
    if {$setup < $::env(SETUP_SLACK_MARGIN) + 40} continue
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold -net_name hold_net
    incr mended
  }
  puts "eco: round $round, $mended hold endpoints mended by a buffer at their pin"
  if {!$mended} break
}

# Top up the hold of the input ports' paths
# The flow's port budgets can read a few ps more hold than sign-off's (see ECO_PORT_HOLD_EXTRA in
# flow/layout.mk), so the port paths are mended up to ECO_HOLD_MARGIN plus ECO_PORT_HOLD_EXTRA. An
# endpoint takes a buffer at its own pin where its setup allows one, within the same rule as above.
# Elsewhere its register takes the drive strength or flavour of its scan flop that gives the most
# hold while its own setup and the setup and hold of the paths that it launches stay within the
# margins. A request valid input's path into its skid buffer's spare valid register is also the
# register's worst setup path, 32 ps over the flow's port budget at SS against a buffer's 28 ps
# (run r34), and the scan flops' hold times differ by up to 5 ps at FF.
proc register_checks {register} {
  set hold [get_property [lindex [find_timing_paths -to [get_pins $register/D] -path_delay min] 0] slack]
  set setup [get_property [lindex [find_timing_paths -to [get_pins $register/D] -path_delay max] 0] slack]
  set launch_setup [get_property [lindex [find_timing_paths -from [get_pins $register/CLK] -path_delay max] 0] slack]
  set launch_hold [get_property [lindex [find_timing_paths -from [get_pins $register/CLK] -path_delay min] 0] slack]
  return [list $hold $setup $launch_setup $launch_hold]
}
if {$::env(ECO_PORT_HOLD_EXTRA) ne ""} {
  set port_hold [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_PORT_HOLD_EXTRA)}]
  set mended 0
  set resized 0
  set kept 0
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -slack_max [expr {$port_hold - 0.001}] \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set slack [get_property $path slack]
    set setup [get_property [find_timing_paths -to $pin -path_delay max] slack]
    if {$setup >= $::env(SETUP_SLACK_MARGIN) + 40} {
      puts [format "eco: port hold %.1f ps at %s, from %s, by a buffer" $slack [get_full_name $pin] \
        [get_full_name [get_property $path startpoint]]]
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold -net_name hold_net
      incr mended
      continue
    }
    set register [get_cells -of_objects $pin]
    set register_name [get_full_name $register]
    set own [get_property $register ref_name]
    if {![regexp {^SDFHx[0-9]+_ASAP7_75t_[RL]$} $own] || [get_full_name $pin] ne "$register_name/D"} {
      puts [format "eco: port hold %.1f ps at %s left, setup %.1f ps" $slack [get_full_name $pin] $setup]
      incr kept
      continue
    }
    set best $own
    set best_hold [lindex [register_checks $register_name] 0]
    foreach master {SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R
        SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L} {
      if {$master eq $own} continue
      replace_cell $register $master
      lassign [register_checks $register_name] hold setup launch_setup launch_hold
      if {$setup >= $::env(SETUP_SLACK_MARGIN) && $launch_setup >= $::env(SETUP_SLACK_MARGIN)
          && $launch_hold >= $::env(ECO_HOLD_MARGIN) && $hold > $best_hold} {
        set best $master
        set best_hold $hold
      }
    }
    replace_cell $register $best
    lassign [register_checks $register_name] hold setup launch_setup launch_hold
    puts [format "eco: port hold %.1f ps at %s, from %s, %s as %s: hold %.1f ps, setup %.1f ps, launched setup %.1f ps and hold %.1f ps" \
      $slack [get_full_name $pin] [get_full_name [get_property $path startpoint]] $own $best $hold $setup \
      $launch_setup $launch_hold]
    if {$best ne $own} {
      incr resized
    } else {
      incr kept
    }
  }
  puts "eco: port endpoints under $port_hold ps of hold: $mended mended by a buffer, $resized by their register's cell, $kept left"
}

# Repair the scan enable's setup in the shift mode
# The functional mode holds scan_en at 0, so no repair above times its net, and the electrical
# repair's buffers along the steering left u_slice7's pin 93 ps short of the tester's rule at SS
# (run r29). The shift constraints are read after every functional repair, since reading the
# constraints again chooses the port budgets' reference register anew: a shift repair at global
# routing moved it and cost the request ports their setup (run r29). Only the shift mode's paths
# under the margin are repaired, which are those from scan_en.
if {$::env(ECO_SHIFT_MARGIN) ne ""} {
  set ::env(SIGNOFF_MODE) shift
  source $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  # The functional mode's case analysis outlives a new reading of the constraints
  unset_case_analysis [get_ports scan_en]
  set shift_worst [sta::worst_slack -max]
  set shift_path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  puts [format "eco: shift mode, worst setup slack %.1f ps, at %s" $shift_worst \
    [get_full_name [get_property $shift_path endpoint]]]
  if {$shift_worst < $::env(ECO_SHIFT_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SHIFT_MARGIN)
  }
  puts [format "eco: shift mode repaired, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  set ::env(SIGNOFF_MODE) func
  source $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Legalize the new and resized cells alone
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Route again every net whose cells changed or moved
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, sized or moved, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Fill the rows again, without decaps
# Plain fillers carry only the rails, while a decap placed after routing can break the spacing
# to the wires around it.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Report and write the stage
set violations 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
  set file [open $reports/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_3_eco_repaired.spef
read_spef $::env(RESULTS_DIR)/5_3_eco_repaired.spef
puts [format "eco: repaired, worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps, %d routing violations" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $violations]

# Count the hold endpoints left under the margin
# Hold repair leaves an endpoint that it cannot mend within the setup margin without an error, and
# no later stage repairs hold.
set hold_left [find_timing_paths -path_delay min -slack_max [expr {$::env(ECO_HOLD_MARGIN) - 0.001}] \
  -group_path_count 100000 -endpoint_path_count 1]
puts [format "eco: %d hold endpoints left under the margin of %s ps" [llength $hold_left] $::env(ECO_HOLD_MARGIN)]
write_db $::env(RESULTS_DIR)/5_3_eco.odb
