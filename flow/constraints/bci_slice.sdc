# Goldeye-BCI slice constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "bci_slice.sdc: unknown mode $mode" }

# Pick the corner
# Sign-off names the corner of each session. The flow loads its corners in one session and takes
# the slow corner's limits.
set timing_corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} { set timing_corner $::env(SIGNOFF_CORNER) }
if {[info exists ::SIGNOFF_CORNER]} { set timing_corner $::SIGNOFF_CORNER }
if {$timing_corner ni {SS TT FF}} { error "bci_slice.sdc: unknown corner $timing_corner" }

# Clock
if {$mode eq "func"} {
  set clk_period 943
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock slew
# The limit is 60 ps at the typical corner. From typical, a clock pin's slew grows 1.13 to 1.46
# times at SS (long leaf wires least) and falls to at most 0.96 times at FF, so a tree within
# 68 ps at SS is within 60 ps at typical.
set clock_slew_limit [dict get {SS 68 TT 60 FF 57} $timing_corner]
set_max_transition -clock_path $clock_slew_limit [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Store SRAMs
# The SRAM Liberty is a typical view only, so its delays and checks take a 10% derate in place
# of the 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan enable
if {$mode eq "func"} {
  # Hold scan_en at 0 in func, so that the mode times the functional paths of every scan flop and
  # clock gate. Shift leaves it free and times its change between the shift and capture edges.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The slice's timing view is written without the drivers, since a driving cell would be counted
# into every arc of the view and the top drives the pins itself.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
#
# Every slice input is launched by a top register and crosses up to about 450 um of spine to
# the farthest slice, and every output is captured by a top register after the same distance
# and the result OR tree. At the slow corner, with the 5% derate, a flop takes about 70 ps from
# clock to output, repeated wire about 0.55 ps/um (250 ps for 450 um), the request fan-out about
# 40 ps, the OR tree about 45 ps and setup about 20 ps. The top thus needs about 360 ps of the
# 943 ps cycle before a slice input and 315 ps after a slice output. Inside the slice an input
# passes one buffer to its pin register and an output leaves its register through one buffer,
# about 100 ps each with the port-register skew. With 600 ps outside the slice in each
# direction, both sides keep more than 200 ps of margin. rst_n comes from a top register beside
# the slice and fans out to every flop, so it gets 300 ps outside and the slice 615 ps for its
# buffer tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

if {$mode eq "func"} {
  set spine_budget 600
  set reset_budget 300
  set scan_budget [expr {0.3 * $clk_period}]
} else {
  set spine_budget [expr {0.3 * $clk_period}]
  set reset_budget $spine_budget
  set scan_budget $spine_budget
}

# Reset
port_budget $outside $reset_budget [get_ports rst_n] {}

# Quads, setup writes, requests and half grants from the spine
port_budget $outside $spine_budget \
  [get_ports {quad_* write_valid write_slot[*] write_beat[*] write_last write_data[*] request_* half_*}] {}

# Credits, beats, completions and ready messages to the spine
port_budget $outside $spine_budget {} [get_ports {write_credit beat_* done_* ready_*}]

# Scan ports
port_budget $outside $scan_budget [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]

# Scan enable, after the falling edge in shift
# In shift, scan_en changes within its budget after the falling edge of clk and settles before the
# next rising edge, so that no change lies next to a shift or capture edge. Counted from the rising
# edge, its zero hold budget would fail the hold checks of the scan flops nearest the pin.
set scan_enable_edge [expr {$mode eq "func" ? "" : "-clock_fall"}]
set_input_delay {*}$outside {*}$scan_enable_edge -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside {*}$scan_enable_edge -min 0 [get_ports scan_en]
