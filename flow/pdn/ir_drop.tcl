# Static drop of a level's grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/place/views.tcl
read_db $::env(RESULTS_DIR)/3_place_detail.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set supply 0.63

# Give M8 and M9 the resistance of the extraction rules
# The kit's setup leaves these supply-only layers without one, which stops the analysis. No
# signal runs there, so their capacitance is a token value.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Price the cells at 10% activity, each bank at 2.5 mW and each slice at its own figure
# The banks' figure is the specification's for IR analysis. The activity stands in for the
# workload until its activity is read.
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0025 }
    bci_slice { set_pdnsim_inst_power -inst [$inst getName] -power $::env(SLICE_POWER) }
  }
}
set reports $::env(REPORTS_DIR)
file mkdir $reports
report_power > $reports/3_place_power.rpt

# Feed each net where its parent or the package does
# The slice is fed along its M6 pins, every 2 um. The top is fed from bumps on M9 in a
# checkerboard of 50 um with pads of 16 um, an assumption until the package's bump map exists.
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources $reports/3_place_$net.vsrc
  set file [open $sources w]
  set pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6" || [$box getDX] < 4000} continue
        for {set x [expr {[$box xMin] + 1000}]} {$x < [$box xMax]} {incr x 2000} {
          puts $file [format "%.3f, %.3f, 0.2, %.3f" [expr {$x / 1000.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2000.0}] $volts]
          incr pins
        }
      }
    }
  }
  if {!$pins} {
    set die [$block getDieArea]
    set parity [expr {$net eq "VDD" ? 0 : 1}]
    for {set column 0} {25 + 50 * $column < [$die xMax] / 1000.0} {incr column} {
      for {set row 0} {25 + 50 * $row < [$die yMax] / 1000.0} {incr row} {
        if {($column + $row) % 2 != $parity} continue
        puts $file "[expr {25 + 50 * $column}], [expr {25 + 50 * $row}], 16, $volts"
      }
    }
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources -voltage_file $reports/3_place_$net.voltage.csv
}
