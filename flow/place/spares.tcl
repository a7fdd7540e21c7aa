# Spare-cell islands

source [file join [file dirname [file normalize [info script]]] spare_plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set level $::env(DESIGN_NAME)
if {![info exists spare_distance($level)]} {
  error "spares: the plan gives no distance bound for $level"
}
set bound [expr {round($spare_distance($level) * $dbu)}]

# List the cells of one island
# An island's cell name is its kind, the master's function in lower case, and an index. The tie
# cells go last and carry no index.
set island_cells {}
set island_area 0.0
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  regexp {^([A-Z]+[0-9]*)} $master_name -> kind
  set kind [string tolower $kind]
  if {[string match dff* $kind]} {
    set kind dff
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend island_cells [list ${kind}_$index $master]
    set island_area [expr {$island_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
foreach master_name $spare_ties {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  switch [$master getType] {
    CORE_TIEHIGH { set kind tiehi }
    CORE_TIELOW { set kind tielo }
    default { error "spares: $master_name is not a tie cell" }
  }
  lappend island_cells [list $kind $master]
  set island_area [expr {$island_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Collect the rows of the placement site
set rows {}
set spare_row_ys {}
foreach row [$block getRows] {
  if {[[$row getSite] getName] ne $::env(PLACE_SITE)} continue
  lassign [$row getOrigin] x y
  set name [$row getName]
  set spare_row_x($name) $x
  set spare_row_y($name) $y
  set spare_row_sites($name) [$row getSiteCount]
  set spare_row_pitch($name) [$row getSpacing]
  set spare_row_height($name) [[$row getSite] getHeight]
  set spare_row_orient($name) [$row getOrient]
  set spare_row_used($name) {}
  lappend rows $name
  dict lappend spare_row_ys $y $name
}
set spare_row_ys [dict map {y names} $spare_row_ys { set names }]

# Mark the sites of every row under a box: list name, box in database units
proc mark_sites {list_name x0 y0 x1 y1} {
  upvar #0 $list_name marks
  global spare_row_ys spare_row_x spare_row_y spare_row_sites spare_row_pitch spare_row_height
  dict for {y names} $spare_row_ys {
    set name [lindex $names 0]
    if {$y >= $y1 || $y + $spare_row_height($name) <= $y0} continue
    foreach name $names {
      set first [expr {max(0, int(floor(double($x0 - $spare_row_x($name)) / $spare_row_pitch($name))))}]
      set last [expr {min($spare_row_sites($name), int(ceil(double($x1 - $spare_row_x($name)) / $spare_row_pitch($name))))}]
      if {$first < $last} {
        lappend marks($name) [list $first $last]
      }
    }
  }
}

# Block the rows under placement blockages and macros
# Registers never sit there, and neither do spares. Rows that the floorplan keeps for the clock
# tree lie under a blockage until the tree stage, so the islands keep off them too.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_sites spare_row_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Take the sites of macros and placed cells, taps among them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} continue
  set box [$inst getBBox]
  mark_sites spare_row_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Return the free spans of a row as pairs of sites, first and past the last
proc free_spans {marks} {
  set spans {}
  set start 0
  foreach span [lsort -integer -index 0 $marks] {
    lassign $span first last
    if {$first > $start} {
      lappend spans [list $start $first]
    }
    set start [expr {max($start, $last)}]
  }
  return [list $spans $start]
}

# Sample the free rows: row stride, step in database units
# A sample stands on a row's centre line. Registers stay off blockages, macros and fixed cells.
proc sample_rows {stride step} {
  global rows spare_row_x spare_row_y spare_row_sites spare_row_pitch spare_row_height spare_row_used
  set points {}
  foreach name $rows {
    if {($spare_row_y($name) / $spare_row_height($name)) % $stride} continue
    lassign [free_spans $spare_row_used($name)] spans start
    if {$start < $spare_row_sites($name)} {
      lappend spans [list $start $spare_row_sites($name)]
    }
    set y [expr {$spare_row_y($name) + $spare_row_height($name) / 2}]
    foreach span $spans {
      lassign $span first last
      set x0 [expr {$spare_row_x($name) + $first * $spare_row_pitch($name)}]
      set x1 [expr {$spare_row_x($name) + $last * $spare_row_pitch($name)}]
      for {set x $x0} {$x < $x1} {incr x $step} {
        lappend points [list $x $y]
      }
      lappend points [list $x1 $y]
    }
  }
  return $points
}

# Sort points into square bins: list of points, bin size
proc bin_points {points size} {
  set bins {}
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {$x / $size}],[expr {$y / $size}]" $index
    incr index
  }
  return $bins
}

# Return the indices of the binned points near a point: bins, bin size, x, y
proc near_points {bins size x y} {
  set found {}
  set bin_x [expr {$x / $size}]
  set bin_y [expr {$y / $size}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$bin_x + $i}],[expr {$bin_y + $j}]"
      if {[dict exists $bins $key]} {
        lappend found {*}[dict get $bins $key]
      }
    }
  }
  return $found
}

# Sample finely for the final check and coarsely for the choice of island sites
set samples [sample_rows 2 $dbu]
set step [expr {$bound / 10}]
set stride [expr {max(1, round(double($step) / $spare_row_height([lindex $rows 0])))}]
set sites [sample_rows $stride $step]
if {![llength $sites]} {
  error "spares: no free row to place spares in"
}

# Cover the coarse samples greedily from a list of candidate points
# Each round takes the candidate that reaches the most samples not yet reached. Returns the
# chosen points and the flags of the samples reached.
proc cover_sites {candidates reached} {
  global sites site_bins radius
  set neighbours {}
  set gains {}
  foreach candidate $candidates {
    lassign $candidate x y
    set near {}
    foreach index [near_points $site_bins $radius $x $y] {
      lassign [lindex $sites $index] site_x site_y
      if {abs($site_x - $x) + abs($site_y - $y) <= $radius && ![lindex $reached $index]} {
        lappend near $index
      }
    }
    lappend neighbours $near
    lappend gains [llength $near]
  }
  set covering {}
  foreach near $neighbours candidate_index [lsearch -all $candidates *] {
    foreach index $near {
      dict lappend covering $index $candidate_index
    }
  }
  set chosen {}
  while {1} {
    set best -1
    set best_gain 0
    set index 0
    foreach gain $gains {
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
      incr index
    }
    if {$best < 0} break
    lappend chosen [lindex $candidates $best]
    foreach index [lindex $neighbours $best] {
      if {[lindex $reached $index]} continue
      lset reached $index 1
      foreach other [dict get $covering $index] {
        lset gains $other [expr {[lindex $gains $other] - 1}]
      }
    }
  }
  list $chosen $reached
}

# Choose the island sites
# Diamonds of Manhattan radius r, centred on the points of pitch r whose indices add to an even
# number, tile the plane. The lattice is tried at sixteen offsets, each lattice point moved onto
# the nearest free sample, and the samples that no lattice point reaches get islands of their
# own. The offset that needs the fewest islands is kept. The reach is the bound less the island's
# own extent, since a register is measured to the nearest cell of each type, and less half a
# sample step.
set extent [expr {round(sqrt($island_area) * $dbu)}]
set radius [expr {$bound - $extent - $step / 2}]
if {$radius <= 0} {
  error "spares: the bound of $spare_distance($level) um is smaller than an island"
}
set site_bins [bin_points $sites $radius]
set x_min [tcl::mathfunc::min {*}[lmap point $sites { lindex $point 0 }]]
set x_max [tcl::mathfunc::max {*}[lmap point $sites { lindex $point 0 }]]
set y_min [tcl::mathfunc::min {*}[lmap point $sites { lindex $point 1 }]]
set y_max [tcl::mathfunc::max {*}[lmap point $sites { lindex $point 1 }]]
set targets {}
foreach offset_y {0 1 2 3} {
  foreach offset_x {0 1 2 3} {
    set lattice {}
    for {set j -1} {$y_min + ($j - 1) * $radius <= $y_max} {incr j} {
      for {set i -1} {$x_min + ($i - 1) * $radius <= $x_max} {incr i} {
        if {($i + $j) % 2} continue
        set x [expr {$x_min + ($i * 4 + $offset_x) * $radius / 4}]
        set y [expr {$y_min + ($j * 4 + $offset_y) * $radius / 4}]
        set best {}
        set best_distance $radius
        foreach index [near_points $site_bins $radius $x $y] {
          lassign [lindex $sites $index] site_x site_y
          set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
          if {$distance <= $best_distance} {
            set best [list $site_x $site_y]
            set best_distance $distance
          }
        }
        if {[llength $best] && $best ni $lattice} {
          lappend lattice $best
        }
      }
    }
    lassign [cover_sites $lattice [lrepeat [llength $sites] 0]] chosen reached
    set missed {}
    foreach site $sites flag $reached {
      if {!$flag} {
        lappend missed $site
      }
    }
    lassign [cover_sites $missed $reached] extra reached
    lappend chosen {*}$extra
    if {![llength $targets] || [llength $chosen] < [llength $targets]} {
      set targets $chosen
    }
  }
}
set targets [lsort -integer -index 0 [lsort -integer -index 1 $targets]]

# Find the free place nearest to a point for a master: master, x, y
# Returns the row, the first site and the distance from the cell's centre to the point. Rows are
# searched outward from the point until a row lies farther than the best place found.
set sorted_ys [lsort -integer [dict keys $spare_row_ys]]
proc nearest_place {master x y} {
  global spare_row_ys sorted_ys spare_row_x spare_row_sites spare_row_pitch spare_row_height spare_row_used
  set best {}
  set best_distance inf
  set above [lsearch -bisect -integer $sorted_ys $y]
  set below [expr {$above + 1}]
  while {$above >= 0 || $below < [llength $sorted_ys]} {
    set down inf
    set up inf
    if {$above >= 0} {
      set down [expr {abs([lindex $sorted_ys $above] - $y)}]
    }
    if {$below < [llength $sorted_ys]} {
      set up [expr {abs([lindex $sorted_ys $below] - $y)}]
    }
    if {$down <= $up} {
      set row_y_value [lindex $sorted_ys $above]
      incr above -1
    } else {
      set row_y_value [lindex $sorted_ys $below]
      incr below
    }
    set names [dict get $spare_row_ys $row_y_value]
    set centre_y [expr {$row_y_value + $spare_row_height([lindex $names 0]) / 2}]
    if {abs($centre_y - $y) >= $best_distance + [$master getHeight]} break
    foreach name $names {
      if {$spare_row_height($name) != [$master getHeight]} continue
      set pitch $spare_row_pitch($name)
      set width [expr {[$master getWidth] / $pitch}]
      lassign [free_spans $spare_row_used($name)] spans start
      if {$start < $spare_row_sites($name)} {
        lappend spans [list $start $spare_row_sites($name)]
      }
      set want [expr {round(double($x - $spare_row_x($name)) / $pitch - $width / 2.0)}]
      foreach span $spans {
        lassign $span first last
        if {$last - $first < $width} continue
        set site [expr {min(max($want, $first), $last - $width)}]
        set centre_x [expr {$spare_row_x($name) + $site * $pitch + [$master getWidth] / 2}]
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $name $site]
          set best_distance $distance
        }
      }
    }
  }
  return [list {*}$best $best_distance]
}

