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
