# Timing of scan_en changes

set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set session "$level $mode $corner"
file mkdir $report_dir

proc progress {text} {
  puts "scan_enable_timing: $::session: $text"
  flush stdout
}

# Stop the session on a fault that leaves nothing to judge
proc give_up {text} {
  puts "scan_enable_timing: $::session FAIL, $text"
  exit 1
}

# Read the cells of this corner and the SRAM
# The SRAM has a typical view only, so it stands in at every corner.
suppress_msg 1212
set library_dir $::env(LIBRARY_DIR)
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

# Read the slice view at the top
set slices {}
if {$level eq "goldeye_bci"} {
  set slice_view $::env(SLICE_VIEW)
  read_liberty $slice_view
  progress "read the slice view $slice_view"
}

# Link the level and read its parasitics
read_verilog $::env(NETLIST)
if {![link_design $level]} {
  give_up "$::env(NETLIST) does not link"
}
if {$level eq "goldeye_bci"} {
  set slices [lsort [lmap cell [get_cells * -filter "ref_name == bci_slice"] { get_full_name $cell }]]
  if {[llength $slices] != 8} {
    give_up "[llength $slices] slice instances, wanted 8"
  }
}
read_spef $::env(SPEF)
progress "linked $::env(NETLIST), parasitics $::env(SPEF)"

# Read the constraints of the mode, clocks through their trees
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
progress "read $::env(SDC_FILE) in mode $mode"

# Refuse a scan_en that the mode holds, since its change is then not timed
with_output_to_variable held [list report_constant [get_ports scan_en]]
if {[regexp {^\S+\s+[01](\s|$)} [string trim $held]]} {
  give_up "scan_en is held by case analysis in mode $mode: [string trim $held]"
}

# Move the late end of scan_en's window for a tester period other than the clock's
# The clocks keep their duty cycle and scan_en its budget after the edge that it counts from, so a
# period shorter by d leaves scan_en d less before the next rising edge when it counts from a rising
# edge, and d times the low phase's share when it counts from a falling edge.
set period [get_property [get_clocks clk] period]
set tester_period $period
if {[info exists ::env(TESTER_PERIOD_NS)] && $::env(TESTER_PERIOD_NS) ne ""} {
  set tester_period [expr {1000.0 * $::env(TESTER_PERIOD_NS)}]
}
set written $report_dir/constraints.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
set lines [lsearch -all -inline -regexp [split $text "\n"] {^set_input_delay .*-max .*\[get_ports \{scan_en\}\]$}]
if {![llength $lines]} {
  give_up "the constraints set no late input delay on scan_en"
}
foreach line $lines {
  regexp {\[get_clocks \{([^\}]+)\}\]} $line -> clock
  # Take the default waveform, high for the first half, where none is written
  if {![regexp -line "^create_clock -name $clock -period (\\S+) (.*)$" $text -> clock_period rest]} {
    give_up "no clock $clock in the constraints"
  }
  if {![regexp {^-waveform \{(\S+) (\S+)\}} $rest -> rise fall]} {
    set rise 0.0
    set fall [expr {$clock_period / 2.0}]
  }
  set falling [string match "*-clock_fall*" $line]
  set edge [expr {$falling ? "falling" : "rising"}]
  set share [expr {$falling ? ($clock_period - $fall + $rise) / $clock_period : 1.0}]
  regexp {^set_input_delay (\S+) } $line -> value
  set late [expr {$value + ($period - $tester_period) * $share}]
  progress [format "scan_en changes up to %.0f ps after the %s edge of %s" $late $edge $clock]
  if {$tester_period != $period} {
    regsub {^set_input_delay \S+ } $line "set_input_delay $late " moved
    eval $moved
  }
}
if {$tester_period != $period} {
  progress [format "note: timed for a tester period of %.0f ps against the constraints' %.0f ps" $tester_period $period]
}

