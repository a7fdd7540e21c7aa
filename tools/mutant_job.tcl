# Mutant proof job file

# Read the arguments
foreach word $argv {
  set at [string first = $word]
  set arg([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {top clocks threads findings libraries} {
  if {![info exists arg($key)]} {
    puts stderr "mutant_job: missing argument $key="
    exit 2
  }
}
set quoted {}
foreach library [split $arg(libraries) ,] { lappend quoted '$library' }

# Let an unknown of the reference match any value, as in the netlist proofs
set handle [open $arg(findings)]
set golden_x free
foreach line [split [read $handle] \n] {
  if {[lindex [split $line " "] 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $handle

puts "input_paths:"
puts "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts "verilog_design1_top: '$arg(top)'"
puts "verilog_design2_top: '$arg(top)'"
puts "liberty_files: \[[join $quoted {, }]\]"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \[[join [lmap clock [split $arg(clocks) ,] { string cat ' $clock ' }] {, }]\]"
if {[info exists arg(constants)]} { puts "constants: {$arg(constants)}" }

# Compare from the end of a reset where the unit has one, else once every register has been
# loaded from the inputs. A mutant differs from the design only in states that its inputs reach.
if {[info exists arg(reset)]} {
  puts "mode: reset"
  puts "reset: {$arg(reset): 0}"
  puts "reset_cycles: 2"
  puts "unset_registers: chosen_after_reset"
} else {
  puts "mode: settled"
}

if {![info exists arg(budget)]} { set arg(budget) 900 }
puts "budget_wall_s: $arg(budget)"
puts "threads: $arg(threads)"
puts "report_json: 'report.json'"
puts "trace_vcd: 'difference.vcd'"
puts "log_file: 'eqcheck.log'"
