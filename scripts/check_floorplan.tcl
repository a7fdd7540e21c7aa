# Floorplan and scan check

set level $::env(DESIGN_NAME)
set failures 0

proc result {passed item text} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $item: $text"
  } else {
    puts "check_floorplan: FAIL $item: $text"
    incr failures
  }
}

# Set the targets of each level
# Pin edges list port patterns in order, the first match binding. Keep-outs are the least
# clearance between a macro and the nearest row or cell in x and y. Utilization may miss its
# target by one point, since the core is whole rows and sites.
set targets {
  bci_slice {
    utilization 53.0
    top_layer M6
    top_supply_layer M6
    keep_out {2.0 2.0}
    pin_edges {* north}
  }
  goldeye_bci {
    top_layer M7
    top_supply_layer M9
    keep_out {5.0 2.0}
    pin_edges {quad_* west setup_* west vary* east result* east reg_* south clk south
      rst_n south scan_* south}
    channel_limit 12.0
    aspect 2.0
  }
}
if {![dict exists $targets $level]} {
  error "check_floorplan: no targets for $level"
}
set target [dict get $targets $level]

set platform_dir $::env(PLATFORM_DIR)
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs {*}$::env(ADDITIONAL_LEFS)

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc is_tap {inst} {
  string match *WELLTAP* [[$inst getMaster] getType]
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

# Measure the starting utilization, before the scan swap
# Standard cells, taps excluded, over the core less the macros and their keep-outs. The
# floorplan is read into a database of its own beside the placed design.
set starting [odb::dbDatabase_create]
foreach lef $lefs {
  odb::read_lef $starting $lef
}
set block [[odb::read_def [$starting getTech] $::env(STARTING_DEF)] getBlock]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [is_tap $inst]} continue
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign [dict get $target keep_out] keep_x keep_y
set blocked 0.0
foreach inst [$block getInsts] {
  if {![is_macro $inst]} continue
  set box [$inst getBBox]
  set x1 [expr {max([microns [$core xMin]], [microns [$box xMin]] - $keep_x)}]
  set x2 [expr {min([microns [$core xMax]], [microns [$box xMax]] + $keep_x)}]
  set y1 [expr {max([microns [$core yMin]], [microns [$box yMin]] - $keep_y)}]
  set y2 [expr {min([microns [$core yMax]], [microns [$box yMax]] + $keep_y)}]
  set blocked [expr {$blocked + max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]
if {[dict exists $target utilization]} {
  set wanted [dict get $target utilization]
  result [expr {abs($utilization - $wanted) <= 1.0}] utilization \
    [format "%.1f%% of the core less macros and keep-outs, target %.1f%%" $utilization $wanted]
} else {
  puts [format "check_floorplan: note utilization %.1f%% of the core less macros and keep-outs" \
    $utilization]
}

# Read the placed design with its timing views
foreach lef $lefs {
  read_lef $lef
}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { if {![is_macro $inst]} continue; set inst }]

# Check the keep-outs around macros
# Rows are cut on whole sites, so a keep-out may come up to a site (0.054 um) short. The top's
# clock entry rows beside its clk pin, which only their taps and the clock tree's first buffer
# may use, are left out.
set entry_rows [lmap row [$block getRows] {
  if {![string match clock_entry_* [$row getName]]} continue
  $row getBBox
}]
proc in_entry_rows {cell} {
  foreach row $::entry_rows {
    if {[$cell xMin] >= [$row xMin] && [$cell xMax] <= [$row xMax]
        && [$cell yMin] >= [$row yMin] && [$cell yMax] <= [$row yMax]} {
      return 1
    }
  }
  return 0
}
set rows [lmap row [$block getRows] {
  if {[string match clock_entry_* [$row getName]]} continue
  $row getBBox
}]
set worst_x 1e9
set worst_y 1e9
foreach inst $macros {
  set box [$inst getBBox]
  foreach row $rows {
    set gap_x [microns [expr {max([$row xMin] - [$box xMax], [$box xMin] - [$row xMax])}]]
    set gap_y [microns [expr {max([$row yMin] - [$box yMax], [$box yMin] - [$row yMax])}]]
    if {$gap_y < 0} { set worst_x [expr {min($worst_x, $gap_x)}] }
    if {$gap_x < 0} { set worst_y [expr {min($worst_y, $gap_y)}] }
  }
}
set reach_x [expr {round($keep_x * $dbu) - 1}]
set reach_y [expr {round($keep_y * $dbu) - 1}]
set cells_inside 0
foreach inst [$block getInsts] {
  if {[is_macro $inst]} continue
  set cell [$inst getBBox]
  if {[in_entry_rows $cell] && [string match TAPCELL* [[$inst getMaster] getName]]} continue
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $reach_x && [$cell xMin] < [$box xMax] + $reach_x
        && [$cell yMax] > [$box yMin] - $reach_y && [$cell yMin] < [$box yMax] + $reach_y} {
      incr cells_inside
      break
    }
  }
}
result [expr {$worst_x >= $keep_x - 0.054 && $worst_y >= $keep_y - 0.054 && $cells_inside == 0}] \
  keep-outs [format "rows stay %.2f um (x) and %.2f um (y) from %d macros, %d cells inside, target %.1f and %.1f um" \
    $worst_x $worst_y [llength $macros] $cells_inside $keep_x $keep_y]

