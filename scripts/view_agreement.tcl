# Slack at the slice boundary, through the slice views or flat

set session_kind $::env(SESSION_KIND)
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set report_dir $::env(REPORT_DIR)
set session "$session_kind $mode $corner"
set started [clock seconds]
file mkdir $report_dir

proc progress {text} {
  puts "view_agreement: $::session: $text"
  flush stdout
}

# Stop the session on a fault that leaves nothing to compare
proc give_up {text} {
  puts "view_agreement: $::session FAIL, $text"
  exit 1
}

if {$session_kind ni {views flat}} {
  give_up "unknown session kind $session_kind"
}

# Read the cells of every threshold flavour at this corner, and the SRAM
# The SRAM has a typical view only, so it stands in at every corner, as at sign-off.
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

# Link the top with the slice as a macro or as its netlist
if {$session_kind eq "views"} {
  set view $::env(SLICE_VIEW)
  if {![file exists $view]} {
    give_up "no slice view $view"
  }
  read_liberty $view
  progress "slice view $view"
} else {
  read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
if {![link_design goldeye_bci]} {
  give_up "the netlists do not link"
}
set slices [lsort [lmap cell [get_cells * -filter "ref_name == bci_slice"] { get_full_name $cell }]]
set wanted_slices $::env(SLICE_COUNT)
if {[llength $slices] != $wanted_slices} {
  give_up "[llength $slices] slice instances, wanted $wanted_slices"
}
foreach slice $slices {
  set hierarchical [get_property [get_cells $slice] is_hierarchical]
  if {$hierarchical != ($session_kind eq "flat")} {
    give_up "slice $slice is [expr {$hierarchical ? {a module} : {a leaf cell}}] in the $session_kind session"
  }
}
progress "linked goldeye_bci with [llength $slices] slices"

# Read the parasitics, the top's first so that each slice joins its boundary nets to it
set top_spef $::env(TOP_SPEF)
if {[catch {read_spef $top_spef} message]} {
  give_up "read_spef $top_spef: $message"
}
if {$session_kind eq "flat"} {
  set slice_spef $::env(SLICE_SPEF)
  foreach slice $slices {
    if {[catch {read_spef -path $slice $slice_spef} message]} {
      give_up "read_spef -path $slice $slice_spef: $message"
    }
  }
  progress "read parasitics $top_spef and $slice_spef"
} else {
  progress "read parasitics $top_spef"
}

# Refuse loaded drivers without parasitics
# Unused adder outputs and the reserved quad bits have no wire and are set aside.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "report_parasitic_annotation gave no counts: [string range $annotation 0 200]"
}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || $net eq "NULL"} continue
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set leaf [$connected next]
    if {[get_full_name $leaf] ne $name && ![get_property $leaf is_hierarchical]
        && [get_property $leaf direction] eq "input"} {
      lappend loaded $name
      break
    }
  }
  $connected finish
}
if {[llength $loaded] || $partial} {
  give_up "[llength $loaded] loaded drivers without parasitics (first [lindex $loaded 0]) and $partial with part of their nets"
}
progress "every loaded driver has parasitics, $unannotated without a load have none"

# Read the top's constraints in this mode, clocks through their trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
progress "read $::env(SDC_FILE), clocks [join [lmap clock [all_clocks] { get_full_name $clock }] { }]"

# Find the leaf pins and ports just beyond a boundary pin
# Every path through the boundary pin passes one of them, and every path through one of them
# passes the boundary pin: the loads inside the slice for an input, outside it for an output.
proc far_loads {slice pin direction} {
  if {$::session_kind eq "views" && $direction eq "input"} {
    return [list $pin]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    return {}
  }
  set loads {}
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set leaf [$connected next]
    set name [get_full_name $leaf]
    if {[get_property $leaf is_hierarchical] || $name eq [get_full_name $pin]} continue
    set top_port [expr {[string first / $name] < 0}]
    set leaf_direction [get_property $leaf direction]
    if {$top_port ? $leaf_direction ne "output" : $leaf_direction ne "input"} continue
    set inside [string match "$slice/*" $name]
    if {$inside == ($direction eq "input")} {
      lappend loads [expr {$top_port ? [get_ports $name] : $leaf}]
    }
  }
  $connected finish
  return $loads
}

