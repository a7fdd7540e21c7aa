# Floorplan stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/place/views.tcl
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Lay out the outline, macros, keep-outs, taps and pins
source $flow_dir/floorplan/$::env(DESIGN_NAME).tcl

# Keep the floorplan as synthesized, by which the starting utilization is measured
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def

# Swap in the scan flops and build the supply grid
source $flow_dir/scan/insert_scan.tcl
source $flow_dir/pdn/$::env(DESIGN_NAME).tcl

# Place the spare-cell islands, after the scan swap so that no spare flop joins a chain
source $flow_dir/place/spares.tcl
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
