# Clock trunk of the top

# The clk pin's wire runs north up the channel between the second and third slice columns to a
# root buffer at the middle of the spine. The trunk then splits west and east to a branch point
# between each pair of columns, and again to a tap buffer at each column. Each tap drives the clock pins of its column's
# two slices and the top's registers and clock gates nearest to it. The tree builder then builds a
# tree under each tap and under each clock gate, balancing the registers against the slices'
# insertion delay.

set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDefUnits]
set trunk_masters [dict create root BUFx24_ASAP7_75t_L branch BUFx16f_ASAP7_75t_L \
  tap BUFx16f_ASAP7_75t_L]

proc trunk_um {value} {
  return [expr {double($value) / $::trunk_dbu}]
}

# Place a trunk buffer, driven by a net and driving a new one: name, kind, x and y in microns,
# input net
proc trunk_buffer {name kind x y input} {
  set master [[ord::get_db] findMaster [dict get $::trunk_masters $kind]]
  set buffer [odb::dbInst_create $::trunk_block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $buffer setLocation [expr {round($x * $::trunk_dbu) - $width / 2}] \
    [expr {round($y * $::trunk_dbu) - $height / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::trunk_block "${name}_clk"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lappend ::trunk_nets $output
  return $output
}

# Find the clock pin and the slices' clock pins
set clock_port [$trunk_block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set pin_x [trunk_um $pin_x]
set pin_y [trunk_um $pin_y]
set slice_pins {}
set top_sinks {}
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lassign [$pin getAvgXY] found x y
    lappend slice_pins [list $pin [trunk_um $x] [trunk_um $y]]
  } else {
    lappend top_sinks $pin
  }
}
if {[llength $slice_pins] != 8} {
  error "top_trunk: expected eight slice clock pins on clk, found [llength $slice_pins]"
}

# Group the slice pins into columns, west to east
set columns {}
foreach entry [lsort -real -index 1 $slice_pins] {
  set x [lindex $entry 1]
  if {[llength $columns] && abs([lindex $columns end 0] - $x) < 1.0} {
    lset columns end 1 [concat [lindex $columns end 1] [list [lindex $entry 0]]]
    lset columns end 2 [expr {[lindex $columns end 2] + [lindex $entry 2] / 2.0}]
  } else {
    lappend columns [list $x [list [lindex $entry 0]] [expr {[lindex $entry 2] / 2.0}]]
  }
}
if {[llength $columns] != 4} {
  error "top_trunk: expected four columns of slice clock pins, found [llength $columns]"
}
set spine_y [expr {([lindex $columns 0 2] + [lindex $columns 1 2] + [lindex $columns 2 2] \
  + [lindex $columns 3 2]) / 4.0}]
set west_x [expr {([lindex $columns 0 0] + [lindex $columns 1 0]) / 2.0}]
set east_x [expr {([lindex $columns 2 0] + [lindex $columns 3 0]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]
puts [format "top_trunk: clk pin at %.2f %.2f, spine at y %.2f, columns at %s" $pin_x $pin_y \
  $spine_y [join [lmap column $columns { format %.2f [lindex $column 0] }] { }]]

# Take every sink off the clock pin's net
foreach pin [$clock_net getITerms] {
  $pin disconnect
}

# Build the trunk from the pin to the four taps
# The channels hold no cells, so the pin's wire reaches the root unbuffered. The spine branches
# are balanced: each tap is as far from the root as its twin.
set trunk_nets {}
set root [trunk_buffer clk_trunk_root root $centre_x $spine_y $clock_net]
set west [trunk_buffer clk_trunk_west branch $west_x $spine_y $root]
set east [trunk_buffer clk_trunk_east branch $east_x $spine_y $root]
set taps {}
foreach column $columns index {0 1 2 3} {
  set branch [expr {$index < 2 ? $west : $east}]
  set tap [trunk_buffer clk_trunk_tap_$index tap [lindex $column 0] $spine_y $branch]
  foreach pin [lindex $column 1] {
    $pin connect $tap
  }
  lappend taps [list [lindex $column 0] $tap]
}

# Hang each top register and clock gate on the nearest tap
set tap_sinks [dict create]
foreach pin $top_sinks {
  lassign [[$pin getInst] getLocation] x y
  set x [trunk_um $x]
  set best ""
  foreach entry $taps {
    set distance [expr {abs([lindex $entry 0] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $entry 1]
      set best_distance $distance
    }
  }
  $pin connect $best
  dict incr tap_sinks [$best getName]
}
dict for {name count} $tap_sinks {
  puts "top_trunk: $name drives 2 slice clock pins and $count top clock pins"
}

# Route the trunk on M5 and M6 at double width and spacing
create_ndr -name clk_trunk_rule -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk_rule -net [$net getName]
}
set_net_routing -layers M5-M6 [get_nets [lmap net $trunk_nets { $net getName }]]

# Legalize the trunk buffers and fix them in place
detailed_placement
foreach name {root west east tap_0 tap_1 tap_2 tap_3} {
  [$trunk_block findInst clk_trunk_$name] setPlacementStatus FIRM
}

# List the nets that the tree builder builds on
# These are the taps, the outputs of the clock gates and the register port's clock, which has no
# trunk.
set clock_tree_nets [lmap entry $taps { [lindex $entry 1] getName }]
lappend clock_tree_nets [[[$trunk_block findBTerm reg_clk] getNet] getName]
foreach inst [$trunk_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "top_trunk: [llength $clock_tree_nets] nets left to the tree builder"
