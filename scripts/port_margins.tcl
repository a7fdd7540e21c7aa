# Port path margins of the top

proc margin_progress {text} {
  puts "port_margins: $::session: $text"
  flush stdout
}

# Judge setup at SS and hold at FF, and report the typical corner
set setup_goal 25.0
set hold_goal 8.0
set judged_side [dict get {SS max FF min TT none} $corner]

# Find the worst path of each side through the ports of each interface
set port_groups {quad quad_* setup setup_* vary {vary*} result result* register {reg_*} scan scan_*}
set margin_failures {}
set worst [dict create max {} min {}]
foreach {group pattern} $port_groups {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  foreach side {max min} {
    set least {}
    foreach {key objects} [list -from $inputs -to $outputs] {
      if {![llength $objects]} continue
      # Take each path's figures at once, since the next search frees the paths of this one
      foreach path [find_timing_paths $key $objects -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $least] || $slack < [lindex $least 0]} {
          set least [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {![llength $least]} {
      margin_progress "note: no $side path through the $group ports in this mode"
      continue
    }
    lassign $least slack start end
    margin_progress [format "%s %s %.2f ps from %s to %s" $group [dict get {max setup min hold} $side] \
      $slack $start $end]
    dict lappend worst $side $slack
  }
}

# Hold each judged side to its goal
foreach side {max min} goal [list $setup_goal $hold_goal] {
  set slacks [dict get $worst $side]
  if {![llength $slacks]} {
    lappend margin_failures "no [dict get {max setup min hold} $side] path through any port"
    continue
  }
  set least [tcl::mathfunc::min {*}$slacks]
  if {$side eq $judged_side && $least < $goal} {
    lappend margin_failures [format "%s %.2f ps, goal %.1f ps" [dict get {max setup min hold} $side] $least $goal]
  }
}
if {[llength $margin_failures]} {
  puts "port_margins: $session FAIL, [join $margin_failures {, }]"
} else {
  set setup_least [tcl::mathfunc::min {*}[dict get $worst max]]
  set hold_least [tcl::mathfunc::min {*}[dict get $worst min]]
  puts [format "port_margins: %s PASS, setup %.2f ps, hold %.2f ps over every port path%s" $session \
    $setup_least $hold_least [expr {$judged_side eq "none" ? " (reported only)" : ""}]]
}
