# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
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
  read_liberty [regsub {_slow\.lib$} $lib _$corner.lib]
}
read_db $final/$::env(DESIGN_NAME).odb

# Write the abstract once
# Every layer that the level uses is blocked, so a level above routes only over it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final/$::env(DESIGN_NAME).lef
  puts "views: abstract $final/$::env(DESIGN_NAME).lef"
}

# Time the routed level through its tree and extracted wires
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $final/$::env(DESIGN_NAME).spef
puts [format "views: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing view
file mkdir $final/views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $final/views/$::env(DESIGN_NAME)_$corner.lib
puts "views: timing view $final/views/$::env(DESIGN_NAME)_$corner.lib"
