# Global routing stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cts/corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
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

# Route on the level's layers, clocks from M4 up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on the routed estimate, then route the changes again
estimate_parasitics -global_routing
puts [format "global_route: routed, worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
# Lift the scan enable's case analysis for the electrical repair, which would skip its net
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
if {$::env(SIGNOFF_MODE) eq "func"} { set_case_analysis 0 [get_ports scan_en] }
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
repair_antennas
check_placement -verbose

# Fill the rows before detailed routing, so that the router sees the fillers' pins and rails
# The fillers come in each threshold flavour, since a row's implant follows its cells.
set fillers {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Report the stage
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $reports/5_1_hold.rpt
puts [format "global_route: repaired, worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Write the stage
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_guides $::env(RESULTS_DIR)/5_1_grt.guide
