# Cell breakdown by purpose

proc progress {text} {
  puts "cell_breakdown: $text"
  flush stdout
}

proc give_up {text} {
  puts "cell_breakdown: FAIL, $text"
  exit 1
}

# Find the inputs
set database ""
if {[info exists ::env(CELL_DATABASE)]} {
  set database $::env(CELL_DATABASE)
}
if {[info exists ::argv]} {
  foreach word $::argv {
    if {[regexp {\.(odb|def|v)$} $word]} {
      set database $word
    }
  }
}
if {$database eq ""} {
  give_up "name a database, DEF or netlist in CELL_DATABASE"
}
if {![file exists $database]} {
  give_up "no file $database"
}
set netlist ""
if {[info exists ::env(SYNTH_NETLIST)] && $::env(SYNTH_NETLIST) ne ""} {
  set netlist $::env(SYNTH_NETLIST)
  if {![file exists $netlist]} {
    give_up "no synthesis netlist $netlist"
  }
}

# Read the synthesis netlist's instances, by name with every hierarchy divider as a dot
proc read_netlist {file} {
  set masters {}
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> master name]} {
      if {$master in {module input output wire assign inout}} continue
      dict set masters [string map {/ .} $name] $master
    }
  }
  close $stream
  return $masters
}

# Name a master's purpose, for the masters that tell it alone
proc master_class {master} {
  switch -regexp -- $master {
    {^FILLER} { return filler }
    {^DECAP} { return decap }
    {^TAPCELL} { return tap }
    {^TIE} { return tie }
    {^ICG} { return clock_gate }
    {^(bci_slice|fakeram)} { return macro }
  }
  return ""
}

# Name the purpose of a cell that the layout flow or its repairs added, from the name they give it
# Repairs name their buffers by kind, with a running number, inside the module of the net they
# repair, so only the last part of the name is read.
proc added_class {name} {
  set leaf [lindex [split $name /] end]
  switch -regexp -- $leaf {
    {^clkbuf_} { return clock_buffer }
    {^clkload} { return clock_buffer }
    {^sram_clock_buffer_} { return clock_buffer }
    {^input[0-9]+$} { return port_input }
    {^output[0-9]+$} { return port_output }
    {^hold[0-9]+$} { return hold }
    {^(load_slew|max_length|wire|max_cap|fanout)[0-9]+$} { return repeater }
    {^(rebuffer|split)[0-9]+$} { return rebuffer }
    {^clone[0-9]+$} { return clone }
    {^remap[0-9]+$} { return rebuilt }
    {^PHY_EDGE_ROW_} { return endcap }
    {^TAP_TAPCELL_ROW_} { return tap }
    {^(FILLER|DECAP)} { return filler }
  }
  return ""
}

# Label the classes, the growth first
set labels {
  synthesis       "synthesis cells, as synthesized"
  scan_flop       "synthesis flops, swapped to scan"
  vt_swap         "synthesis cells, threshold changed"
  resized         "synthesis cells, resized"
  clock_gate      "clock gates"
  rebuilt         "logic rebuilt by timing repair"
  rebuffer        "buffers of timing repair"
  clone           "gates cloned by timing repair"
  repeater        "repeaters of electrical repair"
  hold            "hold buffers"
  port_input      "port buffers, inputs"
  port_output     "port buffers, outputs"
  clock_buffer    "clock tree buffers"
  tie             "tie cells"
  unmatched       "other cells, not in synthesis"
  macro           "macros and partitions"
  tap             "taps"
  endcap          "end caps"
  decap           "decaps"
  filler          "fillers"
}
set not_growth {macro tap endcap decap filler}
set buffers {repeater rebuffer hold port_input port_output}

# Count a netlist without a database
if {[string match *.v $database]} {
  set masters [read_netlist $database]
  set count {}
  dict for {name master} $masters {
    set class [master_class $master]
    if {$class eq ""} {
      set class synthesis
    }
    dict incr count $class
  }
  progress "netlist $database"
  progress [format "%-38s %8s" class count]
  set total 0
  foreach class [dict keys $labels] {
    if {![dict exists $count $class]} continue
    progress [format "%-38s %8d" [dict get $labels $class] [dict get $count $class]]
    if {$class ni $not_growth} {
      incr total [dict get $count $class]
    }
  }
  progress [format "%-38s %8d" "cells of this level" $total]
  progress "done"
  exit 0
}

