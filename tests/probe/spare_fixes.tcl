# Spare-cell fixes on the routed layouts

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set work_dir $root/build/spare_fixes
if {[info exists ::env(SPARE_PROBE_DIR)]} {
  set work_dir [file normalize $::env(SPARE_PROBE_DIR)]
}
set layout_dir $root/build
if {[info exists ::env(SPARE_PROBE_LAYOUTS)]} {
  set layout_dir [file normalize $::env(SPARE_PROBE_LAYOUTS)]
}

# Run each level in a session of its own
# A session holds one design, so the script starts itself once for each level.
if {![info exists ::env(SPARE_PROBE_LEVEL)]} {
  foreach level {bci_slice goldeye_bci} {
    set ::env(SPARE_PROBE_LEVEL) $level
    exec [info nameofexecutable] -threads 2 -no_splash -exit [info script] >@ stdout 2>@ stderr
  }
  puts "spare fixes: done, reports in $work_dir"
  exit 0
}
set level $::env(SPARE_PROBE_LEVEL)

# Copy the layout
# The layout must hold the islands of the current island script.
set layout $layout_dir/$level/final/$level.odb
if {![file exists $layout]} {
  error "spare fixes: no layout $layout"
}
if {[file mtime $layout] < [file mtime $root/flow/place/spares.tcl]} {
  error "spare fixes: $layout is older than flow/place/spares.tcl"
}
set extraction $layout_dir/$level/final/$level.spef
if {![file exists $extraction] || [file mtime $extraction] < [file mtime $layout]} {
  error "spare fixes: no extraction of $layout"
}
file mkdir $work_dir
file copy -force $layout $work_dir/$level.odb
file copy -force $extraction $work_dir/$level.spef
puts "spare fixes: $level, reading a copy of $layout"
read_db $work_dir/$level.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Count the islands
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(i[0-9]+)_} [$inst getName] -> island]} {
    dict incr islands $island
  }
}
if {![dict size $islands]} {
  error "spare fixes: $level holds no spare cells"
}
puts "spare fixes: $level holds [dict size $islands] islands"

# Read the slow corner and the functional constraints as after the clock tree
set lib_dir $root/build/platform/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
if {$level eq "bci_slice"} {
  read_liberty $lib_dir/fakeram_256x64.lib
} else {
  read_liberty $root/build/bci_slice/final/views/bci_slice_slow.lib
}
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
source $root/build/platform/asap7/setRC.tcl

# Return the centre of a pin in um
proc pin_xy {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "spare fixes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Return the Manhattan distance of two points
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Return the timing name of a pin
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the centre of a cell in um
proc cell_xy {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Return the output pin of a cell
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spare fixes: [$inst getName] has no output"
}

# Return the driving pin of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spare fixes: net [$net getName] has no driving cell"
}

# Find a register by its RTL name
# The database keeps a bit index of an instance name escaped, as in cross_read_data\[3\].
proc find_flop {name} {
  global block
  set prefix "[string map {\[ \\\[ \] \\\]} $name]\$"
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "spare fixes: [llength $found] registers named $name"
  }
  lindex $found 0
}

# Return the one load of a register's output that is not a scan input
proc functional_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "spare fixes: net [$net getName] has [llength $loads] functional loads"
  }
  lindex $loads 0
}

# Return the true level of a register, from an inverter on its QN
proc true_net {flop} {
  set qn [[$flop findITerm QN] getNet]
  foreach iterm [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} [$qn getITerms]] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "spare fixes: no inverter on [$qn getName]"
}

# Worst setup slack through a pin, in ps
proc slack_through {pin_names} {
  set paths [find_timing_paths -through [get_pins $pin_names] -path_delay max -sort_by_slack \
    -group_path_count 1]
  if {![llength $paths]} {
    error "spare fixes: no timed path through $pin_names"
  }
  get_property [lindex $paths 0] slack
}

# Take the free spare of a master nearest to a list of points
# The cost is the sum of the distances. Ties go to the spare nearest the first point, then by
# name. A spare is free while its output has no net. With an origin, only spares within reach of
# it are taken.
proc take_spare {master points {origin {}} {reach inf}} {
  global block
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "${master}_ASAP7_75t_R"} continue
    if {[[output_pin $inst] getNet] ne "NULL"} continue
    set centre [cell_xy $inst]
    if {[llength $origin] && [distance $origin $centre] > $reach} continue
    set cost [tcl::mathop::+ {*}[lmap point $points { distance $point $centre }]]
    lappend best [list $cost [distance [lindex $points 0] $centre] [$inst getName] $inst]
  }
  if {![llength $best]} {
    error "spare fixes: no free spare $master"
  }
  lindex [lsort -real -index 0 [lsort -real -index 1 [lsort -index 2 $best]]] 0 3
}

