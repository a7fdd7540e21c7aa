# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "insert_scan: the port scan_en drives no net"
}

# Collect the flops
# Synthesis maps every flop to DFFHQN, whose scan twin SDFH keeps its drive, its inverting output
# and its threshold flavour. Any other register has no twin here and stops the stage.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    error "insert_scan: [$inst getName] is a $master, which has no scan twin"
  }
}

# Replace each flop by its twin on the same nets
# The twin has two more pins, so it is made anew, joins the old instance's fence, and the old
# instance is removed.
foreach flop $flops {
  lassign $flop inst twin_name
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
  $twin rename $name
}

puts "insert_scan: [llength $flops] flops swapped for scan flops, enabled by scan_en"
