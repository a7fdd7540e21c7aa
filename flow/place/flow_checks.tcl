# Placement gate checks

set gate_misses 0

# Find unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained {}
foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
  if {[string match "Warning: There are *" $line] || [string trim $line] eq ""} {
    continue
  }

  # Skip the reset synchronizers' first stages. The constraints bound the reset pins by
  # set_max_delay alone, since the pins carry no clock, and the timer still lists them.
  if {[string match "*reset_sync.stage1*" $line]} {
    continue
  }
  lappend unconstrained [string trim $line]
}
if {[llength $unconstrained]} {
  set lines $unconstrained
  puts "gate: FAIL [llength $lines] unconstrained endpoints, the first 20:"
  puts [join [lrange $lines 0 19] "\n"]
  incr gate_misses
} else {
  puts "gate: PASS no unconstrained endpoint"
}

# Check the macros are placed inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_misses 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "gate: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr macro_misses
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "gate: macro [$inst getName] lies outside the core"
    incr macro_misses
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "gate: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr macro_misses
    }
  }
}
if {$macro_misses} {
  puts "gate: FAIL $macro_misses macro placement faults"
  incr gate_misses
} else {
  puts "gate: PASS [llength $macros] macros fixed inside the core and apart"
}

# Check every supply pin reaches a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {$open_supplies < 10} {
          puts "gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open_supplies
      }
    }
  }
}
if {$open_supplies} {
  puts "gate: FAIL $open_supplies supply pins unconnected"
  incr gate_misses
} else {
  puts "gate: PASS every supply pin on a supply net"
}

if {$gate_misses} {
  error "gate: $gate_misses placement gate checks failed"
}
