# Goldeye-BCI top constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "goldeye_bci.sdc: unknown mode $mode" }

# Pick the corner
# Sign-off names the corner of each session. The flow loads its corners in one session and takes
# the slow corner's limits.
set timing_corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} { set timing_corner $::env(SIGNOFF_CORNER) }
if {[info exists ::SIGNOFF_CORNER]} { set timing_corner $::SIGNOFF_CORNER }
if {$timing_corner ni {SS TT FF}} { error "goldeye_bci.sdc: unknown corner $timing_corner" }

# Clocks
if {$mode eq "func"} {
  set clk_period 943
  set reg_clk_period 5000
} else {
  set clk_period 10000
  set reg_clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Clock slew
# The limit is 60 ps at the typical corner. From typical, a clock pin's slew grows 1.13 to 1.46
# times at SS (long leaf wires least) and falls to at most 0.96 times at FF, so a tree within
# 68 ps at SS is within 60 ps at typical.
set clock_slew_limit [dict get {SS 68 TT 60 FF 57} $timing_corner]
set_max_transition -clock_path $clock_slew_limit [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
if {$mode eq "func"} {
  # Hold scan_en at 0 in func, so that the mode times the functional paths of every scan flop and
  # clock gate. Shift leaves it free and times its change between the shift and capture edges.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Port margins of the layout flow
# The flow repairs the port paths against budgets tightened by PORT_SETUP_MARGIN and
# PORT_HOLD_MARGIN (ps), so that sign-off, whose tree and wires differ from the flow's estimates
# by a few ps, still finds the port goals of the specification. Sign-off and the hand-off
# constraints leave both at zero.
set port_setup_margin 0
set port_hold_margin 0
if {[info exists ::env(PORT_SETUP_MARGIN)] && $::env(PORT_SETUP_MARGIN) ne ""} {
  set port_setup_margin $::env(PORT_SETUP_MARGIN)
}
if {[info exists ::env(PORT_HOLD_MARGIN)] && $::env(PORT_HOLD_MARGIN) ne ""} {
  set port_hold_margin $::env(PORT_HOLD_MARGIN)
}

proc port_budget {outside budget inputs outputs} {
  global port_setup_margin port_hold_margin
  set late [expr {$budget + $port_setup_margin}]
  set early [expr {-$port_hold_margin}]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $late $inputs
    set_input_delay {*}$outside -min $early $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $late $outputs
    set_output_delay {*}$outside -min $early $outputs
  }
}

if {$mode eq "func"} {
  set quad_budget 424
  set setup_budget 377
  set vary_budget 613
  set result_budget 472
  set reg_budget [expr {0.5 * $reg_clk_period}]
  set scan_budget [expr {0.3 * $clk_period}]
  set reg_scan_budget [expr {0.3 * $reg_clk_period}]
} else {
  set quad_budget [expr {0.3 * $clk_period}]
  set setup_budget $quad_budget
  set vary_budget $quad_budget
  set result_budget $quad_budget
  set reg_budget [expr {0.3 * $reg_clk_period}]
  set scan_budget $quad_budget
  set reg_scan_budget $reg_budget
}

# Quad intake, west edge
port_budget $clk_outside $quad_budget [get_ports {quad_valid quad_data[*]}] [get_ports quad_ready]

# Setup stream, west edge
port_budget $clk_outside $setup_budget [get_ports {setup_valid setup_data[*]}] [get_ports setup_ready]

# Varying requests and quad announcements, east edge
port_budget $clk_outside $vary_budget [get_ports {vary0_valid vary0_data[*] vary1_valid vary1_data[*]}] \
  [get_ports {vary0_ready vary1_ready vary_handle_valid vary_handle[*]}]

# Result ports, east edge
port_budget $clk_outside $result_budget {} [get_ports {result0_* result1_*}]

# Register port, south edge
port_budget $reg_outside $reg_budget [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] \
  [get_ports {reg_ack reg_rdata[*]}]

# Scan ports, chain 19 on reg_clk and every other chain on clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
port_budget $clk_outside $scan_budget [get_ports $clk_scan_in] [get_ports $clk_scan_out]
port_budget $reg_outside $reg_scan_budget [get_ports {scan_in[19]}] [get_ports {scan_out[19]}]

# Scan enable on both clocks, after the falling edges in shift
# In shift, scan_en changes within its budget after the falling edge of clk and reg_clk, which the
# tester runs in phase, and settles before the next rising edge. No change then lies next to a
# shift or capture edge, which the slices' own constraints need for their hold checks at scan_en.
set scan_enable_edge [expr {$mode eq "func" ? "" : "-clock_fall"}]
set_input_delay {*}$clk_outside {*}$scan_enable_edge -max [expr {$scan_budget + $port_setup_margin}] \
  [get_ports scan_en]
set_input_delay {*}$clk_outside {*}$scan_enable_edge -min [expr {-$port_hold_margin}] [get_ports scan_en]
set_input_delay {*}$reg_outside {*}$scan_enable_edge -max [expr {$reg_scan_budget + $port_setup_margin}] \
  -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside {*}$scan_enable_edge -min [expr {-$port_hold_margin}] -add_delay \
  [get_ports scan_en]

# Resets
# Both reset pins are asynchronous and each enters a two-stage synchronizer of its own clock.
# Bound their wire to one clk period and drop hold, which has no meaning for an asynchronous pin.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register crossing
# clk and reg_clk are asynchronous in func. Every path between them ends at a two-stage
# synchronizer or at data held still while the synchronized request or acknowledge is pending.
# Bound each to one clk period. Clock groups would cut these paths with no bound at all.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]

# Keep hold timed between the clocks in every mode. The tester pulses both together at capture, and
# clk's tree arrives far later than reg_clk's, so a clk register could take what reg_clk launched
# in the same pulse. Both clocks also rise at 0 in func, so func checks the same hold and the flow
# repairs it there.
