# Placement repair stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/place/views.tcl
read_db $::env(RESULTS_DIR)/3_place_global.odb
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Legalize first, so that repairs see the wires of cells that global placement left in blockages
detailed_placement
estimate_parasitics -placement

# Buffer every port, then long and heavy nets, scan_en among them
# The constraints hold scan_en at 0 in the functional mode, which hides its load and keeps its
# port from a buffer, so the case analysis is lifted while the electrical repair runs.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup
repair_timing -setup

# Hold SLVT to its share of 35%
# Repair swaps cells to SLVT freely. The SLVT cells with the most slack go back to LVT, whose
# cells have the same footprints, until SLVT is 34% of the cells; setup is then repaired again
# without SLVT. A cell needs 20 ps of slack to go back, about what LVT costs a gate.
set db [ord::get_db]
set cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_* && ref_name !~ TAPCELL*"]]
set fast [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
set excess [expr {[llength $fast] - int(0.34 * $cells)}]
set ranked {}
foreach cell $fast {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$slack > 20.0} { lappend ranked [list $slack $cell] }
}
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  if {$swapped >= $excess} break
  set inst [sta::sta_to_db_inst [lindex $entry 1]]
  set slow [regsub {_SL$} [[$inst getMaster] getName] _L]
  $inst swapMaster [$db findMaster $slow]
  incr swapped
}
puts "placed: $swapped of [llength $fast] SLVT cells back to LVT, $cells cells in all"
set_dont_use *_ASAP7_75t_SL
repair_timing -setup

# Report and write the stage
puts [format "placed: repair, worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
write_db $::env(RESULTS_DIR)/3_place_repair.odb
write_def $::env(RESULTS_DIR)/3_place_repair.def
