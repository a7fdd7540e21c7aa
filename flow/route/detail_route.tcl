# Detailed routing stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cts/corners.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

# Read the constraints as after the tree, with port delays from the mean register arrival
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set reports [file normalize $::env(REPORTS_DIR)]
file mkdir $reports

# Route in detail
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set file [open $reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "detail_route: $violations violations left"

# Write the stage
write_db $::env(RESULTS_DIR)/5_2_route.odb