# Read the layout
if {[string match *.odb $database]} {
  if {[catch {read_db $database} message]} {
    give_up "read_db $database: $message"
  }
} else {
  if {![info exists ::env(CELL_LEFS)]} {
    give_up "a DEF needs its LEF files in CELL_LEFS"
  }
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_def $database
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
progress "read $database, [llength [$block getInsts]] instances"
set synthesized {}
if {$netlist ne ""} {
  set synthesized [read_netlist $netlist]
  progress "read [dict size $synthesized] instances of $netlist"
}

# Classify every instance
set class_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set class [master_class $master]
  if {$class in {"" tie clock_gate tap}} {
    set added [added_class $name]
    if {$added ne ""} {
      set class $added
    }
  }
  if {$class eq ""} {
    set key [string map {/ . \\ {}} $name]
    if {![dict size $synthesized]} {
      set class synthesis
    } elseif {![dict exists $synthesized $key]} {
      set class unmatched
    } else {
      set before [dict get $synthesized $key]
      if {$before eq $master} {
        set class synthesis
      } elseif {[string match DFFHQN* $before] && [string match SDFH* $master]} {
        set class scan_flop
      } elseif {[regsub {_[RLS]+$} $before {}] eq [regsub {_[RLS]+$} $master {}]} {
        set class vt_swap
      } else {
        set class resized
      }
    }
  }
  dict set class_of $inst $class
}

# Sum the classes
set count {}
set area {}
dict for {inst class} $class_of {
  set master [$inst getMaster]
  dict incr count $class
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict set area $class [expr {([dict exists $area $class] ? [dict get $area $class] : 0.0) + $cell_area}]
}
progress [format "%-38s %8s %12s" class count "area (um2)"]
set total 0
set total_area 0.0
foreach class [dict keys $labels] {
  if {![dict exists $count $class]} continue
  if {$class in $not_growth} continue
  progress [format "%-38s %8d %12.1f" [dict get $labels $class] [dict get $count $class] [dict get $area $class]]
  incr total [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
progress [format "%-38s %8d %12.1f" "cells of this level" $total $total_area]
foreach class $not_growth {
  if {![dict exists $count $class]} continue
  progress [format "%-38s %8d %12.1f" [dict get $labels $class] [dict get $count $class] [dict get $area $class]]
}

# Find the driver of a cell's input net: the net, then a pin, a port or nothing
proc input_driver {inst} {
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [list $net pin $other]
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list $net port $port]
      }
    }
    return [list $net none NULL]
  }
  return [list NULL none NULL]
}

# Walk up through added buffers to the net that synthesis drove
proc source_net {inst} {
  global class_of buffers source_of
  if {[dict exists $source_of $inst]} {
    return [dict get $source_of $inst]
  }
  set seen {}
  set here $inst
  while {1} {
    lassign [input_driver $here] net kind driver
    if {$net eq "NULL" || $kind ne "pin"} {
      set found $net
      break
    }
    set up [$driver getInst]
    if {[dict get $class_of $up] ni $buffers || $up in $seen || $up eq $inst} {
      set found $net
      break
    }
    if {[dict exists $source_of $up]} {
      set found [dict get $source_of $up]
      break
    }
    lappend seen $up
    set here $up
  }
  foreach walked [concat [list $inst] $seen] {
    dict set source_of $walked $found
  }
  return $found
}

# Name a bus from a pin or net name, without bit and unit numbers
proc stem {name} {
  set name [string map {\\ {}} $name]
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$_.*$} $name {} name
  regsub {_[0-9]+_$} $name {} name
  regsub {[0-9]+$} $name {} name
  return $name
}

# Follow a source net down through added buffers to the pins it serves, each as {port P} or {pin P}
proc tree_of {net} {
  global class_of buffers
  set nets [list $net]
  set members {}
  set ends {}
  for {set at 0} {$at < [llength $nets]} {incr at} {
    set here [lindex $nets $at]
    foreach pin [$here getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[dict get $class_of $inst] in $buffers} {
        if {[dict exists $members $inst]} continue
        dict set members $inst 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend ends [list pin $pin]
      }
    }
    foreach port [$here getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ends [list port $port]
      }
    }
  }
  return [list [dict keys $members] $ends]
}

# Find the place of a pin or a port
proc place_of {kind object} {
  if {$kind eq "pin"} {
    return [lrange [$object getAvgXY] 1 2]
  }
  set box [$object getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Label a source net by what it connects, ports and macro pins first
proc label_of {net ends} {
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return "in port [stem [$port getName]]"
    }
  }
  foreach end $ends {
    lassign $end kind object
    if {$kind eq "port"} {
      return "out port [stem [$object getName]]"
    }
  }
  foreach end $ends {
    lassign $end kind object
    if {[[[$object getInst] getMaster] isBlock]} {
      return "to macro pin [stem [[$object getMTerm] getName]]"
    }
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    return "from macro pin [stem [[$driver getMTerm] getName]]"
  }
  if {$driver ne "NULL"} {
    set name [stem [[$driver getInst] getName]]
    if {[string match */ $name] || $name eq ""} {
      set name "[string trimright $name /] (unnamed)"
    }
    return "logic [string trim $name]"
  }
  return "net [stem [$net getName]]"
}

