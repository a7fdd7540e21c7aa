# Output removal for equivalence

if {[llength $argv] < 4} {
  puts stderr "usage: tclsh strip_outputs.tcl IN OUT TOP PORT.."
  exit 2
}
lassign $argv source target top
set ports [lrange $argv 3 end]

set handle [open $source]
set text [read $handle]
close $handle

# Find the top module
if {![regexp -indices "\nmodule\\s+\\\\?[string map {$ \\$} $top]\\s*\\(" $text header]} {
  puts stderr "strip_outputs: no module $top in $source"
  exit 1
}
set start [lindex $header 0]
set end [string first "\nendmodule" $text $start]
set body [string range $text $start $end]

# Turn each port into an inner wire
foreach port $ports {
  set before $body
  regsub -all "(\[(,\]\\s*)$port\\s*,\\s*" $body {\1} body
  regsub -all ",\\s*$port\\s*\\)" $body ")" body
  regsub -all "\n(\\s*)output(\\s+\[^;\]*?\\s)$port\\s*;" $body "\n\\1wire\\2$port;" body
  regsub -all "\n(\\s*)output\\s+$port\\s*;" $body "\n\\1wire $port;" body
  if {$body eq $before} {
    puts stderr "strip_outputs: no output $port in module $top"
    exit 1
  }
  puts "strip_outputs: $port of $top is now an inner wire"
}

set handle [open $target w]
puts -nonewline $handle [string range $text 0 $start-1]$body[string range $text $end+1 end]
close $handle
