# Metal revision on the routed top

read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set reports [file normalize $::env(REPORTS_DIR)]
file mkdir $reports

# Add a net of the revision
proc metal_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name is already in the layout"
  }
  odb::dbNet_create $block $name
}

# Move a pin to another net
# Spares and their tie nets are held from repair, so the hold is lifted for the edit and set
# again on the cell and on both nets.
proc metal_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "metal: no instance $inst_name or no net $net_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  set held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

# Count the nets and cells held from repair
proc held_count {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    incr count [$net isDoNotTouch]
  }
  foreach inst [$block getInsts] {
    incr count [$inst isDoNotTouch]
  }
  return $count
}
set held_before [held_count]

# Make the revision's connections
global_route -start_incremental
source $::env(METAL_EDITS)
set held_after [held_count]
puts "metal: $held_after nets and cells held from repair, $held_before before the edits"
if {$held_after != $held_before} {
  error "metal: the edits changed the hold marks"
}

# Route the changed connections on M2 to M4 beside the held wires
# The router keeps every wire of a net that only gains a pin, and the parts of a net that loses one
# that still serve, so wires of other layers stay as they are.
set_routing_layers -signal M2-M4
global_route -end_incremental -verbose
detailed_route -output_drc $reports/metal_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/metal_drc.rpt]} {
  set stream [open $reports/metal_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "metal: routed, $violations routing violations"
if {$violations > 0} {
  error "metal: $violations routing violations, see $reports/metal_drc.rpt"
}

write_db $::env(RESULTS_DIR)/5_3_eco.odb
write_def $::env(RESULTS_DIR)/5_3_eco.def
