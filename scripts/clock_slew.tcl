# Clock tree slew against the constraints' limit

proc slew_progress {text} {
  puts "clock_slew: $::session: $text"
  flush stdout
}

# Find the clock-path transition limits as the constraints set them
# The constraints are written back out, so that limits set through variables or loops are seen
# with their values.
set written_sdc $::report_dir/constraints.sdc
write_sdc -digits 4 $written_sdc
set stream [open $written_sdc]
set slew_limit {}
set slew_failures {}
while {[gets $stream line] >= 0} {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {\s(-?[0-9]+(?:\.[0-9]*)?)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    lappend slew_failures "unread limit: $line"
    continue
  }
  foreach clock $clocks {
    if {![dict exists $slew_limit $clock] || $value < [dict get $slew_limit $clock]} {
      dict set slew_limit $clock $value
    }
  }
}
close $stream

if {[llength $slew_failures]} {
  puts "clock_slew: $session FAIL, [join $slew_failures {; }]"
} elseif {![dict size $slew_limit]} {
  slew_progress "the constraints set no clock-path transition limit, so there is nothing to judge"
  puts "clock_slew: $session PASS, no limit set"
} else {
  dict for {clock value} $slew_limit {
    slew_progress "limit $value ps on $clock"
  }

  # Read the slew at every pin of each clock's network
  # Hierarchical pins have no slew of their own and are passed over.
  set pins [get_pins -hierarchical *]
  foreach clock [all_clocks] {
    lappend pins {*}[get_property $clock sources]
  }
  set over {}
  set checked 0
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend slew_failures "no slew at [get_full_name $pin]"
      continue
    }
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      if {![dict exists $slew_limit $name]} continue
      incr checked
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > [dict get $slew_limit $name]} {
        lappend over [format "%s %.1f ps (%s)" [get_full_name $pin] $slew $name]
      }
    }
  }

  # Judge the clock pins
  set over_file $::report_dir/clock_slew_over.txt
  set stream [open $over_file w]
  puts $stream [join $over \n]
  close $stream
  slew_progress [format "%d clock pins read, worst %.1f ps at %s, %d over the limit (in %s)" \
    $checked $worst $worst_pin [llength $over] $over_file]
  if {!$checked} {
    lappend slew_failures "no clock pin under a limit was found"
  }
  if {[llength $over]} {
    lappend slew_failures "[llength $over] clock pins over the limit, first [lindex $over 0]"
  }
  if {[llength $slew_failures]} {
    puts "clock_slew: $session FAIL, [join [lrange $slew_failures 0 4] {; }]"
  } elseif {$ideal || $estimate} {
    puts "clock_slew: $session ESTIMATE, no verdict without parasitics and a clock tree"
  } else {
    puts "clock_slew: $session PASS"
  }
}
