# Functional ECO final stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/cts/corners.tcl
read_db $::env(RESULTS_DIR)/5_5_eco_route.odb

set reports [file normalize $::env(REPORTS_DIR)]
set final $::env(RESULTS_DIR)/final
file mkdir $reports $final
set block [ord::get_db_block]

# Fill the rows again, without decaps
# The fill is named by row and site, so the rows that no new cell reached get their start fill.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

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

# Write the shift constraints, then replace them with the functional ones
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_handoff_sdc $final/$::env(DESIGN_NAME)_shift.sdc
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

# Find the worst slack of one corner
proc corner_slack {corner delay} {
  set slacks [lmap path [find_timing_paths -corner $corner -path_delay $delay] {
    get_property $path slack
  }]
  return [tcl::mathfunc::min {*}$slacks]
}
set slacks {}
foreach corner {slow fast} {
  dict set slacks $corner [list [corner_slack $corner max] [corner_slack $corner min]]
}
puts [format "eco: extracted, worst setup slack %.1f ps at SS and %.1f ps at FF, worst hold slack %.1f ps at SS and %.1f ps at FF" \
  [lindex [dict get $slacks slow] 0] [lindex [dict get $slacks fast] 0] \
  [lindex [dict get $slacks slow] 1] [lindex [dict get $slacks fast] 1]]

# Count the SLVT share of the standard cells, taps and fill left out
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr fast_cells }
}
puts [format "eco: %d standard cells, %.1f%% of them SLVT" $cells [expr {100.0 * $fast_cells / $cells}]]

# Sort the added cells by what they do
# Copied gates keep the names that the edits gave them, a register is a scan flop, and a buffer
# on a leaf of the start layout is named for it. The rest came from repair.
source $::env(ECO_EDITS)
set copied {}
foreach cell $eco_cells {
  lassign $cell name master kind
  dict set copied $name $kind
}
set added {}
set masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[dict exists $copied $name]} {
    set kind [dict get $copied $name]
  } elseif {[regexp {^eco_leaf_\d+$} $name]} {
    set kind "leaf buffer"
  } elseif {[string match eco_* $name]} {
    set kind "repair cell"
  } else {
    continue
  }
  dict incr added $kind
  dict incr masters $master
}

# Read what the earlier stages noted
proc read_lines {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}
set removed [lmap line [read_lines $reports/eco_cells.txt] {
  if {[lindex $line 0] ne "removed"} continue
  lrange $line 1 2
}]
set rerouted [lsort -unique [read_lines $reports/eco_nets.txt]]
set violations 0
if {[file exists $reports/5_5_eco_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [join [read_lines $reports/5_5_eco_drc.rpt] \n]]
}

# Write the ECO report
set stream [open $reports/eco.rpt w]
puts $stream "Functional ECO of $::env(DESIGN_NAME) on [file normalize $::env(ECO_START_DB)]\n"
puts $stream "Registers patched"
foreach cell $eco_cells {
  lassign $cell name master kind
  if {$kind eq "register"} {
    puts $stream "  new      [string map {\\ {}} $name] ($master)"
  }
}
foreach name $eco_changed_registers {
  puts $stream "  changed  [string map {\\ {}} $name]"
}
puts $stream "\nCells added by kind"
dict for {kind count} $added {
  puts $stream [format "  %-16s %4d" $kind $count]
}
puts $stream "\nCells added by library cell"
foreach master [lsort [dict keys $masters]] {
  puts $stream [format "  %-24s %4d" $master [dict get $masters $master]]
}
puts $stream "\nCells removed: [llength $removed]"
foreach cell $removed {
  puts $stream "  [lindex $cell 0] ([lindex $cell 1])"
}
puts $stream "\nNets rerouted: [llength $rerouted]"
foreach name $rerouted {
  puts $stream "  $name"
}
puts $stream "\nSlack after extraction, in ps"
puts $stream [format "  SS  setup %7.1f  hold %7.1f" {*}[dict get $slacks slow]]
puts $stream [format "  FF  setup %7.1f  hold %7.1f" {*}[dict get $slacks fast]]
puts $stream "\nRouting violations: $violations"
close $stream
puts "eco: [tcl::mathop::+ {*}[dict values $added]] cells added, [llength $removed] removed,\
  [llength $rerouted] nets rerouted, $violations routing violations, report in $reports/eco.rpt"
