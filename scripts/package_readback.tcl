# Read-back of the top's hand-off package

set package $::env(PACKAGE_DIR)
set kit $::env(PLATFORM_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set session "$mode $corner"

proc progress {text} {
  puts "readback: $::session: $text"
  flush stdout
}

# Stop the session on a fault that leaves nothing to judge
proc give_up {text} {
  puts "readback: $::session FAIL, $text"
  exit 1
}

proc package_file {name} {
  set path $::package/$name
  if {![file exists $path]} {
    give_up "no file $name in the package"
  }
  return $path
}

# Link the block netlist on its own
# The slice's timing view is left out here, since a cell of that name would stand in for the
# netlist's bci_slice module, and the module would never be linked.
if {$mode eq "block"} {
  set session block
  suppress_msg 1212
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
      if {![llength $files]} {
        give_up "no $group $flavour cells at corner slow"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib
  read_verilog [package_file goldeye_bci.v]
  if {[catch {link_design goldeye_bci} message]} {
    give_up "goldeye_bci.v does not link: $message"
  }

  # Count the leaf cells without a Liberty view
  set leaves 0
  set unresolved {}
  foreach instance [sta::network_leaf_instances] {
    incr leaves
    if {[[$instance cell] liberty_cell] eq "NULL"} {
      lappend unresolved "[get_full_name $instance] ([[$instance cell] name])"
    }
  }
  if {[llength $unresolved]} {
    give_up "[llength $unresolved] of $leaves leaf cells unresolved, first [lindex $unresolved 0]"
  }
  set slices [get_cells * -filter "ref_name == bci_slice"]
  set modules [llength [lsearch -all [lmap slice $slices { get_property $slice is_hierarchical }] 1]]
  if {[llength $slices] != 8 || $modules != 8} {
    give_up "[llength $slices] bci_slice instances, $modules of them modules, wanted 8 of 8"
  }
  puts "readback: block PASS, goldeye_bci.v links with 8 bci_slice modules and $leaves leaf cells, all resolved"
  exit 0
}

# Read the kit's layers and cells, and the slice's abstract
suppress_msg 1212
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef [package_file bci_slice.lef]

# Read the cells of this corner and the slice's view
set code [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*.lib*]]
    if {![llength $files]} {
      give_up "no $group $flavour cells at corner $corner"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [package_file bci_slice_$corner.lib]

# Link the top with the slices as cells of their views
read_verilog [package_file goldeye_bci_top.v]
link_design goldeye_bci
set slices [get_cells * -filter "ref_name == bci_slice"]
if {[llength $slices] != 8} {
  give_up "[llength $slices] slice instances, wanted 8"
}
if {[info exists ::env(READBACK_SPEF_DIR)] && $::env(READBACK_SPEF_DIR) ne ""} {
  set spef $::env(READBACK_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef
  if {![file exists $spef]} {
    give_up "no parasitics $spef"
  }
  read_spef $spef
} else {
  read_spef [package_file goldeye_bci.spef]
}
progress "linked goldeye_bci with 8 slices and read its parasitics"

# Compare the top's abstract with the netlist's ports
set abstract_db [odb::dbDatabase_create]
odb::read_lef $abstract_db $kit/lef/asap7_tech_1x_201209.lef
odb::read_lef $abstract_db [package_file goldeye_bci.lef]
set master ""
foreach library [$abstract_db getLibs] {
  foreach candidate [$library getMasters] {
    if {[$candidate getName] eq "goldeye_bci"} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  give_up "goldeye_bci.lef holds no goldeye_bci macro"
}
set abstract_pins {}
foreach terminal [$master getMTerms] {
  dict set abstract_pins [$terminal getName] [string tolower [$terminal getIoType]]
}
set mismatches {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {![dict exists $abstract_pins $name]} {
    lappend mismatches "$name has no pin in the abstract"
  } elseif {[dict get $abstract_pins $name] ne $direction} {
    lappend mismatches "$name is $direction, [dict get $abstract_pins $name] in the abstract"
  }
}
set signal_pins [llength [get_ports *]]
set supply_pins [expr {[dict size $abstract_pins] - $signal_pins}]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
if {[llength $mismatches]} {
  give_up "[llength $mismatches] ports differ from the abstract, first: [lindex $mismatches 0]"
}
progress "abstract $width x $height um, $signal_pins signal pins as in the netlist and $supply_pins others"

# Read the hand-off constraints of this mode and corner
read_sdc [package_file goldeye_bci_${mode}_$corner.sdc]
progress "read goldeye_bci_${mode}_$corner.sdc"

# Judge every endpoint
set figures {}
foreach side {max min} name {setup hold} {
  set worst ""
  set failing 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $end endpoint]]
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    give_up "no $name path to judge"
  }
  lappend figures "$name [format %+.1f $worst] ps ($failing failing, worst at $worst_end)"
}
# Count the endpoints left unconstrained
# Only the reset synchronizers' first stages may stand so, since the resets are asynchronous at the
# pins.
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set unconstrained [lmap line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set name
}]
set unexpected [lsearch -all -inline -not $unconstrained {u_*_reset_sync.stage1*/D}]
if {[llength $unexpected]} {
  give_up "[llength $unexpected] unconstrained endpoints besides the reset synchronizers, first [lindex $unexpected 0]"
}
set unconstrained [llength $unconstrained]
progress [join $figures ", "]

# Report the worst paths through named pins, such as the outputs of a metal revision's spares
if {[info exists ::env(READBACK_THROUGH)] && $::env(READBACK_THROUGH) ne ""} {
  set stream [open $::env(READBACK_THROUGH)]
  set through [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
  foreach name $through {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      give_up "no pin $name to report paths through"
    }
    set line "path through $name:"
    foreach side {max min} kind {setup hold} {
      set path ""
      foreach candidate [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
          set path $candidate
        }
      }
      if {$path ne ""} {
        append line [format " %s %+.1f ps from %s to %s," $kind [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        continue
      }

      # Name a path that the constraints leave untimed, such as a crossing's hold
      set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -unconstrained] 0]
      if {$path eq ""} {
        give_up "no $kind path through $name"
      }
      append line [format " %s not timed from %s to %s," $kind \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    progress [string trimright $line ,]
  }
}

# Report the clock's arrival at the top's registers and the slices' clock pins
foreach group {top slices} {
  set values {}
  if {$group eq "top"} {
    set pins [get_pins -of_objects [get_cells [all_registers -edge_triggered -rise_clock clk] \
      -filter "ref_name != bci_slice"] -filter "is_clock"]
  } else {
    set pins [get_pins -of_objects $slices -filter "name == clk"]
  }
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[catch {expr {abs($arrival) < 1e20}} finite] || !$finite} {
      give_up "no clock arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  if {![llength $values]} {
    give_up "no clock arrival at the $group"
  }
  progress [format "clk arrival at %d %s pins %.1f to %.1f ps" [llength $values] $group \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "readback: $mode $corner PASS, [join $figures {, }], $unconstrained unconstrained endpoints"