# Count the scan flops and clock gates
# Spare flops are plain flops and join no chain, so they are counted apart. Any other plain flop
# missed the scan swap and has no scan enable to time.
set scan_flops [get_cells * -filter "ref_name =~ SDF*"]
set clock_gates [get_cells * -filter "ref_name =~ ICG*"]
set plain_flops [get_cells * -filter "ref_name =~ DFF*"]
set spare_flops [lsearch -all -inline -glob [lmap cell $plain_flops { get_full_name $cell }] spare_*]
progress "[llength $scan_flops] scan flops, [llength $clock_gates] clock gates, [llength $spare_flops] spare flops"
if {![llength $scan_flops] || ![llength $clock_gates]} {
  give_up "the netlist holds no scan flop or no clock gate"
}
if {[llength $spare_flops] != [llength $plain_flops]} {
  give_up "[expr {[llength $plain_flops] - [llength $spare_flops]}] plain flops that are not spares"
}

# List the scan enable pin of each
set endpoints {}
foreach cell [concat $scan_flops $clock_gates] {
  set pin [get_pins -quiet [get_full_name $cell]/SE]
  if {![llength $pin]} {
    give_up "[get_full_name $cell] ([get_property $cell ref_name]) has no SE pin"
  }
  lappend endpoints $pin
}
set slice_pins {}
foreach slice $slices {
  lappend slice_pins [get_pins $slice/scan_en]
}

# Check that scan_en alone drives these pins
set starts [lsort -unique [lmap pin [get_fanin -to [concat $endpoints $slice_pins] -startpoints_only -flat] {
  get_full_name $pin
}]]
if {$starts ne "scan_en"} {
  give_up "the scan enable pins start at [llength $starts] points: [join [lrange $starts 0 9] { }]"
}

# Return a pin's worst slack on one side, or an empty string when the pin is not timed
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# Judge every scan enable pin
set untimed {}
set negative {}
set worst [dict create max "" min ""]
set worst_pin [dict create max "" min ""]
foreach pin $endpoints {
  set name [get_full_name $pin]
  foreach side {max min} {
    set slack [pin_slack $pin $side]
    if {$slack eq ""} {
      lappend untimed "$name ($side)"
      continue
    }
    if {$slack < 0} {
      lappend negative "$name ($side, [format %.1f $slack] ps)"
    }
    if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
      dict set worst_pin $side $name
    }
  }
}
set timed [expr {[llength $endpoints] - [llength [lsort -unique [lmap item $untimed { lindex $item 0 }]]]}]
progress "[llength $endpoints] scan enable pins of [expr {[llength $scan_flops] + [llength $clock_gates]}] scan flops and clock gates, $timed timed on both sides"
foreach side {max min} label {setup hold} {
  if {[dict get $worst $side] ne ""} {
    progress [format "worst %s slack from scan_en %.1f ps at %s" $label [dict get $worst $side] [dict get $worst_pin $side]]
  }
}

# Judge each slice's scan_en pin by the view's checks
foreach pin $slice_pins {
  set name [get_full_name $pin]
  set figures {}
  foreach side {max min} {
    set slack [pin_slack $pin $side]
    if {$slack eq ""} {
      lappend untimed "$name ($side)"
      lappend figures none
      continue
    }
    if {$slack < 0} {
      lappend negative "$name ($side, [format %.1f $slack] ps)"
    }
    lappend figures [format "%.1f ps" $slack]
  }
  progress [format "%-18s view check, setup %9s  hold %9s" $name {*}$figures]
}

# Write the worst paths
set path_file $report_dir/paths.txt
set stream [open $path_file w]
foreach side {max min} {
  with_output_to_variable text [list report_checks -from [get_ports scan_en] -to $endpoints \
    -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  puts $stream $text
  if {[llength $slice_pins]} {
    with_output_to_variable text [list report_checks -from [get_ports scan_en] -to $slice_pins \
      -path_delay $side -group_path_count 8 -format full_clock_expanded -digits 1]
    puts $stream $text
  }
}
close $stream
progress "paths in $path_file"

# Judge this session
if {[llength $untimed]} {
  puts "scan_enable_timing: $session FAIL, [llength $untimed] checks untimed: [join [lrange $untimed 0 9] {, }]"
  exit 1
}
if {[llength $negative]} {
  puts "scan_enable_timing: $session FAIL, [llength $negative] negative slacks: [join [lrange $negative 0 9] {, }]"
  exit 1
}
puts [format "scan_enable_timing: %s PASS, %d of %d pins timed, setup %.1f ps, hold %.1f ps, slice pins %d" \
  $session $timed [llength $endpoints] [dict get $worst max] [dict get $worst min] [llength $slice_pins]]
