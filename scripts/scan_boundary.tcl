# Scan pins across the slice boundary

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set session "$mode $corner"
file mkdir $report_dir

proc progress {text} {
  puts "scan_boundary: $::session: $text"
  flush stdout
}

# Stop the session on a fault that leaves nothing to judge
proc give_up {text} {
  puts "scan_boundary: $::session FAIL, $text"
  exit 1
}

# Read the cells of this corner, the SRAM and the slice view
# The SRAM has a typical view only, so it stands in at every corner.
suppress_msg 1212
set code [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*.lib*]]
    if {![llength $files]} {
      give_up "no $group $flavour cells at corner $corner in $library_dir"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library_dir/fakeram_256x64.lib
set slice_view $::env(SLICE_VIEWS)/bci_slice_$corner.lib
if {![file exists $slice_view]} {
  give_up "no slice view $slice_view"
}
read_liberty $slice_view
progress "read the slice view $slice_view"

# Link the top with the slices as macros
read_verilog $::env(TOP_NETLIST)
if {![link_design goldeye_bci]} {
  give_up "the top netlist does not link"
}
set slices [lsort [lmap cell [get_cells * -filter "ref_name == bci_slice"] { get_full_name $cell }]]
if {[llength $slices] != 8} {
  give_up "[llength $slices] slice instances, wanted 8"
}
read_spef $::env(TOP_SPEF)
progress "linked goldeye_bci with [llength $slices] slices, parasitics $::env(TOP_SPEF)"

# Read the constraints of this mode and corner, clocks through their trees
set ::env(SIGNOFF_CORNER) $code
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$::env(FREE_SCAN_EN)} {
  unset_case_analysis [get_ports scan_en]
  progress "note: scan_en taken out of case analysis, so its arcs are timed"
}
progress "read $::env(SDC_FILE) in mode $mode"

# List the scan pins of the top and of every slice
# The top has 20 chains and each slice 2, so a missing pin stops the session.
set pins {}
foreach port [get_ports {scan_en scan_in[*] scan_out[*]}] {
  lappend pins [get_full_name $port]
}
if {[llength $pins] != 41} {
  give_up "[llength $pins] scan ports on the top, wanted 41"
}
foreach slice $slices {
  set slice_pins [get_pins $slice/scan_*]
  if {[llength $slice_pins] != 5} {
    give_up "[llength $slice_pins] scan pins on $slice, wanted 5"
  }
  foreach pin $slice_pins {
    lappend pins [get_full_name $pin]
  }
}

# Return a port or pin by name
proc scan_object {name} {
  if {[llength [get_ports -quiet $name]]} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# Return the logic value that case analysis holds on an object, or an empty string
proc held_value {name} {
  with_output_to_variable text [list report_constant [scan_object $name]]
  if {[regexp {^\S+\s+([01])(\s|$)} [string trim $text] -> value]} {
    return $value
  }
  return ""
}

# Return the worst slack of the paths through a pin, or an empty string
# A path that starts or ends at the pin counts as through it.
proc worst_through {name side} {
  set worst ""
  foreach end [find_timing_paths -through [scan_object $name] -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Judge every pin
set unconstrained {}
set worst_setup ""
set worst_hold ""
set path_file $report_dir/paths.txt
set stream [open $path_file w]
foreach name $pins {
  # Accept a held scan_en, which selects the mode, and no held chain pin
  set value [held_value $name]
  if {$value ne "" && [string match *scan_en $name]} {
    progress [format "%-20s held at %s by case analysis" $name $value]
    continue
  } elseif {$value ne ""} {
    lappend unconstrained $name
    progress [format "%-20s held at %s, a chain pin must be timed" $name $value]
    continue
  }
  set setup [worst_through $name max]
  set hold [worst_through $name min]
  set figures [lmap slack [list $setup $hold] { expr {$slack eq "" ? "none" : [format "%.1f ps" $slack]} }]
  if {$setup eq "" || $hold eq ""} {
    lappend unconstrained $name
    set status unconstrained
  } else {
    set status timed
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  progress [format "%-20s %-13s setup %10s  hold %10s" $name $status {*}$figures]
  foreach side {max min} {
    with_output_to_variable text [list report_checks -through [scan_object $name] -path_delay $side \
      -format full_clock_expanded -digits 1]
    puts $stream $text
  }
}
close $stream
progress "paths in $path_file"
if {$worst_setup ne ""} {
  progress [format "worst slack through a timed scan pin: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
}

# Judge this session
if {[llength $unconstrained]} {
  puts "scan_boundary: $session FAIL, [llength $unconstrained] of [llength $pins] scan pins unconstrained: [join $unconstrained { }]"
  exit 1
}
puts "scan_boundary: $session PASS, [llength $pins] scan pins constrained or held"
