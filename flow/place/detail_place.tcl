# Detailed placement stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/place/views.tcl
read_db $::env(RESULTS_DIR)/3_place_repair.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed timing at the slow corner
set reports $::env(REPORTS_DIR)
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $reports/3_place_ends.rpt
report_design_area > $reports/3_place_area.rpt
puts [format "placed: detailed placement, worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Count the SLVT share of the standard cells, taps left out
set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *WELLTAP* [$master getType]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr fast_cells }
}
puts [format "placed: %d standard cells, %.1f%% of them SLVT" $cells [expr {100.0 * $fast_cells / $cells}]]

# Report the top's port paths
if {$::env(DESIGN_NAME) eq "goldeye_bci"} {
  set port_stage "detailed placement"
  source $flow_dir/place/port_report.tcl
}

# Write the stage
write_db $::env(RESULTS_DIR)/3_place_detail.odb
write_def $::env(RESULTS_DIR)/3_place_detail.def
write_verilog $::env(RESULTS_DIR)/3_place_detail.v
