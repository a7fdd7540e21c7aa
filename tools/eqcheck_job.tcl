# Equivalence job file

# Read the arguments
foreach word $argv {
  set at [string first = $word]
  set arg([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {top clocks threads findings libraries} {
  if {![info exists arg($key)]} {
    puts stderr "eqcheck_job: missing argument $key="
    exit 2
  }
}
set quoted {}
foreach library [split $arg(libraries) ,] { lappend quoted '$library' }

# Let an unknown of the RTL match any value where the reference holds one
set handle [open $arg(findings)]
set open_values {}
foreach line [split [read $handle] \n] {
  set kind [lindex [split $line " "] 0]
  if {$kind in {x undriven full_case parallel_case}} { lappend open_values $line }
}
close $handle
if {[llength $open_values]} {
  set golden_x dont_care
  puts stderr "eqcheck_job: golden_x dont_care, for [llength $open_values] findings such as: [lindex $open_values 0]"
} else {
  set golden_x free
}

puts "input_paths:"
puts "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts "verilog_design1_top: '$arg(top)'"
puts "verilog_design2_top: '$arg(top)'"
puts "liberty_files: \[[join $quoted {, }]\]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \[[join [lmap clock [split $arg(clocks) ,] { string cat ' $clock ' }] {, }]\]"
if {[info exists arg(constants)]} { puts "constants: {$arg(constants)}" }
if {[info exists arg(hints)]} { puts "hints: \['$arg(hints)'\]" }

# Compare from the end of a reset, since flops without reset power up apart
if {[info exists arg(reset)]} {
  puts "reset: {$arg(reset)}"
  puts "reset_cycles: 2"
  puts "unset_registers: chosen_after_reset"
}

# Drop the control rule where the golden's clock gate is a latch and an AND, which has no
# partner cell, or where several clocks meet; sign-off's crossing check covers the crossings
if {[info exists arg(control_rule)]} { puts "control_rule: $arg(control_rule)" }

# Let a library clock gate stand for an enable where the two sides gate different registers
if {[info exists arg(clock_gates)]} { puts "clock_gates: $arg(clock_gates)" }

puts "budget_wall_s: 1800"
puts "threads: $arg(threads)"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