# Find the worst slack through each pin of a group, with that path's endpoint
# A search -through one pin took about 1.8 s flat, so a group of pins is searched at once, and
# each endpoint's worst path through the group is credited to the pin it crosses. A pin's result
# is final once no endpoint in its fan-out has a worse path credited to another pin, since its own
# path to such an endpoint could be worse than the one found. The others are searched again
# without the final pins, until none is left.
proc group_worst {slice names direction delay} {
  set crossing {}
  set fanout {}
  foreach name $names {
    set loads [far_loads $slice [get_pins $name] $direction]
    foreach load $loads {
      dict set crossing [get_full_name $load] $name
    }
    set ends {}
    if {[llength $loads]} {
      set ends [lmap end [get_fanout -from $loads -endpoints_only -flat] { get_full_name $end }]
    }
    dict set fanout $name $ends
  }
  set results {}
  set open $names
  set rounds 0
  while {[llength $open]} {
    incr rounds
    set winners {}
    set path_count [expr {[llength [lsort -unique [concat {*}[lmap name $open { dict get $fanout $name }]]]] + 1}]
    foreach path_end [find_timing_paths -through [get_pins $open] -path_delay $delay \
                        -group_path_count $path_count -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
      set winner {}
      foreach point [get_property $path_end points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {[dict exists $crossing $pin_name]} {
          set winner [dict get $crossing $pin_name]
          break
        }
      }
      if {$winner eq "" || $winner ni $open} {
        give_up "a path to [get_full_name [get_property $path_end endpoint]] crosses no pin of the group"
      }
      set end [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $winners $end] && [lindex [dict get $winners $end] 1] <= $slack} continue
      dict set winners $end [list $winner $slack]
    }
    set best {}
    dict for {end found} $winners {
      lassign $found winner slack
      if {![dict exists $best $winner] || $slack < [lindex [dict get $best $winner] 0]} {
        dict set best $winner [list $slack $end]
      }
    }
    set next {}
    foreach name $open {
      set own INF
      if {[dict exists $best $name]} {
        set own [lindex [dict get $best $name] 0]
      }
      set final 1
      foreach end [dict get $fanout $name] {
        if {![dict exists $winners $end]} continue
        lassign [dict get $winners $end] winner slack
        if {$winner ne $name && ($own eq "INF" || $slack < $own)} {
          set final 0
          break
        }
      }
      if {!$final} {
        lappend next $name
      } elseif {$own eq "INF"} {
        dict set results $name [list INF -]
      } else {
        dict set results $name [list [format %.2f $own] [lindex [dict get $best $name] 1]]
      }
    }
    if {[llength $next] == [llength $open]} {
      give_up "no pin of [llength $open] in $slice settled in round $rounds"
    }
    set open $next
  }
  incr ::search_rounds $rounds
  return $results
}

# List the boundary pins of each slice by direction, clk aside
set groups {}
set pin_total 0
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {/clk$} $name]} continue
    if {$direction ni {input output}} {
      give_up "pin $name has direction $direction"
    }
    dict lappend groups [list $slice $direction] $name
    incr pin_total
  }
}
progress "$pin_total boundary pins in [dict size $groups] groups"

# Write each boundary pin's worst setup and hold slack
set search_rounds 0
set search_started [clock milliseconds]
set table_file $report_dir/slacks.tsv
set table [open $table_file w]
puts $table "pin\tdirection\tsetup_ps\thold_ps\tsetup_endpoint\thold_endpoint"
dict for {group names} $groups {
  lassign $group slice direction
  set setup [group_worst $slice $names $direction max]
  set hold [group_worst $slice $names $direction min]
  foreach name $names {
    lassign [dict get $setup $name] setup_slack setup_endpoint
    lassign [dict get $hold $name] hold_slack hold_endpoint
    puts $table "$name\t$direction\t$setup_slack\t$hold_slack\t$setup_endpoint\t$hold_endpoint"
  }
  progress "$slice ${direction}s searched, $search_rounds rounds in [expr {([clock milliseconds] - $search_started) / 1000}] s"
}
close $table
progress "$pin_total boundary pins in $table_file"
puts "view_agreement: $session done in [expr {[clock seconds] - $started}] s"