# Check the pin edges
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set edge ""
  foreach {pattern wanted} [dict get $target pin_edges] {
    if {[string match $pattern $name]} {
      set edge $wanted
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    incr pin_count
    set box [$bpin getBBox]
    set at ""
    if {[$box yMax] == [$die yMax]} { set at north }
    if {[$box yMin] == [$die yMin]} { set at south }
    if {[$box xMin] == [$die xMin]} { set at west }
    if {[$box xMax] == [$die xMax]} { set at east }
    if {$at ne $edge} {
      lappend misplaced "$name on [expr {$at eq {} ? {no edge} : $at}], wanted [expr {$edge eq {} ? {none} : $edge}]"
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin-edges \
  "[expr {$pin_count - [llength $misplaced]}] of $pin_count signal pins on their edges[expr {[llength $misplaced] ? ", [join [lrange $misplaced 0 4] {, }]" : ""}]"

# Check the register port at the south-west corner
if {$level eq "goldeye_bci"} {
  set first_slice [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
  set outside 0
  foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      if {[[$bpin getBBox] xMax] > $first_slice} { incr outside }
    }
  }
  result [expr {$outside == 0}] register-corner \
    "$outside register port pins east of the first slice column at [format %.1f [microns $first_slice]] um"
}

# Check the macro orientations
# Banks stand along the edge away from the pins, each with its pin edge facing a neighbour across
# a channel. Slices stand R0 in the south row and MX in the north row, pins facing the spine.
set wrong {}
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$level eq "bci_slice"} {
    set facing [expr {$orientation eq "MY" ? "east" : "west"}]
    set neighbour 0
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {$facing eq "east" && [$other_box xMin] > [$box xMax] && [$other getOrient] eq "R0"} { set neighbour 1 }
      if {$facing eq "west" && [$other_box xMax] < [$box xMin] && [$other getOrient] eq "MY"} { set neighbour 1 }
    }
    if {$orientation ni {R0 MY} || !$neighbour || [$box yMin] != [[$block getCoreArea] yMin]} {
      lappend wrong "[$inst getName] $orientation"
    }
  } else {
    set south [expr {[$box yMax] <= $die_middle_y}]
    if {($south && $orientation ne "R0") || (!$south && $orientation ne "MX")} {
      lappend wrong "[$inst getName] $orientation"
    }
  }
}
result [expr {[llength $macros] > 0 && [llength $wrong] == 0}] macro-orientation \
  "[llength $macros] macros, [llength $wrong] wrong[expr {[llength $wrong] ? ": [join $wrong {, }]" : ""}]"

# Check the plain channels between slice columns, and the outline
# A channel runs between two neighbouring slice columns over the height of each row of slices.
if {[dict exists $targets $level channel_limit]} {
  set limit [dict get $target channel_limit]
  set lefts [lsort -unique -integer [lmap inst $macros { [$inst getBBox] xMin }]]
  set rights [lsort -unique -integer [lmap inst $macros { [$inst getBBox] xMax }]]
  set widths {}
  set crowded 0
  foreach left [lrange $lefts 1 end] right [lrange $rights 0 end-1] {
    lappend widths [microns [expr {$left - $right}]]
    foreach inst [$block getInsts] {
      if {[is_macro $inst]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] <= $right || [$cell xMin] >= $left} continue
      if {[in_entry_rows $cell] && [string match TAPCELL* [[$inst getMaster] getName]]} continue
      foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
          incr crowded
          break
        }
      }
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  result [expr {[llength $widths] == 3 && $widest <= $limit && $crowded == 0}] channels \
    "[llength $widths] channels of [join [lmap w $widths { format %.2f $w }] {, }] um, limit $limit um, $crowded cells inside"
}
if {[dict exists $targets $level aspect]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($aspect - [dict get $target aspect]) <= 0.005}] aspect \
    [format "die %.3f x %.3f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
}