# Distance from a point to the nearest spare of a master, in um
proc nearest_spare {master point} {
  global block
  set nearest inf
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      set nearest [expr {min($nearest, [distance $point [cell_xy $inst]])}]
    }
  }
  return $nearest
}

# Keep the edits, so that they can be undone
set edits {}
set new_nets {}
set untouched {}

# Clear dont_touch for an edit
# The islands' gates, tie cells and tie nets are kept from optimization, and the database refuses
# to rewire them until the mark is cleared. The undo sets it again.
proc release {object} {
  global untouched
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouched $object
  }
}

# Move a pin to a net
proc rewire {iterm net} {
  global edits
  set old [$iterm getNet]
  release [$iterm getInst]
  if {$old ne "NULL"} {
    release $old
    $iterm disconnect
  }
  release $net
  $iterm connect $net
  lappend edits [list $iterm $old]
}

# Create a net of a fix
proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}

# Take back every edit of a fix
proc undo_edits {} {
  global edits new_nets untouched
  foreach edit [lreverse $edits] {
    lassign $edit iterm old
    $iterm disconnect
    if {$old ne "NULL"} {
      $iterm connect $old
    }
  }
  foreach net $new_nets {
    odb::dbNet_destroy $net
  }
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  set edits {}
  set new_nets {}
  set untouched {}
}

# Length of the wires that the fix adds
# Each spare input is measured from the driver of its net and each spare output to its loads, so
# a wire between two spares counts once.
proc added_wire {spares} {
  set length 0.0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        if {[[driver $net] getInst] in $spares} continue
        set length [expr {$length + [distance [pin_xy [driver $net]] [pin_xy $iterm]]}]
      } else {
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            set length [expr {$length + [distance [pin_xy $iterm] [pin_xy $load]]}]
          }
        }
      }
    }
  }
  return $length
}

# Time one fix and take it back
# The fix has been wired. Prints the line of the fix and writes the paths through its spares.
proc finish_fix {number summary cut_load tapped spares} {
  global level work_dir before_cut before_tapped baseline_pins direct before_violations
  global before_extracted cut_name
  estimate_parasitics -placement
  set spare_pins [lmap inst $spares { pin_name [output_pin $inst] }]
  set after_fix [slack_through $spare_pins]
  set after_tapped [lmap pin $tapped { slack_through $pin }]
  set island [lsort -unique [lmap inst $spares { regsub {^spare_(i[0-9]+)_.*} [$inst getName] {\1} }]]
  set reach [tcl::mathfunc::max {*}[lmap inst $spares { distance [pin_xy $cut_load] [cell_xy $inst] }]]
  set nearest [nearest_spare [[[lindex $spares 0] getMaster] getName] [pin_xy $cut_load]]
  set wire [added_wire $spares]
  set violations [sta::max_slew_violation_count]
  set worst_slew 0.0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set worst_slew [expr {max($worst_slew, [get_property [get_pins [pin_name $iterm]] slew_max])}]
      }
    }
  }
  set report $work_dir/${level}_fix$number.rpt
  set stream [open $report w]
  puts $stream "Fix $number: $summary"
  puts $stream "Cut net $cut_name at [pin_name $cut_load]"
  foreach inst $spares {
    puts $stream "Spare [$inst getName] ([[$inst getMaster] getName]) at [cell_xy $inst] um"
  }
  puts $stream ""
  close $stream
  report_checks -through [get_pins $spare_pins] -path_delay max -group_path_count 5 \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        report_checks -through [get_pins [pin_name $iterm]] -path_delay max \
          -fields {slew cap input_pins fanout} -digits 1 >> $report
      }
    }
  }

  set cells [join [lmap inst $spares {
    format "%s %s" [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] ""] [$inst getName] }] ", "]
  set taps [join [lmap before $before_tapped after $after_tapped {
    format "%.1f -> %.1f" $before $after }] ", "]
  puts [format "spare fixes: fix %s, %s: %s; islands %s, %.1f um from the cut load (nearest %.1f um);\
 wire %.1f um against %.1f um; slack %.1f ps (extracted %.1f) -> %.1f ps; tapped nets %s ps;\
 slowest edge %.1f ps; slew violations %d -> %d" \
    $number $summary $cells [join $island " "] $reach $nearest $wire $direct $before_cut \
    $before_extracted $after_fix $taps $worst_slew $before_violations $violations]

  # Check that the undo gives back the slack of the layout
  undo_edits
  estimate_parasitics -placement
  foreach pin $baseline_pins before [list $before_cut {*}$before_tapped] {
    set restored [slack_through $pin]
    if {abs($restored - $before) > 0.05} {
      error "spare fixes: fix $number left $pin at $restored ps against $before ps"
    }
  }
}

