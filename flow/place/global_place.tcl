# Global placement stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/place/views.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place for timing, then stitch the chains by the flops' places
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $flow_dir/scan/stitch_scan.tcl

# Drop the floorplan's fences once they have guided the placement
# Repair moves and copies cells for timing, and legalization would pull those back into their
# fence across the die.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Report and write the stage
estimate_parasitics -placement
source $flow_dir/place/flow_checks.tcl
puts [format "placed: global placement, worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
# Report the top's port paths
if {$::env(DESIGN_NAME) eq "goldeye_bci"} {
  set port_stage "global placement"
  source $flow_dir/place/port_report.tcl
}

write_db $::env(RESULTS_DIR)/3_place_global.odb
write_def $::env(RESULTS_DIR)/3_place_global.def
write_verilog $::env(RESULTS_DIR)/3_place_global.v
