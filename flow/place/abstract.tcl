# Slice abstract

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/place/views.tcl
read_db $::env(RESULTS_DIR)/3_place_detail.odb

# Block every layer that the slice uses, so the top routes over it on M7 only
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "placed: abstract $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef"

# Write the slow-corner timing view from the placed slice
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
file mkdir $::env(RESULTS_DIR)/views
write_timing_model -library_name $::env(DESIGN_NAME)_slow $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME)_slow.lib
puts "placed: timing view $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME)_slow.lib"
