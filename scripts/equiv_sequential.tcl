# Sequential miter of two releases

foreach word $argv {
  set at [string first = $word]
  set arg([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {unit reference candidate compare masks folder} {
  if {![info exists arg($key)]} { error "equiv_sequential.tcl: missing argument $key=" }
}

proc names {args} {
  set found {}
  foreach line [split [yosys tee -q -s result.string select -list {*}$args] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend found [string range $line [string first / $line]+1 end] }
  }
  return $found
}

# Quote a name for a selection
# Selection patterns take brackets and backslashes as special, and a pattern that begins with $
# also matches every name that ends in it, so $5147 would select $memory\x$5147 as well.
proc pattern {name} {
  if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
  set name [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
  if {[string index $name 0] eq "\$"} { set name "\\$name" }
  return $name
}

# Dump the selected cells as a list of type, name, parameters and connections
proc cells_of {args} {
  set cells {}
  set cell ""
  foreach line [split [yosys tee -q -s result.string dump {*}$args] \n] {
    set tokens [regexp -all -inline {\S+} $line]
    switch -- [lindex $tokens 0] {
      cell {
        lassign [lrange $tokens 1 2] type cell
        set parameters {}
        set connections {}
      }
      parameter {
        set tokens [lsearch -all -inline -not -regexp $tokens {^(signed|real)$}]
        dict set parameters [string range [lindex $tokens 1] 1 end] [join [lrange $tokens 2 end]]
      }
      connect {
        dict set connections [string range [lindex $tokens 1] 1 end] [join [lrange $tokens 2 end]]
      }
      end {
        if {$cell ne ""} { lappend cells [list $type $cell $parameters $connections] }
        set cell ""
      }
    }
  }
  return $cells
}

proc refuse {message} {
  error "equiv_sequential.tcl: clock gate not in the expected form: $message"
}

# Replace each clock gate by an enable on the registers behind it
# The gate's latch is open while clk is low and holds while it is high, so the gated clock rises
# exactly at the rising edges of clk that follow a cycle with the latch input at 1. A register on
# the gated clock is therefore a register on clk enabled by that latch input. Every latch must
# have that form and drive only the AND with clk, whose output clocks only rising-edge registers.
# A gate is new when its instance path is not among the release's gates. The model release keeps
# every gate as an enable, open leaves out the enable of each new gate, and gated keeps them all
# and lists the registers behind new gates for the hold check.
proc gates_as_enables {module name model} {
  set clock_cone [names $module/w:clk %co*:-\[CLK,EN\]]
  set latches [cells_of $module/t:\$dlatch]

  # Index every cell port that reads a latch output or a gated clock
  set readers {}
  set cell_of {}
  foreach item [concat [cells_of $module/t:\$dlatch %co:+\[Q\] %co t:* %i] \
    [cells_of $module/t:\$dlatch %co:+\[Q\] %co t:\$and %i %co:+\[Y\] %co t:* %i]] {
    lassign $item type cell parameters connections
    if {[dict exists $cell_of $cell]} continue
    dict set cell_of $cell $item
    dict for {port signal} $connections {
      if {$port in {Y Q}} continue
      foreach wire [sig_wires $signal] { dict lappend readers $wire [list $cell $port] }
    }
  }

  set registers 0
  set new_gates {}
  yosys cd $module
  foreach latch $latches {
    lassign $latch type cell parameters connections
    if {[dict get $connections EN] ne "\\clk" || [dict get $parameters EN_POLARITY] ne "0"} {
      refuse "$cell is not open while clk is low"
    }
    set enable [dict get $connections D]
    set latched [dict get $connections Q]
    if {[regexp {\s} $enable]} { refuse "$cell has the input $enable" }
    if {[string trimleft $enable \\] in $clock_cone} { refuse "the input of $cell depends on clk" }
    if {[regexp {\s} $latched] || ![dict exists $readers $latched]} { refuse "$cell drives $latched" }

    set loads [dict get $readers $latched]
    if {[llength $loads] != 1} { refuse "$cell drives [llength $loads] cell ports" }
    set and [lindex $loads 0 0]
    lassign [dict get $cell_of $and] and_type - - and_connections
    if {$and_type ne "\$and"} { refuse "$cell drives $and" }
    set inputs [lsort [list [dict get $and_connections A] [dict get $and_connections B]]]
    if {$inputs ne [lsort [list "\\clk" $latched]]} { refuse "$and takes $inputs" }
    set gated [dict get $and_connections Y]
    if {[regexp {\s} $gated] || ![dict exists $readers $gated]} { refuse "$and drives $gated" }

    set clocked {}
    foreach load [dict get $readers $gated] {
      lassign $load register port
      lassign [dict get $cell_of $register] register_type - register_parameters register_connections
      if {$register_type ne "\$dff" || $port ne "CLK" || [dict get $register_connections CLK] ne $gated
        || [dict get $register_parameters CLK_POLARITY] ne "1"} {
        refuse "$gated reaches the port $port of $register_type $register"
      }
      lappend clocked $register
      dict set ::register_ports $register $register_connections
      dict set ::register_widths $register [dict get $register_parameters WIDTH]
    }

    # Tell a new gate from one that the release has
    set path $cell
    regexp {^\\(.*)\.enable_latched$} $latched -> path
    if {$model eq "release"} {
      lappend ::release_gates $path
      set new 0
    } else {
      set new [expr {$path ni $::release_gates}]
    }
    if {$new} { lappend new_gates $path }

    # Clock the registers from clk, with the latch input as their enable
    set keep [expr {!$new || $model ne "open"}]
    if {$keep} {
      yosys select -set gate_registers w:[pattern $gated] %co:+\[CLK\] t:\$dff %i
      yosys select -assert-count [llength $clocked] @gate_registers
      yosys setparam -set EN_POLARITY 1 @gate_registers
      yosys chtype -set \$dffe @gate_registers
    }
    foreach register $clocked {
      yosys connect -port $register CLK \\clk
      if {$keep} { yosys connect -port $register EN $enable }
      if {$new && $model eq "gated"} { lappend ::behind_new_gates [list $path $register $enable] }
    }
    set kind [expr {$model eq "release" ? "release" : $new ? "new" : "shared"}]
    yosys log "equiv_sequential: $name: $kind gate $path ($enable) clocks [llength $clocked] registers"
    incr registers [llength $clocked]
  }
  yosys cd ..
  if {$model ne "release"} {
    yosys log "equiv_sequential: $name: [llength $new_gates] gates new in the candidate:\
      [join $new_gates {, }]"
  }
  return $registers
}

# Find the registers that a new gate holds
# A register whose next value equals its own value whenever its gate's enable is low does the
# same at an edge that the gate takes away as at one that it passes, so it is not held. The bank
# words and read data, loaded only under chip enable, are of this kind. Each register is checked
# by a combinational SAT query on its next-value logic, in which every register output and every
# input is free, and one that is not proved counts as held.
proc find_held {module name} {
  array unset ::held
  set file [file join $::arg(folder) $name.hold_check.il]
  yosys write_rtlil $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines "module \\$module"]
  if {$start < 0} { error "equiv_sequential.tcl: no module $module in $file" }
  set stop [lsearch -exact -start $start $lines end]

  # Add a check of each register, proved when its mux output equals its own value
  set wires {}
  set checks {}
  set gates {}
  set index 0
  foreach item $::behind_new_gates {
    lassign $item path register enable
    if {$path ni $gates} { lappend gates $path }
    set ports [dict get $::register_ports $register]
    set next [dict get $ports D]
    set value [dict get $ports Q]
    set width [dict get $::register_widths $register]
    set logic "\$hold_logic\$[incr index]"
    set check "\$hold_check\$$index"
    lappend wires "  wire width $width $logic\$picked" "  wire $logic\$same" "  wire $logic\$proved"
    lappend checks "  cell \$mux $logic\$mux" "    parameter \\WIDTH $width" "    connect \\A $next" \
      "    connect \\B $value" "    connect \\S $enable" "    connect \\Y $logic\$picked" "  end"
    lappend checks "  cell \$eq $logic\$eq" "    parameter \\A_SIGNED 0" "    parameter \\B_SIGNED 0" \
      "    parameter \\A_WIDTH $width" "    parameter \\B_WIDTH $width" "    parameter \\Y_WIDTH 1" \
      "    connect \\A $logic\$picked" "    connect \\B $value" "    connect \\Y $logic\$same" "  end"
    lappend checks "  cell \$equiv $check" "    connect \\A $logic\$same" "    connect \\B 1'1" \
      "    connect \\Y $logic\$proved" "  end"
    set register_of($check) $item
  }
  set channel [open $file w]
  puts $channel [join [concat [lrange $lines 0 $stop-1] $wires $checks [lrange $lines $stop end]] \n]
  close $channel

  # Prove the checks
  yosys design -push
  yosys read_rtlil $file
  yosys equiv_simple -nogroup $module/t:\$equiv
  set results [cells_of $module/t:\$equiv]
  yosys design -pop

  # Count the held registers of each gate
  foreach path $gates {
    set count($path) 0
  }
  foreach result $results {
    lassign $result type check parameters connections
    if {[dict get $connections A] ne [dict get $connections B]} {
      lassign $register_of($check) path register
      set ::held($register) 1
      incr count($path)
    }
  }
  foreach path $gates {
    set total [llength [lsearch -all -index 0 -exact $::behind_new_gates $path]]
    yosys log "equiv_sequential: $name: new gate $path holds $count($path) of its $total registers"
  }
  if {[llength $results] != $index} {
    error "equiv_sequential.tcl: $index register checks, [llength $results] read back"
  }
}

# Elaborate one side with scan_en at 0
proc read_side {unit list name model} {
  set channel [open $list]
  set files [split [string trim [read $channel]] \n]
  close $channel
  yosys read_slang --threads 1 --ignore-assertions --top $unit {*}$files
  yosys hierarchy -top $unit
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys opt_expr -mux_undef
  yosys setundef -zero -init
  yosys opt_clean
  if {[llength [names $unit/w:scan_en]] > 0} {
    yosys delete -port $unit/w:scan_en
    yosys cd $unit
    yosys connect -set scan_en 1'b0
    yosys cd ..
  }
  set ::register_ports {}
  set ::register_widths {}
  set ::behind_new_gates {}
  set registers [gates_as_enables $unit $name $model]
  if {$model eq "gated"} { find_held $unit $name }
  yosys opt_clean
  yosys select -assert-none $unit/t:\$dlatch $unit/t:\$adff $unit/t:\$aldff $unit/t:\$dffsr \
    $unit/t:\$sr $unit/t:\$mem* %u %u %u %u %u
  yosys select -assert-none $unit/t:\$dff $unit/t:\$dffe %u $unit/w:clk %co:+\[CLK\] %d
  yosys log "equiv_sequential: $name: [llength [names $unit/t:\$dff $unit/t:\$dffe %u]] register\
    cells, $registers behind clock gates"
  yosys rename $unit $name
  yosys design -stash $name
}

# Write the current design as an AIG from the zero state
proc write_aig {top name} {
  yosys opt_clean
  yosys select -assert-none $top/t:\$dff $top/t:\$dffe %u $top/w:clk %co:+\[CLK\] %d
  yosys setundef -undriven -zero -init

  yosys write_rtlil [file join $::arg(folder) $name.il]
  yosys opt -fast -nodffe -nosdff
  yosys techmap
  yosys opt -fast -nodffe -nosdff
  yosys dffunmap
  yosys aigmap
  yosys opt_clean
  yosys tee -q -o [file join $::arg(folder) $name.stat] stat
  yosys write_aiger -zinit -map [file join $::arg(folder) $name.map] \
    [file join $::arg(folder) $name.aig]
}

# Compare two sides
proc write_miter {reference candidate name compare} {
  yosys design -reset
  yosys design -copy-from $reference -as reference $reference
  yosys design -copy-from $candidate -as candidate $candidate
  if {$compare eq "all"} {
    yosys miter -equiv -flatten reference candidate equiv_miter
    yosys hierarchy -top equiv_miter
    yosys cd equiv_miter
    yosys rename in_clk clk
    yosys cd ..
  } else {
    yosys read_verilog $compare
    yosys hierarchy -top equiv_miter
    yosys flatten
  }
  write_aig equiv_miter $name
}

# Taint model of one side
# The candidate runs with its gates as enables, and every signal bit gets a taint bit. A register
# held by a new gate takes taint 1 after each cycle with its gate closed. Every other register
# takes the taint of the value that it loads or keeps, ORed with the taint of its enable. That
# covers a register behind a gate that the release has, since the model open keeps that gate as
# an enable too, and one behind a new gate that keeps its own value whenever the gate is closed
# (find_held). Word-level cells taint all output bits with the OR of all input taints, bitwise
# cells OR the taints bit by bit, and a mux passes the taint of the input that its select picks,
# ORed with the taint of the select.
# From the common zero state, a signal of taint 0 therefore has the value that it has in the same
# cycle of the candidate with every new gate open: a held register that release 1.0 would have
# loaded is tainted, and an untainted select picks the same input in both runs. A compared output
# that is never tainted thus equals that run's, which the model open proves equal to release 1.0's.

proc taint_of {token} {
  if {[string index $token 0] eq "\\"} { return "\\taint.[string range $token 1 end]" }
  if {[string index $token 0] eq "\$"} { return "\$taint$token" }
  if {$token eq "\{" || $token eq "\}" || [string index $token 0] eq "\["} { return $token }
  if {[regexp {^(\d+)'[01xzm-]*$} $token -> width]} { return "$width'[string repeat 0 $width]" }
  if {[regexp {^-?\d+$} $token]} { return "32'[string repeat 0 32]" }
  error "equiv_sequential.tcl: cannot read the signal token $token"
}

proc taint_sig {signal} {
  return [join [lmap token [regexp -all -inline {\S+} $signal] { taint_of $token }]]
}

proc sig_wires {signal} {
  return [lsearch -all -inline -regexp [regexp -all -inline {\S+} $signal] {^[\\$]}]
}

proc sig_width {signal} {
  set tokens [regexp -all -inline {\S+} $signal]
  set width 0
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "\{" || $token eq "\}"} continue
    if {[regexp {^[\\$]} $token]} {
      if {[regexp {^\[(\d+)(?::(\d+))?\]$} [lindex $tokens $i+1] -> high low]} {
        if {$low eq ""} { set low $high }
        incr width [expr {abs($high - $low) + 1}]
        incr i
      } else {
        incr width $::wire_width($token)
      }
    } elseif {[regexp {^(\d+)'} $token -> bits]} {
      incr width $bits
    } elseif {[regexp {^-?\d+$} $token]} {
      incr width 32
    } else {
      error "equiv_sequential.tcl: cannot read the signal token $token"
    }
  }
  return $width
}

# Split a module-level connection into its two signals
proc split_connection {text} {
  set tokens [regexp -all -inline {\S+} $text]
  set i 0
  if {[lindex $tokens 0] eq "\{"} {
    set i [lsearch -exact $tokens "\}"]
  } elseif {[string index [lindex $tokens 1] 0] eq "\["} {
    set i 1
  }
  return [list [join [lrange $tokens 0 $i]] [join [lrange $tokens $i+1 end]]]
}

proc taint_wire {width} {
  set name "\$taint_logic\$[incr ::taint_count]"
  lappend ::taint_text "  wire width $width $name"
  set ::wire_width($name) $width
  return $name
}

proc taint_cell {type parameters connections} {
  lappend ::taint_text "  cell $type \$taint_logic\$[incr ::taint_count]"
  foreach {key value} $parameters { lappend ::taint_text "    parameter \\$key $value" }
  foreach {key value} $connections { lappend ::taint_text "    connect \\$key $value" }
  lappend ::taint_text "  end"
}

proc repeat_bit {bit width} {
  if {$width == 1} { return $bit }
  return "\{ [string repeat "$bit " $width]\}"
}

# OR of every bit of a signal, as one bit
proc taint_any {signal} {
  set width [sig_width $signal]
  set bit [taint_wire 1]
  taint_cell \$reduce_or [list A_SIGNED 0 A_WIDTH $width Y_WIDTH 1] [list A $signal Y $bit]
  return $bit
}

proc taint_or {first second width} {
  set result [taint_wire $width]
  taint_cell \$or [list A_SIGNED 0 B_SIGNED 0 A_WIDTH $width B_WIDTH $width Y_WIDTH $width] \
    [list A $first B $second Y $result]
  return $result
}

# Emit the taint logic of one cell
proc taint_cell_of {type name parameters connections held} {
  set output_ports {Y Q X CO}
  array set port $connections
  array set parameter $parameters
  set word_cells {
    $add $sub $mul $div $mod $divfloor $modfloor $pow $neg $shl $shr $sshl $sshr $shift $shiftx
    $eq $ne $eqx $nex $lt $le $gt $ge $logic_not $logic_and $logic_or $reduce_and $reduce_or
    $reduce_xor $reduce_xnor $reduce_bool $alu $lcu $macc $fa $demux $bwmux $bweqx
  }
  set concrete_select 1
  if {[info exists port(S)]} {
    foreach wire [sig_wires $port(S)] {
      if {[info exists ::datapath($wire)]} { set concrete_select 0 }
    }
  }

  switch -- $type {
    $scopeinfo {
      return
    }
    $dff {
      taint_cell \$dff [list WIDTH $parameter(WIDTH) CLK_POLARITY $parameter(CLK_POLARITY)] \
        [list CLK $port(CLK) D [taint_sig $port(D)] Q [taint_sig $port(Q)]]
    }
    $dffe {
      set width $parameter(WIDTH)
      if {$held} {
        set hold [repeat_bit 1'1 $width]
      } else {
        set hold [taint_sig $port(Q)]
      }
      set load [taint_sig $port(D)]
      if {!$parameter(EN_POLARITY)} { lassign [list $load $hold] hold load }
      lappend ::concrete_used {*}[sig_wires $port(EN)]
      set next [taint_wire $width]
      taint_cell \$mux [list WIDTH $width] [list A $hold B $load S $port(EN) Y $next]
      set next [taint_or $next [repeat_bit [taint_any [taint_sig $port(EN)]] $width] $width]
      taint_cell \$dff [list WIDTH $width CLK_POLARITY $parameter(CLK_POLARITY)] \
        [list CLK $port(CLK) D $next Q [taint_sig $port(Q)]]
    }
    $not - $pos {
      taint_cell \$pos [list A_SIGNED $parameter(A_SIGNED) A_WIDTH $parameter(A_WIDTH) \
        Y_WIDTH $parameter(Y_WIDTH)] [list A [taint_sig $port(A)] Y [taint_sig $port(Y)]]
    }
    $and - $or - $xor - $xnor {
      taint_cell \$or [list A_SIGNED $parameter(A_SIGNED) B_SIGNED $parameter(B_SIGNED) \
        A_WIDTH $parameter(A_WIDTH) B_WIDTH $parameter(B_WIDTH) Y_WIDTH $parameter(Y_WIDTH)] \
        [list A [taint_sig $port(A)] B [taint_sig $port(B)] Y [taint_sig $port(Y)]]
    }
    $mux - $pmux - $bmux {
      set width $parameter(WIDTH)
      set select [repeat_bit [taint_any [taint_sig $port(S)]] $width]
      set data [taint_sig $port(A)]
      if {[info exists port(B)]} { append data " [taint_sig $port(B)]" }
      if {$concrete_select} {
        lappend ::concrete_used {*}[sig_wires $port(S)]
        set picked [taint_wire $width]
        set cell_ports [list A [taint_sig $port(A)] S $port(S) Y $picked]
        if {[info exists port(B)]} { lappend cell_ports B [taint_sig $port(B)] }
        taint_cell $type $parameters $cell_ports
      } else {
        set picked [repeat_bit [taint_any "\{ $data \}"] $width]
      }
      taint_cell \$or [list A_SIGNED 0 B_SIGNED 0 A_WIDTH $width B_WIDTH $width Y_WIDTH $width] \
        [list A $picked B $select Y [taint_sig $port(Y)]]
    }
    default {
      if {$type ni $word_cells} {
        error "equiv_sequential.tcl: no taint rule for $type cell $name"
      }
      set inputs {}
      foreach {key value} $connections {
        if {$key ni $output_ports} { append inputs " [taint_sig $value]" }
      }
      set bit [taint_any "\{$inputs \}"]
      foreach {key value} $connections {
        if {$key in $output_ports} {
          lappend ::taint_text "  connect [taint_sig $value] [repeat_bit $bit [sig_width $value]]"
        }
      }
    }
  }
}

proc write_taint {candidate name} {
  yosys design -reset
  yosys design -copy-from $candidate -as $candidate $candidate
  yosys opt_clean
  set concrete_file [file join $::arg(folder) $name.concrete.il]
  array unset ::wire_width
  set ::taint_wires {}
  yosys write_rtlil $concrete_file

  # Read the concrete module
  set channel [open $concrete_file]
  set lines [split [read $channel] \n]
  close $channel
  set module_text {}
  set cells {}
  set connections {}
  set outputs {}
  set inputs {}
  set last_port 0
  set cell ""
  foreach line $lines {
    set tokens [regexp -all -inline {\S+} $line]
    set keyword [lindex $tokens 0]
    if {$cell ne ""} {
      switch -- $keyword {
        parameter {
          set tokens [lsearch -all -inline -not -regexp $tokens {^(signed|real)$}]
          lappend cell_parameters [string range [lindex $tokens 1] 1 end] [join [lrange $tokens 2 end]]
        }
        connect { lappend cell_connections [string range [lindex $tokens 1] 1 end] \
          [join [lrange $tokens 2 end]] }
        end {
          lappend cells [list $cell_type $cell $cell_parameters $cell_connections $cell_held]
          set cell ""
        }
        default { error "equiv_sequential.tcl: cannot read the cell line $line" }
      }
      lappend module_text $line
      continue
    }
    switch -- $keyword {
      module {
        set line "module \\equiv_taint"
      }
      wire {
        set wire [lindex $tokens end]
        if {[string match "\\\\taint.*" $wire] || [string match "\$taint*" $wire]} {
          error "equiv_sequential.tcl: the wire $wire takes a taint name"
        }
        set ::wire_width($wire) 1
        set declaration {}
        set kept {}
        for {set i 1} {$i < [llength $tokens] - 1} {incr i} {
          set option [lindex $tokens $i]
          switch -- $option {
            width - offset {
              lappend declaration $option [lindex $tokens [incr i]]
              lappend kept $option [lindex $tokens $i]
              if {$option eq "width"} { set ::wire_width($wire) [lindex $tokens $i] }
            }
            upto - signed {
              lappend declaration $option
              lappend kept $option
            }
            input {
              lappend kept $option [lindex $tokens [incr i]]
              set last_port [expr {max($last_port, [lindex $tokens $i])}]
              lappend inputs $wire
            }
            output {
              incr i
              set last_port [expr {max($last_port, [lindex $tokens $i])}]
              lappend outputs $wire
            }
            default { error "equiv_sequential.tcl: cannot read the wire line $line" }
          }
        }
        set line "  wire [join $kept] $wire"
        set ::wire_width([taint_of $wire]) $::wire_width($wire)
        lappend ::taint_wires "  wire [join $declaration] [taint_of $wire]"
      }
      cell {
        set cell_type [lindex $tokens 1]
        set cell [lindex $tokens 2]
        set cell_parameters {}
        set cell_connections {}
        set cell_held [info exists ::held($cell)]
      }
      connect {
        lappend connections [split_connection [join [lrange $tokens 1 end]]]
      }
      process - memory - switch {
        error "equiv_sequential.tcl: cannot take the line $line"
      }
    }
    if {$keyword ne "end" || [string index $line 0] ne "e"} { lappend module_text $line }
  }

  # Find the datapath, every wire that a register behind a gate reaches
  # A mux whose select lies there passes the OR of all its input taints, so that the proof needs
  # no concrete value of the datapath.
  set start {}
  foreach item $cells {
    lassign $item type cell parameters ports held
    set sources {}
    set sinks {}
    foreach {key value} $ports {
      if {$key in {Y Q X CO}} { lappend sinks {*}[sig_wires $value] } \
        else { lappend sources {*}[sig_wires $value] }
    }
    foreach wire $sources { lappend fanout($wire) {*}$sinks }
    if {$held} { lappend start {*}[sig_wires [dict get $ports Q]] }
  }
  foreach pair $connections {
    foreach wire [sig_wires [lindex $pair 1]] { lappend fanout($wire) {*}[sig_wires [lindex $pair 0]] }
  }
  array unset ::datapath
  set queue [lsort -unique $start]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set wire [lindex $queue $i]
    if {[info exists ::datapath($wire)]} continue
    set ::datapath($wire) 1
    if {[info exists fanout($wire)]} { lappend queue {*}$fanout($wire) }
  }
  yosys log "equiv_sequential: $name: [llength $start] wires behind clock gates,\
    [array size ::datapath] wires in the datapath"

  # Build the taint logic
  set ::concrete_used {}
  set ::taint_text {}
  set ::taint_count 0
  foreach wire $inputs {
    lappend ::taint_text "  connect [taint_of $wire] [taint_of "$::wire_width($wire)'0"]"
  }
  foreach pair $connections {
    lappend ::taint_text "  connect [taint_sig [lindex $pair 0]] [taint_sig [lindex $pair 1]]"
  }
  foreach item $cells {
    lassign $item type cell parameters ports held
    taint_cell_of $type $cell $parameters $ports $held
  }

  # Flag a taint on a compared output
  array set mask {}
  if {$::arg(masks) ne "none"} {
    foreach pair [split $::arg(masks) ,] {
      lassign [split $pair :] output valid
      if {"\\$output" ni $outputs || "\\$valid" ni $outputs} {
        error "equiv_sequential.tcl: no output $output or $valid"
      }
      set mask(\\$output) \\$valid
      lappend ::concrete_used \\$valid
    }
  }
  set flags {}
  foreach wire $outputs {
    set flag [taint_any [taint_of $wire]]
    if {[info exists mask($wire)]} {
      set masked [taint_wire 1]
      taint_cell \$and {A_SIGNED 0 B_SIGNED 0 A_WIDTH 1 B_WIDTH 1 Y_WIDTH 1} \
        [list A $flag B $mask($wire) Y $masked]
      set flag $masked
    }
    lappend flags $flag
  }
  lappend ::taint_text "  wire output [expr {$last_port + 1}] \\taint_reached"
  taint_cell \$reduce_or [list A_SIGNED 0 A_WIDTH [llength $flags] Y_WIDTH 1] \
    [list A "\{ [join $flags] \}" Y \\taint_reached]
  yosys log "equiv_sequential: $name: [llength $outputs] outputs, [array size mask] of them\
    compared only under their valid"

  # List the inputs that the taint logic reads through concrete signals
  foreach item $cells {
    lassign $item type cell parameters ports held
    set sources {}
    set sinks {}
    foreach {key value} $ports {
      if {$key in {Y Q X CO}} { lappend sinks {*}[sig_wires $value] } \
        elseif {$key ne "CLK"} { lappend sources {*}[sig_wires $value] }
    }
    foreach wire $sinks { lappend fanin($wire) {*}$sources }
  }
  foreach pair $connections {
    foreach wire [sig_wires [lindex $pair 0]] { lappend fanin($wire) {*}[sig_wires [lindex $pair 1]] }
  }
  set queue [lsort -unique $::concrete_used]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set wire [lindex $queue $i]
    if {[info exists reached($wire)]} continue
    set reached($wire) 1
    if {[info exists fanin($wire)]} { lappend queue {*}$fanin($wire) }
  }
  set control [lmap wire $inputs { if {![info exists reached($wire)]} continue; string range $wire 1 end }]
  set channel [open [file join $::arg(folder) $name.control] w]
  puts $channel [join $control \n]
  close $channel
  yosys log "equiv_sequential: $name: control inputs [join $control {, }]"

  set model_file [file join $::arg(folder) $name.source.il]
  set channel [open $model_file w]
  puts $channel [join $module_text \n]
  puts $channel [join $::taint_wires \n]
  puts $channel [join $::taint_text \n]
  puts $channel end
  close $channel
  unset ::taint_wires

  yosys design -reset
  yosys read_rtlil $model_file
  yosys hierarchy -top equiv_taint
  yosys check -assert
  write_aig equiv_taint $name
}

# Drive the gated miter's control inputs from a taint counterexample
# Only the inputs that the taint model reads are taken from the counterexample. The others stay
# free, so that the search picks the data that show a difference.
proc write_replay {cex} {
  set channel [open [file join $::arg(folder) taint.control]]
  set control [split [string trim [read $channel]] \n]
  close $channel
  set channel [open [file join $::arg(folder) taint.map]]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "input"} { set input([lindex $line 1]) [lrange $line 2 3] }
  }
  close $channel
  set channel [open $cex]
  set length 0
  foreach line [split [read $channel] \n] {
    regexp {^# COUNTEREXAMPLE LENGTH: (\d+)} $line -> length
    if {[regexp {^pi0*(\d+)@(\d+)=([01])$} $line -> index frame value]} {
      lassign $input($index) bit port
      set given($port,$bit,$frame) $value
    }
  }
  close $channel
  if {$length < 1 || $length > 255} { error "equiv_sequential.tcl: no counterexample in $cex" }

  yosys design -reset
  yosys read_rtlil [file join $::arg(folder) gated.il]
  set ports {}
  set fixed {}
  set free {}
  set channel [open [file join $::arg(folder) gated.il]]
  foreach line [split [read $channel] \n] {
    if {![regexp {^ *wire (.*)input \d+ \\(\S+)$} $line -> options port]} continue
    set width 1
    regexp {width (\d+)} $options -> width
    if {$port eq "clk"} continue
    set name $port
    if {$port ni $control && [string range $port 0 2] eq "in_"} { set name [string range $port 3 end] }
    if {$name in $control} { lappend fixed $port $name $width } else { lappend free $port $width }
  }
  close $channel
  if {[llength $fixed] / 3 != [llength $control]} {
    error "equiv_sequential.tcl: the gated miter lacks some of the inputs $control"
  }

  set text "module equiv_replay (\n  input clk,\n"
  foreach {port width} $free { append text "  input \[[expr {$width - 1}]:0\] $port,\n" }
  append text "  output trigger\n);\n\n  reg \[7:0\] cycle = 8'd0;\n"
  append text "  always @(posedge clk) if (cycle != 8'd255) cycle <= cycle + 8'd1;\n"
  set connections {}
  foreach {port name width} $fixed {
    append text "  wire \[[expr {$width - 1}]:0\] $port;\n"
    for {set bit 0} {$bit < $width} {incr bit} {
      set sequence {}
      for {set frame 255} {$frame >= 0} {incr frame -1} {
        if {[info exists given($name,$bit,$frame)]} { append sequence $given($name,$bit,$frame) } \
          else { append sequence 0 }
      }
      append text "  assign $port\[$bit\] = 256'b$sequence >> cycle;\n"
    }
  }
  foreach {port width} $free { lappend connections ".$port ($port)" }
  foreach {port name width} $fixed { lappend connections ".$port ($port)" }
  append text "  equiv_miter u_miter (.clk (clk), [join $connections {, }], .trigger (trigger));\n"
  append text "endmodule\n"
  set source [file join $::arg(folder) replay.v]
  set channel [open $source w]
  puts -nonewline $channel $text
  close $channel
  yosys read_verilog $source
  yosys hierarchy -top equiv_replay
  yosys flatten
  yosys proc
  yosys log "equiv_sequential: replay: [llength $control] control inputs from $length cycles of $cex"
  write_aig equiv_replay replay
}

if {[info exists arg(replay)]} {
  write_replay $arg(replay)
} else {
  set release_gates {}
  read_side $arg(unit) $arg(reference) reference release
  read_side $arg(unit) $arg(candidate) candidate_open open
  read_side $arg(unit) $arg(candidate) candidate_gated gated

  # Drop each side once its last model is written, to keep the slice's models within memory
  write_miter reference candidate_open open all
  yosys design -delete candidate_open
  write_miter reference candidate_gated gated $arg(compare)
  yosys design -delete reference
  write_taint candidate_gated taint
}
