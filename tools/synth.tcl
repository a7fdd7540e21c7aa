# Goldeye-BCI synthesis

# Read the arguments
foreach word $argv {
  set at [string first = $word]
  set arg([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {level out platform files sdc units threads} {
  if {![info exists arg($key)]} { error "synth.tcl: missing argument $key=" }
}
set level $arg(level)
set out $arg(out)
set lib_dir $arg(platform)/lib/NLDM
file mkdir $out
puts "synth: $level into $out"

# Read the slow corner in every threshold flavour, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
if {[info exists arg(macro_libs)]} {
  foreach macro_lib [split $arg(macro_libs) ,] { read_liberty $macro_lib }
}
read_lef $arg(platform)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $arg(platform)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
if {[info exists arg(macro_lefs)]} {
  foreach macro_lef [split $arg(macro_lefs) ,] { read_lef $macro_lef }
}
flow_source $arg(platform)/setRC.tcl

# Bar cells that the back end can't take
# Flops need a scan twin for the swap after the floorplan, which rules out the Q-output and
# reset flops; latches are barred so that no latch can be inferred, and the kit's thin cells
# are barred as in its stock flow. Scan flops come in with the swap, not from synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
if {[info exists arg(dont_use)]} { set_dont_use [split $arg(dont_use) ,] }
set_thread_count $arg(threads)

# Read the design
set sources {}
set list_file [open $arg(files)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_file
set boxes {}
if {[info exists arg(blackbox)]} {
  foreach box [split $arg(blackbox) ,] { lappend boxes -blackbox $box }
}
read_rtl -top $level {*}$boxes {*}$sources

# Keep the units apart, so that cells can be counted by unit
set units [split $arg(units) ,]
set_keep_hierarchy -as_named [lmap unit $units { string cat $unit /* }]

# Keep registers as the RTL writes them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists arg(resets)]} { set_reset_inputs [split $arg(resets) ,] }

# Read the constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $arg(sdc)

# Count port delays from the clock edge at the registers, as the budgets of at_mean_arrival do.
# Without a given latency, outputs would lose the whole depth of the estimated clock tree.
set_clock_latency 0 [all_clocks]

# Keep SLVT to its share by pricing leakage
set leak_price [expr {[info exists arg(leak_price)] ? $arg(leak_price) : 0.04}]
set_layout_estimate -figures [list leak_price $leak_price]

# Build
synthesize -stages $out/stages
write_netlist $out/$level.v
write_netlist -flat -paths $out/$level.flat.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_cell_usage -flat > $out/cell_usage_flat.txt
report_self_check > $out/self_check.txt

# Count cells by unit and threshold flavour
set netlist_file [open $out/$level.flat.v]
set text [read $netlist_file]
close $netlist_file
foreach unit [concat $units own] {
  foreach key {cells registers L R SL macros} { set count($unit,$key) 0 }
}
set latches {}
set clock_gates 0
foreach {line type name} [regexp -all -inline -line {^\s+(\S+)\s+\\?(\S+)\s*\($} $text] {
  set unit own
  foreach candidate $units {
    if {[string match $candidate.* $name] || [string match $candidate/* $name]} { set unit $candidate }
  }
  incr count($unit,cells)
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavour]} {
    incr count($unit,$flavour)
  } else {
    incr count($unit,macros)
  }
  if {[string match DFF* $type]} { incr count($unit,registers) }
  if {[string match ICG* $type]} { incr clock_gates }
  if {[string match DHL* $type] || [string match DLL* $type] || [string match {*$_DLATCH*} $type]} {
    lappend latches $name
  }
}

set report [open $out/units.txt w]
puts $report [format "%-16s %8s %10s %8s %8s %8s %7s" unit cells registers LVT RVT SLVT macros]
foreach key {cells registers L R SL macros} { set sum($key) 0 }
foreach unit [concat $units own] {
  set label [expr {$unit eq "own" ? "$level (own)" : $unit}]
  puts $report [format "%-16s %8d %10d %8d %8d %8d %7d" $label $count($unit,cells) $count($unit,registers) \
    $count($unit,L) $count($unit,R) $count($unit,SL) $count($unit,macros)]
  foreach key {cells registers L R SL macros} { incr sum($key) $count($unit,$key) }
}
puts $report [format "%-16s %8d %10d %8d %8d %8d %7d" total $sum(cells) $sum(registers) \
  $sum(L) $sum(R) $sum(SL) $sum(macros)]
set standard [expr {$sum(L) + $sum(R) + $sum(SL)}]
set slvt_share [expr {100.0 * $sum(SL) / max(1, $standard)}]
puts $report [format "SLVT share %.1f%% of %d standard cells, limit 35%%" $slvt_share $standard]
puts $report "clock gates $clock_gates"
puts $report "latches [llength $latches]"
close $report
puts "synth: [format {%d cells, SLVT %.1f%%, %d clock gates, %d latches} $sum(cells) $slvt_share \
  $clock_gates [llength $latches]]"

# Fail on a unit that is not found, a latch or too many SLVT cells
foreach unit $units {
  if {$count($unit,cells) == 0} {
    puts "synth: FAIL, no cell of unit $unit was found"
    exit 1
  }
}
if {[llength $latches]} {
  puts "synth: FAIL, the netlist holds latches: [lrange $latches 0 9]"
  exit 1
}
if {$slvt_share > 35.0} {
  puts "synth: FAIL, SLVT share [format %.1f $slvt_share]% is over 35%"
  exit 1
}
