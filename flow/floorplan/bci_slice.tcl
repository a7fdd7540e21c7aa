# Slice floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Separate the sub-banks from the cells, banks in index order
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 4} {
  error "slice floorplan: expected four store sub-banks, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Size the pin channel of each pair
# The two facing pin edges of a pair send all their signal pins north through the channel on
# M3 and M5, and half of those tracks are left for the logic between.
set macro_pins 0
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} { incr macro_pins }
}
set vertical_tracks_per_um [expr {1.0 / 0.036 + 1.0 / 0.048}]
set channel [expr {2 * $macro_pins / (0.5 * $vertical_tracks_per_um)}]
set channel [expr {ceil($channel / $site_width) * $site_width}]
set pair_width [expr {2 * $macro_width + $channel}]

# Keep rows 2 um from every bank edge, for pin access and the banks' supply vias
set keep_out 2.0

# Size the core from the cells at the starting utilization
# Utilization counts the standard cells of the synthesized netlist over the core less the banks
# and their keep-outs. The outer banks keep out on two sides and the inner banks on three.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set blocked [expr {($macro_height + $keep_out) * (4 * $macro_width + 6 * $keep_out)}]
set core_area [expr {$cell_area / $utilization + $blocked}]
set core_width [expr {sqrt($core_area)}]

# Keep the gap between the pairs wide enough for rows with taps of their own
# Rows narrower than 14 um beside a macro get no taps.
set least_gap 15.0
if {$core_width < 2 * $pair_width + $least_gap} {
  set core_width [expr {2 * $pair_width + $least_gap}]
}

# Round the width to a whole number of sites and of M5 tracks
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]

# Leave a margin at the pin edge only, so supply straps end short of the pins
set pin_margin [expr {4 * $row_height}]
set die_width $core_width
set die_height [expr {$core_height + $pin_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set free_area [expr {$core_width * $core_height - $blocked}]
puts [format "slice floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
puts [format "slice floorplan: cells %.1f um2 over %.1f um2 free of banks and keep-outs, %.1f%%" \
  $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

# Place the banks along the south edge in two mirrored pairs
# Each pair faces its pin edges across its channel: the west bank is mirrored (MY) so that its
# pins, on the left edge of the macro, face east. The pairs stand flush with the core's west,
# east and south edges, so no narrow row is left beside them.
set west_pair_x 0.0
set east_pair_x [expr {$core_width - $pair_width}]
foreach inst $macros pair_x [list $west_pair_x $west_pair_x $east_pair_x $east_pair_x] \
    side {west east west east} {
  if {$side eq "west"} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $macro_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orientation
  puts [format "slice floorplan: %s at %.3f 0 %s" [$inst getName] $x $orientation]
}

# Block each bank and its keep-out for global placement
set margin [expr {round($keep_out * $dbu)}]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
    [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]
}

# Cut rows around the banks and place taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

# Order the pins along the north edge by data flow
# The north edge faces the spine in both rows. Quads and setup writes arrive from the spine's
# west end and results leave at its east end, so their pins take the west and east parts of the
# edge, each group a stretch in proportion to its pins.
set pin_groups {
  {quad_*}
  {write_*}
  {clk rst_n scan_*}
  {done_* ready_*}
  {request_* half_*}
  {beat_*}
}
set group_pins {}
set pin_count 0
foreach patterns $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lappend group_pins $names
  incr pin_count [llength $names]
}
set edge_start 1.0
set edge_length [expr {$die_width - 2 * $edge_start}]
set start $edge_start
foreach names $group_pins {
  set end [expr {$start + $edge_length * [llength $names] / $pin_count}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $start $end]
  set start $end
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
