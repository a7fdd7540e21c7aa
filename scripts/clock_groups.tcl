# Register groups of the top's clock tree

# Name the group of a register of the top or of a slice
# The skid buffers' data registers sit behind their entries' clock gates and take their inputs
# straight from the pins. The other port registers (ready, valid, handle and result registers)
# have no gate.
proc clock_group {instance_name} {
  if {[regexp {^u_slice[0-9]+/} $instance_name]} {
    return slice
  }
  if {[regexp {^u_registers/} $instance_name]} {
    return register_port
  }
  if {![regexp {^(u_router/g_port[^/]*[./]u_skid|u_router/vary_handle|u_gather/result_|u_intake/u_skid|u_steering/u_skid)} $instance_name]} {
    return rest
  }
  if {[regexp {[./](head|spare)_data} $instance_name]} {
    return port_gated
  }
  return port_free
}

# Find the clock pin of every register on clk with its group, SRAMs and slices left out
proc clock_group_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[string match fakeram* $reference] || $reference eq "bci_slice"} continue
    dict set pins [get_full_name $pin] [clock_group [get_full_name $cell]]
  }
  return $pins
}

# Measure each group's arrivals, midway between early and late
proc clock_group_arrivals {} {
  set arrivals {}
  dict for {name group} [clock_group_pins] {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[catch {expr {abs($early) < 1e20 && abs($late) < 1e20}} finite] || !$finite} {
      error "no clock arrival at $name"
    }
    dict lappend arrivals $group [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# Count the top's hold buffers by the group that their fanout ends in
# A buffer that reaches several groups counts once, under the first of them in the order below.
proc hold_buffer_groups {} {
  set order {port_gated port_free slice register_port rest output}
  set counts [dict create]
  foreach group $order {
    dict set counts $group 0
  }
  foreach cell [get_cells * -filter "is_hierarchical == 0"] {
    if {![regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set reached {}
    foreach end [get_fanout -from $output -endpoints_only -flat] {
      if {[get_property $end is_port]} {
        lappend reached output
        continue
      }
      set end_cell [get_cells -of_objects $end]
      if {[get_property $end_cell ref_name] eq "bci_slice"} {
        lappend reached slice
        continue
      }
      lappend reached [clock_group [get_full_name $end_cell]]
    }
    foreach group $order {
      if {$group in $reached} {
        dict incr counts $group
        break
      }
    }
  }
  return $counts
}
