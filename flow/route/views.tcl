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

# Write the abstract once, unless no abstract is asked for
# Every layer that the level uses is blocked, so a level above routes only over it.
set lef_file $::env(VIEW_LEF)
set write_lef [expr {$view_corner eq "slow" && $lef_file ne ""}]
if {$write_lef} {
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "views: abstract $lef_file"
}

# Add the supply straps of the highest supply layer as pins
# The abstract takes only a level's supply pins, and the top's grid has none on M9, where the
# bumps land. Its M9 straps are added as ports of VDD and VSS, so that the level above sees where
# to join them. A level whose highest straps are already pins, as the slice's M6 ones, is left as
# written.
proc supply_straps {net} {
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      dict lappend layers [$layer getRoutingLevel] \
        [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $layers]} {
    return {}
  }
  return [dict get $layers [tcl::mathfunc::max {*}[dict keys $layers]]]
}

if {$write_lef} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set stream [open $lef_file]
  set lef [read $stream]
  close $stream
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [supply_straps $net]
    if {![llength $straps]} {
      error "views: $net_name has no supply straps"
    }
    set layer_name [lindex $straps 0 0]
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    if {$layer_name in $pin_layers} continue
    set port "    PORT\n      LAYER $layer_name ;\n"
    foreach strap $straps {
      lassign $strap layer x_min y_min x_max y_max
      append port [format "        RECT %.3f %.3f %.3f %.3f ;\n" [expr {$x_min / $micron}] \
        [expr {$y_min / $micron}] [expr {$x_max / $micron}] [expr {$y_max / $micron}]]
    }
    append port "    END\n"
    set end_of_pin [string first "  END $net_name\n" $lef]
    if {$end_of_pin < 0} {
      error "views: no pin $net_name in $lef_file"
    }
    set lef [string range $lef 0 [expr {$end_of_pin - 1}]]$port[string range $lef $end_of_pin end]
    puts "views: $net_name takes [llength $straps] $layer_name straps as pins"
  }
  set stream [open $lef_file w]
  puts -nonewline $stream $lef
  close $stream
}

# Time the routed level through its tree and sign-off's extraction of this corner
# The constraints take this corner's name for their corner-dependent limits.
set ::env(SIGNOFF_CORNER) $code
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set spef $::env(VIEW_SPEF)
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "views: no annotation counts after read_spef $spef"
}
puts "views: parasitics $spef, $unannotated drivers without and $partial with part of their nets"
puts [format "views: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $view_corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Free scan_en for both modes
# The constraints hold scan_en in each mode, so a view written under them has no scan_en checks.
# Without the hold, the view carries the scan_en checks beside the functional and scan_in arcs,
# and the level above holds scan_en by its own case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Write the timing view
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set view $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $view
puts "views: timing view $view"