# Group the added buffers by the bus they serve
set source_of {}
set by_source {}
dict for {inst class} $class_of {
  if {$class ni $buffers} continue
  set net [source_net $inst]
  dict lappend by_source $net $inst
}
set groups {}
set longest {}
set spans {}
dict for {net members} $by_source {
  if {$net eq "NULL"} {
    set label "no source net"
    set ends {}
  } else {
    lassign [tree_of $net] tree ends
    set label [label_of $net $ends]
  }

  # Measure the span of the source and every pin served
  set span 0.0
  if {$net ne "NULL"} {
    set points {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend points [place_of pin $pin]
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        lappend points [place_of port $port]
      }
    }
    foreach end $ends {
      lappend points [place_of {*}$end]
    }
    if {[llength $points]} {
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
        + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::micron)}]
    }
  }
  foreach inst $members {
    set class [dict get $class_of $inst]
    dict incr groups [list $label $class]
  }
  set key [list $label [expr {$net eq "NULL" ? "" : [$net getName]}]]
  dict set longest $key [list $span [llength $members] [llength $ends]]
  dict lappend spans $label $span
}

# Print the buffers by bus and kind
progress "added buffers by the bus they serve: count of each kind, source nets, median and largest span in um"
set kinds {repeater rebuffer hold port_input port_output}
progress [format "%-44s %8s %8s %8s %8s %8s %6s %7s %7s" bus repeater rebuffer hold "in port" "out port" nets "span50" "span100"]
set per_label {}
dict for {key number} $groups {
  lassign $key label class
  dict set per_label $label $class $number
}
set ranked {}
dict for {label numbers} $per_label {
  lappend ranked [list [tcl::mathop::+ {*}[dict values $numbers]] $label]
}
foreach entry [lsort -integer -decreasing -index 0 $ranked] {
  set label [lindex $entry 1]
  set row {}
  foreach kind $kinds {
    lappend row [expr {[dict exists $per_label $label $kind] ? [dict get $per_label $label $kind] : 0}]
  }
  set sorted [lsort -real [dict get $spans $label]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  progress [format "%-44s %8d %8d %8d %8d %8d %6d %7.0f %7.0f" [string range $label 0 43] {*}$row \
    [llength $sorted] $median [lindex $sorted end]]
}

# Print the source nets with the most buffers, with their span
progress "source nets with the most added buffers (buffers, pins served, span of source and pins in um)"
set ranked {}
dict for {key figures} $longest {
  lassign $figures span members ends
  lappend ranked [list $members $ends $span {*}$key]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 29] {
  lassign $entry members ends span label net
  progress [format "%5d %5d %8.1f  %s  (%s)" $members $ends $span $net $label]
}

# Sort the hold buffers by their source and the pins they delay
progress "hold buffers by source and the pins they delay (SI is a scan input, D a data input)"
set hold_groups {}
dict for {net members} $by_source {
  if {$net eq "NULL"} continue
  set holds [lmap inst $members { if {[dict get $class_of $inst] ne "hold"} continue; set inst }]
  if {![llength $holds]} continue
  lassign [tree_of $net] tree ends
  set label [label_of $net $ends]
  set side $label
  if {[string match "logic *" $label]} {
    set side "logic [lindex [split [lindex $label 1] /] 0]"
  }
  foreach hold $holds {
    set pins {}
    foreach out [$hold getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      lassign [tree_of [$out getNet]] below served
      foreach end $served {
        lassign $end kind object
        if {$kind eq "port"} {
          dict set pins port 1
        } elseif {[[[$object getInst] getMaster] isBlock]} {
          dict set pins "macro pin" 1
        } else {
          set master [[[$object getInst] getMaster] getName]
          set pin [[$object getMTerm] getName]
          if {[string match SDF* $master] || [string match DFF* $master]} {
            dict set pins "flop $pin" 1
          } else {
            dict set pins logic 1
          }
        }
      }
    }
    dict incr hold_groups [list $side [join [lsort [dict keys $pins]] ,]]
  }
}
set ranked {}
dict for {key number} $hold_groups {
  lappend ranked [list $number {*}$key]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 39] {
  lassign $entry number side pins
  progress [format "%5d  %-36s %s" $number $side $pins]
}
progress "done"
