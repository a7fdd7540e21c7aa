# Clock insertion and port register skew across both levels

proc skew_progress {text} {
  puts "port_skew: $::session: $text"
  flush stdout
}

# Name the level that holds a pin
proc level_of {name} {
  set head [lindex [split $name /] 0]
  expr {$head in $::slices ? $head : "top"}
}

# Sum up latencies as their count, least, mean and largest
proc spread {values} {
  set count [llength $values]
  if {!$count} { return "no registers" }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  format "%d registers, latency %.1f / %.1f / %.1f ps (least / mean / largest)" $count \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Leave ideal clocks unjudged, since they carry no latency of their own
if {$ideal} {
  puts "port_skew: $session ESTIMATE, clocks ideal, no latency to measure"
  return
}

# Leave the SRAMs out, since their clock pins are no registers of the tree
set skew_failures {}
set memory_masters [lmap cell [get_lib_cells */*] {
  if {![get_property $cell is_memory]} continue
  get_name $cell
}]

# Find the latency of every register clock pin, midway between early and late
# A falling-edge register counts from the clock's falling edge.
set latency {}
set no_arrival {}
set register_clock {}
set pin_of_instance {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  foreach {edge transition offset} [list rise rise 0.0 fall fall [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
      set instance [get_cells -of_objects $pin]
      if {[get_property $instance ref_name] in $memory_masters} continue
      set early [get_property $pin arrival_min_$transition]
      set late [get_property $pin arrival_max_$transition]
      set full_name [get_full_name $pin]
      if {[catch {expr {abs($early) < 1e20 && abs($late) < 1e20}} finite] || !$finite} {
        lappend no_arrival "$full_name ($early, $late)"
        continue
      }
      dict set latency $full_name [expr {($early + $late) / 2.0 - $offset}]
      dict set register_clock $full_name $name
      dict set pin_of_instance [get_full_name $instance] $full_name
    }
  }
}
if {[llength $no_arrival]} {
  lappend skew_failures "[llength $no_arrival] register clock pins without an arrival, first [lindex $no_arrival 0]"
}
if {![dict size $latency]} {
  lappend skew_failures "no register clock pin has an arrival"
}

# Find the registers that capture from an input port or launch to an output port
# Inputs are followed along timed paths, so that scan_en, held constant by case analysis, drags in
# no scan flops. Outputs are followed back through the netlist.
set port_registers {}
set inputs [all_inputs -no_clocks]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  set endpoint [get_property $end endpoint]
  if {[get_property $endpoint is_port]} continue
  set instance [get_full_name [get_cells -of_objects $endpoint]]
  if {[dict exists $pin_of_instance $instance]} {
    dict set port_registers [dict get $pin_of_instance $instance] input
  }
}
foreach start [get_fanin -to [all_outputs] -flat -startpoints_only] {
  set full_name [get_full_name $start]
  if {[dict exists $latency $full_name]} {
    dict set port_registers $full_name output
  }
}
skew_progress "[dict size $port_registers] registers on port paths"

# Sum up the insertion of each clock by level and overall, and judge the port registers
set table_file $::report_dir/clock_arrival.tsv
set table [open $table_file w]
puts $table "clock\tlevel\tpin\tlatency_ps\tport"
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set by_level {}
  set all_values {}
  dict for {pin value} $latency {
    if {[dict get $register_clock $pin] ne $name} continue
    set level [level_of $pin]
    dict lappend by_level $level $value
    lappend all_values $value
    set port [expr {[dict exists $port_registers $pin] ? [dict get $port_registers $pin] : "-"}]
    puts $table [format "%s\t%s\t%s\t%.2f\t%s" $name $level $pin $value $port]
  }
  if {![llength $all_values]} {
    skew_progress "$name reaches no register"
    continue
  }
  foreach level [lsort [dict keys $by_level]] {
    skew_progress "$name $level: [spread [dict get $by_level $level]]"
  }
  skew_progress "$name all levels: [spread $all_values]"

  # Hold the port registers to the top's mean, from which the port budgets count
  set reference [expr {[dict exists $by_level top] ? [dict get $by_level top] : $all_values}]
  set mean [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]
  set flat_mean [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]
  set period [get_property $clock period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set checked 0
  set outside 0
  set worst 0.0
  set worst_pin ""
  dict for {pin side} $port_registers {
    if {[dict get $register_clock $pin] ne $name} continue
    incr checked
    set off [expr {abs([dict get $latency $pin] - $mean)}]
    if {$off > $window} { incr outside }
    if {$off >= $worst} {
      set worst $off
      set worst_pin $pin
    }
  }
  if {!$checked} {
    skew_progress "$name has no port registers"
    continue
  }
  skew_progress [format "%s: %d port registers, worst %.1f ps off the top's mean of %.1f ps at %s (%s), window %.1f ps, %d outside; mean of all levels %.1f ps" \
    $name $checked $worst $mean $worst_pin [level_of $worst_pin] $window $outside $flat_mean]
  if {$outside} {
    lappend skew_failures [format "%s: %d port registers outside %.1f ps, worst %.1f ps at %s" \
      $name $outside $window $worst $worst_pin]
  }
}
close $table
skew_progress "latencies in $table_file"

if {[llength $skew_failures]} {
  puts "port_skew: $session FAIL, [join $skew_failures {; }]"
} elseif {$estimate} {
  puts "port_skew: $session ESTIMATE, no verdict without parasitics"
} else {
  puts "port_skew: $session PASS"
}
