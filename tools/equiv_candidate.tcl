# Candidate netlist for the release equivalence

foreach word $argv {
  set at [string first = $word]
  set arg([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {top libraries files out stages threads} {
  if {![info exists arg($key)]} { error "equiv_candidate.tcl: missing argument $key=" }
}

# Read the slow corner, without the SRAM's view
foreach library [split $arg(libraries) ,] { read_liberty $library }
set_thread_count $arg(threads)

# Build each bank from its simulation model, as the reference does
# A bank holds 16,384 bits, over the default limit for a memory built from registers.
set_memory_limit 20000

# Keep registers as the RTL writes them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $arg(top) {*}[split $arg(files) ,]
synthesize -stages $arg(stages)
write_netlist $arg(out)
