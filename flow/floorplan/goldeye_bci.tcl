# Top floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 8} {
  error "top floorplan: expected eight slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Count the wires that run along the spine
# A net that reaches several slices is one broadcast wire. Each slice's own nets run to the
# columns, except its result beats, which the gather ORs into the two result buses on the way.
set slice_pins {}
foreach inst $slices {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    set name [[$pin getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[regexp {^(clk|scan_.*|beat_.*)$} $name]} continue
    dict incr slice_pins $net
  }
}
set spine_wires [dict size $slice_pins]
foreach port [$block getBTerms] {
  if {[string match result* [$port getName]]} { incr spine_wires }
}

# Size the spine from its wires on M2, M4 and M6
# M4 and M6 give half their tracks to the spine's wires, and M2 a quarter beside the rails and
# the cells' own wiring.
set tracks_per_um [expr {0.25 / 0.036 + 0.5 / 0.048 + 0.5 / 0.064}]
set spine [expr {$spine_wires / $tracks_per_um}]

# Space the slice columns with plain channels
set channel 10.0

# Make the outline 2:1 and give the rest of the width to the two columns
# The west column serves quad intake, the slot allocator, setup steering and the register port,
# and the east column the request router and the result registers. Each column takes a share of
# the spare width in proportion to its units' cells, and at least the least width below. A
# spare width that is too small grows the spine.
set register_units {u_registers* u_reg_reset_sync*}
set west_units [concat {u_intake* u_allocator* u_steering*} $register_units]
set east_units {u_router* u_gather*}
set west_area 0.0
set east_area 0.0
set register_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  foreach pattern $west_units {
    if {[string match $pattern $name]} { set west_area [expr {$west_area + $area}] }
  }
  foreach pattern $east_units {
    if {[string match $pattern $name]} { set east_area [expr {$east_area + $area}] }
  }
  foreach pattern $register_units {
    if {[string match $pattern $name]} { set register_area [expr {$register_area + $area}] }
  }
}
set least_column 15.0
set height [expr {2 * $slice_height + $spine}]
set spare [expr {2 * $height - 4 * $slice_width - 3 * $channel}]
if {$spare < 2 * $least_column} {
  set spine [expr {$spine + (2 * $least_column - $spare) / 2.0}]
}
set spine [expr {ceil($spine / $row_height) * $row_height}]
set height [expr {2 * $slice_height + $spine}]
set width [expr {2 * $height}]
set spare [expr {$width - 4 * $slice_width - 3 * $channel}]
set west_column [expr {max($least_column, $spare * $west_area / ($west_area + $east_area))}]
set west_column [expr {min($spare - $least_column, $west_column)}]
set west_column [expr {round($west_column / 0.432) * 0.432}]
set east_column [expr {$spare - $west_column}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "top floorplan: %d spine wires, spine %.3f um" $spine_wires $spine]
puts [format "top floorplan: die %.3f x %.3f um, slices %.3f x %.3f um" \
  $width $height $slice_width $slice_height]
puts [format "top floorplan: west column %.3f um (%.0f um2 of cells), east column %.3f um (%.0f um2)" \
  $west_column $west_area $east_column $east_area]

# Place the slices in two rows of four
# The south row stands as drawn and the north row is mirrored (MX), so that every slice's pins
# face the spine. Slice k takes column k mod 4 and row k div 4.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$west_column + $column * ($slice_width + $channel)}]
}
set north_y [expr {$height - $slice_height}]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  }
}

# Fence the register port into the south-west corner, beside its pins
# The units of the columns get no fence. The slot allocator and setup steering talk to all
# eight slices, and fenced into the west column they crowded the spine's mouth beyond what
# global routing could carry; left free, global placement spreads them along the spine's west
# half, next to the wires they drive. The corner is sized for the register port's cells at half
# density. Buffers added later join no fence.
set corner_height [expr {min($slice_height, max(20.0, 2.0 * $register_area / $west_column))}]
set corner_height [expr {ceil($corner_height / $row_height) * $row_height}]
set region [odb::dbRegion_create $block register_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 0 [expr {round($west_column * $dbu)}] [expr {round($corner_height * $dbu)}]
set group [odb::dbGroup_create $region register_port]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach pattern $register_units {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      break
    }
  }
}
puts [format "top floorplan: register port fence %.1f x %.1f um holds %d cells" \
  $west_column $corner_height [llength [$group getInsts]]]

# Fence the port registers at the mouths of the spine, beside their pins
# Left free, global placement pulled the request skid buffers and the result registers about
# 150 um west along the spine, towards the slices they serve, and the port paths then spent their
# budgets on wire. Each region spans the spine's height and its column's width inside the keep-out
# of the slices, which holds its registers at up to twice the density of the rest of the top. Only
# the registers join a group. Their logic and the buffers that repair adds stay free, and the
# regions are dropped after global placement, which leaves the registers where it put them.
set spine_bottom [expr {$slice_height}]
set spine_top [expr {$height - $slice_height}]
set port_groups {
  east_ports {^u_router/g_port[^.]*\.u_skid\. ^u_router/vary_handle ^u_gather/result_}
  west_ports {^u_intake/u_skid\. ^u_steering/u_skid\.}
}
set port_boxes [dict create \
  east_ports [list [expr {$width - $east_column + $channel / 2}] $spine_bottom $width $spine_top] \
  west_ports [list 0 $spine_bottom [expr {$west_column - $channel / 2}] $spine_top]]
