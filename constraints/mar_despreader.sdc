source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow leaves it unset and times the functional
# clock with scan_en and test_mode free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "mar_despreader.sdc: unknown mode $mode"
}

# CLOCK
set core_period 7.407
if {$mode eq "shift"} {
  set core_period 40.0
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROL
if {$mode eq "func"} {
  # scan and reset bypass off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # chains shifting, resets straight from the pin
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# PORT ELECTRICALS
# The top's port cluster drives every input through a buf_4 and samples dump_
# in a register within about 100 um of the pin zone (1.5 fF of D pin plus
# about 18 fF of Metal3 at 0.18 fF/um), so all four contexts see 20 fF.
set data_inputs [get_ports {elem_* upd_*}]
set data_outputs [get_ports dump_*]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs
}
set_load 0.020 $data_outputs
set_load 0.020 $scan_outputs

# PORT BUDGETS
# The initial set is the plan's. The revised set is the top's measured share
# at each partition pin in the worst of its four placements, from flat
# timing across both levels with extracted wires (r13), plus 0.30 ns for
# setup and less 0.05 ns for hold (Integration notes, Port budgets). Only
# the scan inputs in the functional mode keep a smaller setup margin of
# 0.04 ns, because the top's lockup latches open at half the period and the
# partition's first scan flops cannot give more. In shift every data port
# keeps half the 40 ns period.
set initial_budgets {
  element_max 4.81 element_min 0.0 update_max 3.3 update_min 0.0 dump_max 3.3 dump_min 0.0
  scan_in_max 3.704 scan_in_min 0.0 scan_out_max 3.704 scan_out_min 0.0
  scan_in_shift_max 20.0 scan_out_shift_max 20.0
}
set budgets {
  element_max 3.60 element_min 0.10 update_max 2.90 update_min 0.0 dump_max 1.90 dump_min -0.25
  scan_in_max 5.65 scan_in_min 0.0 scan_out_max 4.90 scan_out_min -0.15
  scan_in_shift_max 22.25 scan_out_shift_max 21.20
}
if {$mode eq "shift"} {
  foreach name {element_max update_max dump_max} {
    dict set budgets $name 20.0
  }
  dict set budgets scan_in_max [dict get $budgets scan_in_shift_max]
  dict set budgets scan_out_max [dict get $budgets scan_out_shift_max]
}
set outside [at_mean_arrival clk]

# ELEMENT BROADCAST
set_input_delay {*}$outside -max [dict get $budgets element_max] [get_ports elem_*]
set_input_delay {*}$outside -min [dict get $budgets element_min] [get_ports elem_*]

# LOOP AND WEIGHT UPDATES
set_input_delay {*}$outside -max [dict get $budgets update_max] [get_ports upd_*]
set_input_delay {*}$outside -min [dict get $budgets update_min] [get_ports upd_*]

# CORRELATOR DUMPS
set_output_delay {*}$outside -max [dict get $budgets dump_max] $data_outputs
set_output_delay {*}$outside -min [dict get $budgets dump_min] $data_outputs

# SCAN
# scan_en and test_mode are held by case analysis in both sign-off modes.
# The flow times them from the clock edge only to build their buffer trees.
set control_budget [expr {$mode eq "flow" ? 0.0 : $core_period / 2.0}]
set_input_delay {*}$outside -max [dict get $budgets scan_in_max] [get_ports scan_in*]
set_input_delay {*}$outside -min [dict get $budgets scan_in_min] [get_ports scan_in*]
set_input_delay {*}$outside -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max [dict get $budgets scan_out_max] $scan_outputs
set_output_delay {*}$outside -min [dict get $budgets scan_out_min] $scan_outputs

# RESET
# rst_n is asserted asynchronously and released through the partition's own
# two-stage synchronizer, so its path to the clear pins keeps a one-period
# bound and has no hold requirement.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