# Place one island around a point and tie it off: island number, x, y
# Every input is tied low, which keeps each gate's output at a defined level. The high tie has no
# load until a fix needs a high input.
proc place_island {number x y} {
  global block island_cells spare_row_x spare_row_y spare_row_pitch spare_row_orient spare_row_used
  set island [format i%02d $number]
  set low [odb::dbNet_create $block spare_${island}_lo]
  set high [odb::dbNet_create $block spare_${island}_hi]
  set cells [lsort -decreasing -command [list apply {{a b} {
      expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}] $island_cells]
  set placed {}
  foreach cell $cells {
    lassign $cell kind master
    lassign [nearest_place $master $x $y] row site distance
    if {$row eq ""} {
      error "spares: no room for [$master getName] of island $island"
    }
    set inst [odb::dbInst_create $block $master spare_${island}_$kind]
    $inst setOrient $spare_row_orient($row)
    $inst setLocation [expr {$spare_row_x($row) + $site * $spare_row_pitch($row)}] $spare_row_y($row)
    $inst setPlacementStatus FIRM
    set width [expr {[$master getWidth] / $spare_row_pitch($row)}]
    lappend spare_row_used($row) [list $site [expr {$site + $width}]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      } elseif {$kind eq "tielo"} {
        $iterm connect $low
      } elseif {$kind eq "tiehi"} {
        $iterm connect $high
      }
    }
    if {![string match dff_* $kind]} {
      $inst setDoNotTouch 1
    }
    lappend placed [list $kind $inst]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $placed
}

# Return the centre of a placed cell
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place the islands
set islands {}
set number 0
foreach target $targets {
  lassign $target x y
  lappend islands [list $number $x $y [place_island $number $x $y]]
  incr number
}

# Find the samples beyond the bound from a spare of some type
# The types are the masters of the mix and the ties. Returns the farthest covered distance and
# the samples out of reach.
proc check_reach {} {
  global islands samples bound
  set type_cells {}
  foreach island $islands {
    foreach cell [lindex $island 3] {
      lassign $cell kind inst
      dict lappend type_cells [[$inst getMaster] getName] [cell_centre $inst]
    }
  }
  set farthest 0
  set missed {}
  set seen {}
  dict for {type points} $type_cells {
    set bins [bin_points $points $bound]
    foreach sample $samples {
      lassign $sample x y
      set nearest inf
      foreach index [near_points $bins $bound $x $y] {
        lassign [lindex $points $index] cell_x cell_y
        set nearest [expr {min($nearest, abs($cell_x - $x) + abs($cell_y - $y))}]
      }
      if {$nearest > $bound} {
        if {![dict exists $seen $sample]} {
          dict set seen $sample 1
          lappend missed $sample
        }
      } else {
        set farthest [expr {max($farthest, $nearest)}]
      }
    }
  }
  list $farthest $missed
}

# Add islands where a register could stand beyond the bound
# Obstacles can push an island's cells apart, so the reach is measured on the placed cells.
for {set round 0} {$round < 10} {incr round} {
  lassign [check_reach] farthest missed
  if {![llength $missed]} break
  lassign [lindex $missed 0] x y
  puts [format "spares: %d samples beyond %.1f um, adding an island at %.3f %.3f um" [llength $missed] \
    [expr {double($bound) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend islands [list $number $x $y [place_island $number $x $y]]
  incr number
}
if {[llength $missed]} {
  error "spares: [llength $missed] samples remain beyond the bound"
}

# Join the spares to the supplies
global_connect

# Report each island and the total
set spare_cells 0
set spare_area 0.0
foreach island $islands {
  lassign $island number x y placed
  set spread 0
  foreach cell $placed {
    lassign [cell_centre [lindex $cell 1]] cell_x cell_y
    set spread [expr {max($spread, abs($cell_x - $x) + abs($cell_y - $y))}]
  }
  incr spare_cells [llength $placed]
  set spare_area [expr {$spare_area + $island_area}]
  puts [format "spares: i%02d around %.3f %.3f um, %d cells, %.2f um2, farthest cell %.2f um from the centre" \
    $number [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $placed] $island_area \
    [expr {double($spread) / $dbu}]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d islands, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  [llength $islands] $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "spares: farthest free row point %.1f um from a spare of each type, bound %.1f um" \
  [expr {double($farthest) / $dbu}] [expr {double($bound) / $dbu}]]