foreach {name patterns} $port_groups {
  lassign [dict get $port_boxes $name] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]]} continue
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  puts [format "top floorplan: %s fence %.1f x %.1f um at x %.1f holds %d registers, %.0f um2" \
    $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 [llength [$group getInsts]] $area]
}

# Find the clock entry area at the foot of the middle channel
# The clk pin stands at the middle of the south edge, in a channel that holds no cells. Its wire
# ran 135 um up the channel to the tree's first buffer, which the port's BUFx4 driver then
# reached at 79 ps of slew at SS. Four short rows beside the pin, 1 um clear of each slice's
# edge, let the tree builder put its first buffer right at the pin.
set middle_left [expr {[lindex $column_x 1] + $slice_width}]
set middle_right [expr {$middle_left + $channel}]
set site_width [$site getWidth]
set entry_left [expr {int(ceil(($middle_left + 1.0) * $dbu / $site_width)) * $site_width}]
set entry_sites [expr {int((($middle_right - 1.0) * $dbu - $entry_left) / $site_width)}]
set entry_right [expr {$entry_left + $entry_sites * $site_width}]
set entry_top [expr {4 * [$site getHeight]}]

# Keep cells off the slices and the channels
# A keep-out of half a channel beside each slice's east and west edges covers every channel,
# which stays plain: it carries wires only. Along the spine the keep-out is 2 um. Rows are cut
# there, and a placement blockage over each slice and its keep-out holds global placement to
# the same area. The clock entry area is left out of the blockages.
set keep_out_x [expr {$channel / 2}]
set keep_out_y 2.0
set die [$block getDieArea]
foreach inst $slices {
  set box [$inst getBBox]
  set x0 [expr {max([$die xMin], [$box xMin] - round($keep_out_x * $dbu))}]
  set y0 [expr {max([$die yMin], [$box yMin] - round($keep_out_y * $dbu))}]
  set x1 [expr {min([$die xMax], [$box xMax] + round($keep_out_x * $dbu))}]
  set y1 [expr {min([$die yMax], [$box yMax] + round($keep_out_y * $dbu))}]
  if {$x0 < $entry_right && $x1 > $entry_left && $y0 < $entry_top} {
    odb::dbBlockage_create $block $x0 $entry_top $x1 $y1
    if {$x0 < $entry_left} {
      odb::dbBlockage_create $block $x0 $y0 $entry_left $entry_top
    }
    if {$x1 > $entry_right} {
      odb::dbBlockage_create $block $entry_right $y0 $x1 $entry_top
    }
  } else {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keep_out_x \
  -halo_width_y $keep_out_y \
  -row_min_width 1.0

# Open the clock entry rows, with a tap at each end
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$index * [$site getHeight]}]
  set orient [dict get $row_orients $y]
  odb::dbRow_create $block clock_entry_$index $site $entry_left $y $orient HORIZONTAL \
    $entry_sites $site_width
  foreach {name x} [list west $entry_left east [expr {$entry_right - [$tap_master getWidth]}]] {
    set tap [odb::dbInst_create $block $tap_master clock_entry_tap_${name}_$index]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
  }
}

# Keep placement out of the entry rows until the clock tree stage lifts this blockage
set tap_width [$tap_master getWidth]
odb::dbBlockage_create $block [expr {$entry_left + $tap_width}] 0 \
  [expr {$entry_right - $tap_width}] $entry_top
puts [format "top floorplan: clock entry rows of %d sites at x %.3f um" $entry_sites \
  [expr {double($entry_left) / $dbu}]]

# Place the pins on their edges
# Quads and setup enter on the west edge and requests and results leave on the east edge, each
# at the spine's mouth beside its port registers. The register port sits at the south-west
# corner, the clocks and resets enter at the middle of the south edge, and the scan ports use the
# channels and columns, since the slices block M5.
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set mouth [format "%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [port_names {quad_* setup_*}] -region left:$mouth
set_io_pin_constraint -pin_names [port_names {vary* result*}] -region right:$mouth
set_io_pin_constraint -pin_names [port_names {reg_*}] -region [format "bottom:0-%.3f" $west_column]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region [format "bottom:%.3f-%.3f" $middle_left $middle_right]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:*
set excluded {}
foreach x $column_x {
  lappend excluded -exclude [format "bottom:%.3f-%.3f" [expr {$x - 1.0}] [expr {$x + $slice_width + 1.0}]]
}

# Keep the south pins off the via stacks of the VSS straps
# The bottom row's VSS rail lies on the die edge, and the grid joins it to each M7 VSS strap
# (0.544 um wide, centred 2.0 um from the edge and every 5.4 um) by a stack through M5, which
# a pin there would short.
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDefUnits])}]
for {set centre 2.0} {$centre < $die_width} {set centre [expr {$centre + 5.4}]} {
  lappend excluded -exclude [format "bottom:%.3f-%.3f" [expr {max(0.0, $centre - 0.5)}] [expr {$centre + 0.5}]]
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded
