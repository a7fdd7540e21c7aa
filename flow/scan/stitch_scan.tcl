# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the chains of each clock
# SCAN_CHAINS lists clock:chain,chain,... and each chain index names a pair of scan_in and
# scan_out bits. A clock's flops are shared out over its own chains only, so no chain mixes clocks.
set chain_plan {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indices
  dict set chain_plan $clock [split $indices ,]
}

# Find the scan flops of each clock
set flop_clock {}
dict for {clock indices} $chain_plan {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $flop_clock $inst]} {
      error "stitch_scan: [$inst getName] is clocked by both [dict get $flop_clock $inst] and $clock"
    }
    dict set flop_clock $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $flop_clock $inst]} {
    error "stitch_scan: [$inst getName] has none of the clocks $::env(SCAN_CHAINS)"
  }
}

# Find the synchronizers' first stages
# A chain must not end on a first stage, and no first stage may drive another flop's scan input,
# so each second stage follows its own first stage in the chain.
set second_stage {}
foreach inst [dict keys $flop_clock] {
  set name [$inst getName]
  if {[regexp {^(.*sync.*)stage1(.*)$} $name -> head tail]} {
    set partner [$block findInst ${head}stage2$tail]
    if {$partner eq "NULL"} {
      error "stitch_scan: no second stage beside $name"
    }
    dict set second_stage $inst $partner
  }
}
set followers [dict values $second_stage]

# Order flops by place
# Each chain takes a vertical slab of its clock's flops, in columns walked up and down in turn
# from the corner of the slab nearest its scan input. Columns are twice the mean flop spacing of
# the slab wide, and an even number of them ends the chain on the side where it began.
proc order_by_place {flops port_x port_y dbu} {
  set places {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend places [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
  }
  set places [lsort -real -index 0 $places]
  set left [lindex $places 0 0]
  set right [lindex $places end 0]
  set ys [lsort -real [lmap place $places { lindex $place 1 }]]
  set spread [expr {max(1.0, ($right - $left) * ([lindex $ys end] - [lindex $ys 0]))}]
  set column_width [expr {2.0 * sqrt($spread / [llength $places])}]
  set columns [expr {max(2, 2 * int(round(($right - $left) / $column_width / 2.0)))}]
  set width [expr {max(1e-3, ($right - $left) / $columns)}]
  set start_north [expr {abs($port_y - [lindex $ys end]) < abs($port_y - [lindex $ys 0])}]
  set sequence [lsearch -all [lrepeat $columns x] x]
  if {abs($port_x - $right) < abs($port_x - $left)} {
    set sequence [lreverse $sequence]
  }
  set order {}
  foreach column $sequence step [lsearch -all [lrepeat $columns x] x] {
    set members [lmap place $places {
      set index [expr {min($columns - 1, int(([lindex $place 0] - $left) / $width))}]
      if {$index != $column} continue
      set place
    }]
    set downward [expr {($step % 2 == 0) == $start_north}]
    set members [lsort -real -index 1 [expr {$downward ? "-decreasing" : "-increasing"}] $members]
    lappend order {*}[lmap place $members { lindex $place 2 }]
  }

  # Keep each clock branch's flops together, in place order, where the walk first meets them
  # Flops on different clock gates see the gates' skew against each other, and a chain that
  # crossed between branches at every step needed a hold buffer at one crossing in three.
  if {$::env(SCAN_ORDER) ne "branch"} {
    return $order
  }
  set branches {}
  foreach inst $order {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set grouped {}
  foreach inst $order {
    set branch [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $branches $branch]} continue
    lappend grouped {*}[dict get $branches $branch]
    dict unset branches $branch
  }
  return $grouped
}

# Find the net of a port or of a flop's output, making one if there is none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch_scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# Build each chain
dict for {clock indices} $chain_plan {
  set flops [lmap inst [dict keys [dict filter $flop_clock value $clock]] {
    if {$inst in $followers} continue
    set inst
  }]
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set chain_count [llength $indices]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]

  foreach index $indices {
    set slab [lrange $flops 0 $per_chain-1]
    set flops [lrange $flops $per_chain end]

    set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set port_x [expr {double([$port_box xMin]) / $dbu}]
    set port_y [expr {double([$port_box yMin]) / $dbu}]
    set order {}
    foreach inst [order_by_place $slab $port_x $port_y $dbu] {
      lappend order $inst
      if {[dict exists $second_stage $inst]} {
        lappend order [dict get $second_stage $inst]
      }
    }
    if {![llength $order]} {
      error "stitch_scan: chain $index of $clock has no flops"
    }

    # Thread the scan input through the chain
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    # Drive scan_out from the last flop
    # Synthesis ties the output low, mostly through a port buffer, which is kept and given the
    # chain's end as its input. The tie cell goes once nothing else reads it.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set port [$bterm getNet]
    set driver NULL
    if {$port ne "NULL"} {
      foreach pin [$port getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      set tied [[$driver findITerm A] getNet]
      [$driver findITerm A] connect $previous
    } else {
      set tied $port
      $bterm disconnect
      $bterm connect $previous
    }
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    puts "stitch_scan: chain $index ($clock) holds [llength $order] flops"
  }
}
