# Final stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cts/corners.tcl
read_db $::env(RESULTS_DIR)/5_3_eco.odb

set reports [file normalize $::env(REPORTS_DIR)]
set final $::env(RESULTS_DIR)/final
file mkdir $reports $final

# Write the constraints of one mode without naming a corner's library
# write_sdc names the slow library in every set_driving_cell, which the fast and typical
# libraries then fail to resolve.
proc write_handoff_sdc {path} {
  write_sdc -no_timestamp $path
  set stream [open $path]
  set text [read $stream]
  close $stream
  regsub -all -- {-library \S+ } $text {} text
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# Write the shift constraints as after the tree, with port delays from the mean register arrival
# The hand-off takes one plain SDC a mode, resolved against this layout. Shift is written first
# because the session goes on to time the functional mode.
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_handoff_sdc $final/$::env(DESIGN_NAME)_shift.sdc

# Replace them with the functional constraints
set_mode func
set ::SIGNOFF_MODE func
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_handoff_sdc $final/$::env(DESIGN_NAME)_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the resistance of the extraction rules
# The kit's setup leaves these supply-only layers without one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Write the layout before extraction, which drops the router's patches
global_connect
write_db $final/$::env(DESIGN_NAME).odb
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/$::env(DESIGN_NAME).v

# Extract and time at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(DESIGN_NAME).spef
read_spef $final/$::env(DESIGN_NAME).spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $reports/6_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $reports/6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
report_clock_skew -setup -digits 1 > $reports/6_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/6_skew.rpt
report_design_area > $reports/6_area.rpt
puts [format "finish: extracted, worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Report the top's port paths
if {$::env(DESIGN_NAME) eq "goldeye_bci"} {
  set port_stage "final"
  source $flow_dir/place/port_report.tcl
}

# Count the SLVT share of the standard cells, taps and fill left out
set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr fast_cells }
}
puts [format "finish: %d standard cells, %.1f%% of them SLVT" $cells [expr {100.0 * $fast_cells / $cells}]]
