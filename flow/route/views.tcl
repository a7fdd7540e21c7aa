# Hand-off views of one corner

set view_corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $view_corner]
set final [file normalize $::env(RESULTS_DIR)/final]

# Read the technology, the cells of this corner alone and the SRAM
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*.lib*] 0]
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty [regsub {_slow\.lib$} $lib _$view_corner.lib]
}
read_db $final/$::env(DESIGN_NAME).odb

# Write the abstract once
# Every layer that the level uses is blocked, so a level above routes only over it.
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final/$::env(DESIGN_NAME).lef
  puts "views: abstract $final/$::env(DESIGN_NAME).lef"
}

# Time the routed level through its tree and extracted wires
# The constraints take this corner's name for their corner-dependent limits.
set ::env(SIGNOFF_CORNER) $code
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $final/$::env(DESIGN_NAME).spef
puts [format "views: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $view_corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Free scan_en for both modes
# The constraints hold scan_en in each mode, so a view written under them has no scan_en checks.
# Without the hold, the view carries the scan_en checks beside the functional and scan_in arcs,
# and the level above holds scan_en by its own case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Write the timing view
file mkdir $final/views
set view $final/views/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $view
puts "views: timing view $view"
