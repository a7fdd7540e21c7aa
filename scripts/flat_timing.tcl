# Flat timing across both levels

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set report_dir $::env(REPORT_DIR)
set session "$mode $corner"
set started [clock seconds]
file mkdir $report_dir

proc progress {text} {
  puts "flat_timing: $::session: $text"
  flush stdout
}

# Stop the session on a fault that leaves nothing to judge
proc give_up {text} {
  puts "flat_timing: $::session FAIL, $text"
  exit 1
}

if {$ideal && !$estimate} {
  give_up "ideal clocks are allowed only in an estimate"
}

# Read the cells of every threshold flavour at this corner, and the SRAM
# The SRAM has a typical view only, so it stands in at both corners.
suppress_msg 1212
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      give_up "no $group $flavour cells at corner $corner in $library_dir"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library_dir/fakeram_256x64.lib
progress "read [llength [get_libs *]] libraries"

# Link the top with the slice as a module
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design goldeye_bci]} {
  give_up "the netlists do not link"
}
set slices [lsort [lmap cell [get_cells * -filter "ref_name == bci_slice"] { get_full_name $cell }]]
set wanted_slices $::env(SLICE_COUNT)
if {[llength $slices] != $wanted_slices} {
  give_up "[llength $slices] slice instances, wanted $wanted_slices"
}
progress "linked goldeye_bci with [llength $slices] slices ([join $slices { }])"

# Refuse any leaf cell without a timing view, physical cells aside
set leaf_cells [get_cells -hierarchical * -filter "is_hierarchical == 0"]
set masters {}
set slice_cells {}
foreach cell $leaf_cells {
  dict incr masters [get_property $cell ref_name]
  dict incr slice_cells [lindex [split [get_full_name $cell] /] 0]
}
set missing {}
dict for {master count} $masters {
  if {[regexp {^(TAPCELL|FILLER|FILLERxp|DECAP)} $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend missing "$master ($count)"
  }
}
if {[llength $missing]} {
  give_up "cells without a timing view: [join [lrange $missing 0 9] {, }]"
}
progress "[llength $leaf_cells] leaf cells of [dict size $masters] masters"

# Check that every slice holds the same cells, so that no empty module stood in for the slice
set counts [lsort -unique [lmap slice $slices { expr {[dict exists $slice_cells $slice] ? [dict get $slice_cells $slice] : 0} }]]
if {[llength $counts] != 1 || $counts == 0} {
  give_up "the slices hold [join $counts {, }] leaf cells"
}
progress "each slice holds $counts leaf cells"

# Read the parasitics, the top's first so that each slice joins its boundary nets to it
# The reader takes each SPEF's own divider, so the names that hold a slash need nothing more.
set spef_read 0
set top_spef $::env(TOP_SPEF)
if {[file exists $top_spef]} {
  if {[catch {read_spef $top_spef} message]} {
    give_up "read_spef $top_spef: $message"
  }
  incr spef_read
  progress "read top parasitics $top_spef"
} elseif {!$estimate} {
  give_up "no top parasitics at $top_spef"
}
set slice_spef $::env(SLICE_SPEF)
if {[file exists $slice_spef]} {
  foreach slice $slices {
    if {[catch {read_spef -path $slice $slice_spef} message]} {
      give_up "read_spef -path $slice $slice_spef: $message"
    }
  }
  incr spef_read
  progress "read slice parasitics $slice_spef into [llength $slices] slices"
} elseif {!$estimate} {
  give_up "no slice parasitics at $slice_spef"
}

# Count the drivers left without parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "report_parasitic_annotation gave no counts: [string range $annotation 0 200]"
}
if {$estimate} {
  progress "note: estimate, parasitics from $spef_read of 2 levels and none for the rest; the result is no pass"
  progress "note: $unannotated drivers without parasitics and $partial with part of their nets"
} elseif {$unannotated || $partial} {
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set listing_file $report_dir/unannotated.txt
  set stream [open $listing_file w]
  puts $stream $listing
  close $stream

  # Set aside drivers that drive nothing
  # Unused adder outputs and the reserved quad bits have no wire, so the extraction lists no
  # net for them. Any driver with a load and no parasitics still fails.
  set loaded {}
  set dangling 0
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      give_up "unannotated driver $name is neither a pin nor a port"
    }
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      foreach port [get_ports -quiet [get_full_name $net]] {
        if {$port ne "NULL" && [get_property $port direction] eq "output"} {
          incr loads
        }
      }
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  if {[llength $loaded] || $partial} {
    give_up "[llength $loaded] loaded drivers without parasitics and $partial with part of their nets, listed in $listing_file"
  }
  progress "every loaded driver has parasitics; $dangling drivers without a load have none"
} else {
  progress "every driver has parasitics"
}

