# Clock arrivals of the top's register groups and the top's hold buffers by group

proc arrival_progress {text} {
  puts "clock_arrivals: $::session: $text"
  flush stdout
}

source [file join [file dirname [file normalize [info script]]] clock_groups.tcl]

# Targets of each group against the reference arrival, in ps: lead, then allowed distance
# The reference is the mean arrival of the top's registers that have no lead (Goldeye-BCI
# specification, Clock arrivals of the top).
set arrival_targets {
  SS {port_gated {-22 22} port_free {0 15} rest {0 30} slice {-25 20}}
  TT {port_gated {-17 17} port_free {0 12} rest {0 22} slice {-18 17}}
  FF {port_gated {-12 12} port_free {0 10} rest {0 18} slice {-12 14}}
}
# Turn the skid buffers' data registers' lead into a lag, to see the check fail
if {[info exists ::env(CLOCK_ARRIVAL_FAULT)] && $::env(CLOCK_ARRIVAL_FAULT)} {
  foreach target_corner [dict keys $arrival_targets] {
    lassign [dict get $arrival_targets $target_corner port_gated] lead allowed
    dict set arrival_targets $target_corner port_gated [list [expr {-$lead}] $allowed]
  }
  arrival_progress "note: fault run, the skid buffers' data registers are to lag the reference"
}
if {![dict exists $arrival_targets $corner]} {
  puts "clock_arrivals: $session FAIL, no targets for corner $corner"
  return
}
if {$ideal} {
  puts "clock_arrivals: $session ESTIMATE, clocks ideal, no arrivals to judge"
  return
}

# Measure every register on clk, the slices' registers included, SRAMs left out
set arrivals {}
set slice_means {}
set arrival_failures {}
foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[catch {expr {abs($early) < 1e20 && abs($late) < 1e20}} finite] || !$finite} {
    lappend arrival_failures "no arrival at [get_full_name $pin]"
    continue
  }
  set name [get_full_name $cell]
  set group [clock_group $name]
  if {$group eq "register_port"} {
    set group rest
  }
  set value [expr {($early + $late) / 2.0}]
  dict lappend arrivals $group [list $value $name]
  if {$group eq "slice"} {
    dict lappend slice_means [lindex [split $name /] 0] $value
  }
}

# Find the reference from the registers without a lead
set reference_values {}
foreach group {port_free rest} {
  if {![dict exists $arrivals $group]} {
    lappend arrival_failures "no registers in group $group"
    continue
  }
  foreach entry [dict get $arrivals $group] {
    lappend reference_values [lindex $entry 0]
  }
}
if {![llength $reference_values]} {
  puts "clock_arrivals: $session FAIL, no reference registers"
  return
}
set reference [expr {[tcl::mathop::+ {*}$reference_values] / [llength $reference_values]}]
arrival_progress [format "reference arrival %.1f ps, the mean of %d registers without a lead" \
  $reference [llength $reference_values]]

# Judge each group against its target
set table [open $::report_dir/clock_groups.tsv w]
puts $table "group\tregisters\tleast_ps\tmean_ps\tlargest_ps\ttarget_ps\tallowed_ps\tworst_ps\tworst_register"
dict for {group target} [dict get $arrival_targets $corner] {
  lassign $target lead allowed
  if {![dict exists $arrivals $group]} {
    lappend arrival_failures "no registers in group $group"
    continue
  }
  set values [lmap entry [dict get $arrivals $group] { lindex $entry 0 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_name ""
  set outside 0
  foreach entry [dict get $arrivals $group] {
    lassign $entry value name
    set off [expr {abs($value - $reference - $lead)}]
    if {$off > $allowed} { incr outside }
    if {$off >= $worst} {
      set worst $off
      set worst_name $name
    }
  }
  puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $group [llength $values] \
    [expr {[tcl::mathfunc::min {*}$values] - $reference}] [expr {$mean - $reference}] \
    [expr {[tcl::mathfunc::max {*}$values] - $reference}] $lead $allowed $worst $worst_name]
  arrival_progress [format "%-13s %5d registers, %+6.1f / %+6.1f / %+6.1f ps from the reference (least / mean / largest), target %+.0f within %.0f ps, %d outside" \
    $group [llength $values] [expr {[tcl::mathfunc::min {*}$values] - $reference}] \
    [expr {$mean - $reference}] [expr {[tcl::mathfunc::max {*}$values] - $reference}] $lead $allowed $outside]
  if {$outside} {
    lappend arrival_failures [format "%d %s registers more than %.0f ps off their target, worst %.1f ps at %s" \
      $outside $group $allowed $worst $worst_name]
  }
}
foreach slice [lsort [dict keys $slice_means]] {
  set values [dict get $slice_means $slice]
  arrival_progress [format "%s registers at %+.1f ps from the reference on average" $slice \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $reference}]]
}
close $table

# Count the top's hold buffers by the group that they lead into
set counts [hold_buffer_groups]
set total [tcl::mathop::+ {*}[dict values $counts]]
arrival_progress "$total hold buffers in the top: [join [lmap {group count} $counts { string cat $group " " $count }] {, }]"

if {[llength $arrival_failures]} {
  puts "clock_arrivals: $session FAIL, [join $arrival_failures {; }]"
} else {
  puts "clock_arrivals: $session PASS"
}