# Slack of the layout before the edits
proc measure_before {cut_load tapped} {
  global before_cut before_tapped baseline_pins direct before_violations before_extracted
  global work_dir level cut_name
  set cut_name [[$cut_load getNet] getName]
  read_spef $work_dir/$level.spef
  set before_extracted [slack_through [pin_name $cut_load]]
  estimate_parasitics -placement
  set before_violations [sta::max_slew_violation_count]
  set baseline_pins [list [pin_name $cut_load] {*}$tapped]
  set before_cut [slack_through [pin_name $cut_load]]
  set before_tapped [lmap pin $tapped { slack_through $pin }]
  set direct [distance [pin_xy [driver [$cut_load getNet]]] [pin_xy $cut_load]]
}

# Return the read multiplexer's select of STATUS, low when cross_index is 1
# Its driver is a three-input gate whose inputs each come from one cross_index register, straight
# from QN or through one inverter.
proc status_select_net {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match u_registers/* [$inst getName]]} continue
    if {![regexp {^(OR3|NOR3|AND3|NAND3)x} [[$inst getMaster] getName] -> function]} continue
    set literals {}
    foreach pin {A B C} {
      set source [[driver [[$inst findITerm $pin] getNet]] getInst]
      set inverted 1
      if {[string match INV* [[$source getMaster] getName]]} {
        set source [[driver [[$source findITerm A] getNet]] getInst]
        set inverted 0
      }
      if {![regexp {^u_registers/cross_index\\\[([0-2])\\\]} [$source getName] -> bit]} break
      lappend literals [list $bit $inverted]
    }
    if {[llength $literals] != 3} continue
    set select 1
    for {set index 0} {$index < 8} {incr index} {
      set inputs [lmap literal $literals {
        lassign $literal bit inverted
        expr {(($index >> $bit) & 1) ^ $inverted}
      }]
      set value [switch $function {
        OR3 { expr [join $inputs |] }
        NOR3 { expr !([join $inputs |]) }
        AND3 { expr [join $inputs &] }
        NAND3 { expr !([join $inputs &]) }
      }]
      if {$value != ($index != 1)} {
        set select 0
      }
    }
    if {$select} {
      lappend found [[$inst findITerm Y] getNet]
    }
  }
  if {![llength $found]} {
    error "spare fixes: no select of STATUS found in the read multiplexer"
  }
  lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] 0
}

# Return the island's high tie net of a spare
proc high_tie {inst} {
  global block
  regexp {^spare_(i[0-9]+)_} [$inst getName] -> island
  set net [$block findNet spare_${island}_hi]
  if {$net eq "NULL"} {
    error "spare fixes: island $island has no high tie net"
  }
  return $net
}

# Count the endpoints with too little slack to take a fix at the distance bound
# The least slack of a path that takes a fix is the specification's (Distance bound).
set least_slack [dict get {bci_slice 140.0 goldeye_bci 210.0} $level]
estimate_parasitics -placement
set endpoints [llength [find_timing_paths -path_delay max -slack_max 1e9 -group_path_count 1000000 \
  -endpoint_path_count 1]]
set short [llength [find_timing_paths -path_delay max -slack_max $least_slack -group_path_count 1000000 \
  -endpoint_path_count 1]]
puts [format "spare fixes: %s, %d of %d timed endpoints (%.1f%%) have less than %.0f ps of setup slack" \
  $level $short $endpoints [expr {100.0 * $short / $endpoints}] $least_slack]

if {$level eq "bci_slice"} {

  # Fix 2: add request_valid_q as an OR term to the operand gate's enable
  # The AO21 takes the old enable on B and the new term on A1, with A2 on the island's high tie.
  set cut_load [[$block findInst u_control/u_operand_gate.u_cell] findITerm ENA]
  set cut_net [$cut_load getNet]
  set term_net [true_net [find_flop u_control/request_valid_q]]
  set tapped [list [pin_name [driver $term_net]] [pin_name [driver $cut_net]]]
  measure_before $cut_load $tapped
  set ao21 [take_spare AO21x1 [list [pin_xy $cut_load] [pin_xy [driver $cut_net]] \
    [pin_xy [driver $term_net]]]]
  set fixed [new_net spare_fix2_enable]
  rewire $cut_load $fixed
  rewire [$ao21 findITerm Y] $fixed
  rewire [$ao21 findITerm B] $cut_net
  rewire [$ao21 findITerm A1] $term_net
  rewire [$ao21 findITerm A2] [high_tie $ao21]
  finish_fix 2 "operand gate enable OR request_valid_q" \
    $cut_load $tapped [list $ao21]

} else {

  # Fix 1: invert choice_found in the allocator's reserve condition
  # The inverter goes between the register's QN and its one functional load.
  set cut_net [[[find_flop u_allocator/choice_found] findITerm QN] getNet]
  set cut_load [functional_load $cut_net]
  set tapped [list [pin_name [driver $cut_net]]]
  measure_before $cut_load $tapped
  set inverter [take_spare INVx1 [list [pin_xy $cut_load] [pin_xy [driver $cut_net]]]]
  set fixed [new_net spare_fix1_term]
  rewire $cut_load $fixed
  rewire [$inverter findITerm Y] $fixed
  rewire [$inverter findITerm A] $cut_net
  finish_fix 1 "reserve with choice_found inverted" \
    $cut_load $tapped [list $inverter]

  # Fix 3: read the allocator's reserved register as STATUS bit 3
  # The NOR2 gives the select of STATUS and reserved from their low levels, and the AO21 ORs
  # it into read data bit 3 ahead of the capture register, with A2 on the island's high tie.
  # The register stands far from the register port, so the fix is timed as it is and with BUFx2
  # repeaters: the first in the island nearest the register, which keeps the long wire off its
  # own loads, and then one in every 100 um at most.
  set repeater_reach 100.0
  foreach {number buffered} {3 0 3b 1} {
    set cut_load [[find_flop {u_registers/u_clk_registers.cross_read_data[3]}] findITerm D]
    set cut_net [$cut_load getNet]
    set select_net [status_select_net]
    set source_net [[[find_flop u_allocator/reserved] findITerm QN] getNet]
    set tapped [list [pin_name [driver $select_net]] [pin_name [driver $source_net]]]
    measure_before $cut_load $tapped
    set ao21 [take_spare AO21x1 [list [pin_xy $cut_load] [pin_xy [driver $cut_net]]]]
    set nor2 [take_spare NOR2x1 [list [pin_xy [$ao21 findITerm A1]] [pin_xy [driver $select_net]] \
      [pin_xy [driver $source_net]]]]
    set fixed [new_net spare_fix${number}_data]
    set term [new_net spare_fix${number}_term]
    rewire $cut_load $fixed
    rewire [$ao21 findITerm Y] $fixed
    rewire [$ao21 findITerm B] $cut_net
    rewire [$ao21 findITerm A1] $term
    rewire [$ao21 findITerm A2] [high_tie $ao21]
    rewire [$nor2 findITerm Y] $term
    rewire [$nor2 findITerm A] $select_net
    set spares [list $ao21 $nor2]
    set summary "STATUS bit 3 from reserved"
    if {$buffered} {
      set buffer [take_spare BUFx2 [list [pin_xy [driver $source_net]]]]
      set repeated $source_net
      set count 0
      while {1} {
        set next [new_net spare_fix${number}_source$count]
        rewire [$buffer findITerm A] $repeated
        rewire [$buffer findITerm Y] $next
        lappend spares $buffer
        set repeated $next
        incr count
        if {[distance [cell_xy $buffer] [cell_xy $nor2]] <= $repeater_reach} break
        set buffer [take_spare BUFx2 [list [cell_xy $nor2]] [cell_xy $buffer] $repeater_reach]
      }
      rewire [$nor2 findITerm B] $repeated
      append summary " through $count BUFx2"
    } else {
      rewire [$nor2 findITerm B] $source_net
    }
    finish_fix $number $summary \
      $cut_load $tapped $spares
  }
}