# Read the top's constraints in this mode, clocks through their trees
# clock_tree_built makes the constraints count port budgets from the mean register arrival.
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$ideal} {
  progress "note: clocks ideal, the netlist has no clock tree"
} else {
  set_propagated_clock [all_clocks]
}
progress "read $::env(SDC_FILE) in mode $mode, clocks [join [lmap clock [all_clocks] { get_full_name $clock }] { }]"

# Check that every register is clocked and, in the functional mode, every endpoint constrained
# A net cut between the levels shows here, since no slack is reported for the paths it loses.
# Endpoints fed straight from an input without an input delay (the asynchronous resets, bounded
# by set_max_delay) are judged at each level by its own sign-off, as are the other warnings.
set failures {}
with_output_to_variable setup_text { check_setup -verbose }
set setup_file $report_dir/check_setup.txt
set stream [open $setup_file w]
puts $stream $setup_text
close $stream
set listed {}
set heading ""
foreach line [split $setup_text \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    set heading $line
    dict set listed $heading {}
  } elseif {[string trim $line] ne "" && $heading ne ""} {
    dict lappend listed $heading [string trim $line]
  }
}
set unbounded_inputs {}
dict for {heading names} $listed {
  if {[regexp {missing set_input_delay} $heading]} {
    lappend unbounded_inputs {*}$names
  }
}
set exempt {}
foreach port $unbounded_inputs {
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
    dict set exempt [get_full_name $pin] $port
  }
}
dict for {heading names} $listed {
  if {[regexp {unclocked} $heading]} {
    # Set aside the islands' spare flops, each only while its clock sits on its island's low tie
    set spares 0
    set unclocked {}
    foreach name $names {
      if {[regexp {^(.*/)?spare_(i\d+)_dff_?\d+/CLK$} $name -> prefix island]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength $net] && [regexp "(^|/)spare_${island}_lo\$" [get_full_name $net]]} {
          incr spares
          continue
        }
      }
      lappend unclocked $name
    }
    progress "check_setup: $heading, $spares of them spare flops tied low and set aside"
    if {[llength $unclocked]} {
      lappend failures "[llength $unclocked] unclocked register pins, first [lindex $unclocked 0]"
    }
  } elseif {$mode eq "func" && [regexp {unconstrained endpoint} $heading]} {
    set judged [lmap name $names { if {[dict exists $exempt $name]} continue; set name }]
    progress "check_setup: [llength $names] unconstrained endpoints, [expr {[llength $names] - [llength $judged]}] of them fed from inputs without an input delay ([join $unbounded_inputs {, }])"
    if {[llength $judged]} {
      lappend failures "[llength $judged] unconstrained endpoints, first [lindex $judged 0]"
    }
  } else {
    progress "note: check_setup: $heading"
  }
}
progress "check_setup listing in $setup_file"

# Find the worst slack and the total negative slack of each check
set figures {}
foreach {check side} {setup max hold min} {
  with_output_to_variable worst_text [list report_worst_slack -$side -digits 2]
  with_output_to_variable total_text [list report_tns -$side -digits 2]
  if {![regexp {worst slack \S+ (-?[0-9.]+|INF)} $worst_text -> worst]
      || ![regexp {tns \S+ (-?[0-9.]+)} $total_text -> total]} {
    give_up "no $check slack in '$worst_text' '$total_text'"
  }
  lappend figures "$check WNS $worst ps TNS $total ps"
  if {$worst ne "INF" && $worst < 0} {
    lappend failures "$check WNS $worst ps"
  }
}
progress [join $figures ", "]

# Write the worst paths of each check
set path_file $report_dir/paths.txt
set stream [open $path_file w]
foreach side {max min} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 20 -format end -digits 2]
  puts $stream $text
  with_output_to_variable text [list report_checks -path_delay $side -fields {slew cap fanout} -digits 2]
  puts $stream $text
}
close $stream
foreach side {max min} check {setup hold} {
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] 0 2] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    progress [format "worst %s path %.2f ps from %s to %s" $check [get_property $end slack] \
      [get_full_name $start] [get_full_name $finish]]
  }
}
progress "worst paths in $path_file"

# Judge this session
if {[llength $failures]} {
  puts "flat_timing: $session FAIL, [join $failures {, }][expr {$estimate ? " (estimate)" : ""}]"
} elseif {$estimate} {
  puts "flat_timing: $session ESTIMATE, no verdict without parasitics"
} else {
  puts "flat_timing: $session PASS"
}

# Run the clock checks on the same design
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/port_skew.tcl
source $script_dir/clock_slew.tcl
source $script_dir/port_margins.tcl
source $script_dir/clock_arrivals.tcl
puts "flat_timing: $session done in [expr {[clock seconds] - $started}] s"
