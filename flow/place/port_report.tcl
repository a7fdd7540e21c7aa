# Port paths and port register distances

set port_block [ord::get_db_block]
set port_dbu [$port_block getDefUnits]

# Take the flow's port margins back out, so that the slacks count against the budgets alone
set port_margin [dict create max 0.0 min 0.0]
foreach {side name} {max PORT_SETUP_MARGIN min PORT_HOLD_MARGIN} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set port_margin $side $::env($name)
  }
}

# Report the worst paths through each interface's ports
foreach {group pattern} {quad quad_* setup setup_* vary {vary*} result result* register {reg_*}} {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  set figures {}
  foreach side {max min} {
    set least ""
    set paths {}
    if {[llength $inputs]} {
      lappend paths {*}[find_timing_paths -from $inputs -path_delay $side -group_path_count 1]
    }
    if {[llength $outputs]} {
      lappend paths {*}[find_timing_paths -to $outputs -path_delay $side -group_path_count 1]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
    lappend figures [expr {$least eq "" ? "none" : [format "%.1f ps" [expr {$least + [dict get $port_margin $side]}]]}]
  }

  # Measure from each port's pin to the registers that it meets first
  set distances {}
  foreach port [concat $inputs $outputs] {
    set term [$port_block findBTerm [get_full_name $port]]
    if {$term eq "NULL"} continue
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      set inst [$port_block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        set inst [$port_block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
      }
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set cell_box [$inst getBBox]
      set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
      set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
      lappend distances [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $port_dbu}]
    }
  }
  set reach [expr {[llength $distances] ? [format "%.1f um" [tcl::mathfunc::max {*}$distances]] : "none"}]
  puts [format "ports: %s %s setup %s, hold %s, registers up to %s from their pins" $port_stage $group \
    {*}$figures $reach]
}