# Check the routing and supply layers
set tech [ord::get_db_tech]
set top_layer [$tech findLayer [dict get $target top_layer]]
set supply_layer [$tech findLayer [dict get $target top_supply_layer]]
set setting_ok [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]}]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} { incr high_pins }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { incr high_wires }
  }
}
set supply_layers {}
set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend supply_layers [$layer getName]
      if {[$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} { incr high_supply }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$setting_ok && $high_pins == 0 && $high_wires == 0}] signal-layers \
  "routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target up to [dict get $target top_layer]; $high_pins pins and $high_wires wires above it"
result [expr {$high_supply == 0 && [dict get $target top_supply_layer] in $supply_layers}] supply-layers \
  "supply on [join $supply_layers { }], target up to [dict get $target top_supply_layer]; $high_supply shapes above it"

# Follow the scan chains
# Each chain is followed from its scan input through the flops' SI and QN pins to its scan
# output, through any buffers and inverters that synthesis or repair put on the way.
proc net_of {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return NULL }
  $bterm getNet
}
proc reach {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV)} $master] && [$pin isInputSignal]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  list $flops $ports
}
set flop_clock {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indices
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    dict lappend flop_clock [sta::sta_to_db_inst $register] $clock
  }
}
set on_chain {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indices
  foreach index [split $indices ,] {
    set net [net_of $block "scan_in\[$index\]"]
    set flops {}
    set clocks {}
    set ended 0
    set problem ""
    while {$net ne "NULL"} {
      lassign [reach $net] loads ports
      if {[llength $loads] > 1} {
        set problem "[$net getName] feeds [llength $loads] scan inputs"
        break
      }
      if {[llength $loads] == 0} {
        set ended [expr {"scan_out\[$index\]" in $ports}]
        if {!$ended} { set problem "ends at [$net getName], not at scan_out\[$index\]" }
        break
      }
      set flop [lindex $loads 0]
      if {[dict exists $on_chain $flop]} {
        set problem "[$flop getName] is met twice"
        break
      }
      dict set on_chain $flop $index
      lappend flops $flop
      lappend clocks {*}[expr {[dict exists $flop_clock $flop] ? [dict get $flop_clock $flop] : "none"}]
      set net [[$flop findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set last [lindex $flops end]
    set synchronizer_end [expr {$last ne "" && [regexp {sync.*stage1} [$last getName]]}]
    set text "[llength $flops] flops on [join $clocks {, }], wanted $clock"
    if {$problem ne ""} { append text ", $problem" }
    if {$synchronizer_end} { append text ", ends on a synchronizer's first stage" }
    result [expr {$ended && [llength $flops] > 0 && $clocks eq [list $clock] && !$synchronizer_end}] \
      "chain-$index" $text
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} { incr loose }
}
result [expr {$loose == 0 && [dict size $on_chain] > 0}] scan-flops \
  "[dict size $on_chain] scan flops on chains, $loose off every chain"

# Check the buffer tree on scan_en
# The port drives at most 16 pins, and the tree reaches the scan enable of every scan flop.
set port_net [net_of $block scan_en]
set port_loads [llength [$port_net getITerms]]
set reached 0
set buffers 0
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
      incr reached
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$pin isInputSignal]} {
      incr buffers
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend pending $out }
    }
  }
}
set scan_flops [llength [lmap inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set inst
}]]
result [expr {$port_loads <= 16 && $reached == $scan_flops}] scan-enable-tree \
  "scan_en drives $port_loads pins and reaches $reached of $scan_flops scan flops through $buffers buffers"

if {$failures} {
  puts "check_floorplan: $level FAIL, $failures items missed"
  exit 1
}
puts "check_floorplan: $level PASS"
