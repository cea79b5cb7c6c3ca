source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow leaves it unset and times the functional
# clocks with scan_en and test_mode free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "mar_bank.sdc: unknown mode $mode"
}

# CLOCKS
set core_period 7.407
set register_period 40.0
if {$mode eq "shift"} {
  set core_period 40.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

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
  # chains shifting, resets straight from their pins
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# PORT ELECTRICALS
set core_inputs [get_ports {fe_* sym_ready}]
set core_outputs [get_ports {sym_data* sym_valid}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk reg_clk rst_n reg_rst_n}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $core_inputs $register_inputs]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_in* scan_en test_mode}]
}
set_load 0.020 [concat $core_outputs $register_outputs [get_ports scan_out*]]

# FRONT END AND DECODER
# In shift every data port gets half the 40 ns period.
set core_clock [at_mean_arrival clk]
set front_end_budget 2.8
set decoder_budget 3.0
if {$mode eq "shift"} {
  set front_end_budget 20.0
  set decoder_budget 20.0
}
set_input_delay {*}$core_clock -max $front_end_budget [get_ports fe_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports fe_*]
set_input_delay {*}$core_clock -max $decoder_budget [get_ports sym_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_clock -max $decoder_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# REGISTER PORT
set register_clock [at_mean_arrival reg_clk]
set_input_delay {*}$register_clock -max 20.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 20.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# SCAN
# Core chains on clk and the register chain on reg_clk, half the period of
# their clock, 20 ns in shift. scan_en and test_mode are held by case
# analysis in both sign-off modes; the flow times them from the clock edge
# only to build their buffer trees.
set scan_budget [expr {$core_period / 2.0}]
set control_budget [expr {$mode eq "flow" ? 0.0 : $scan_budget}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$register_clock -max 20.0 [get_ports {scan_in[4]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$register_clock -max 20.0 [get_ports {scan_out[4]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[4]}]
set_input_delay {*}$core_clock -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
if {$mode eq "flow"} {
  # scan_en and test_mode change only at the 40 ns shift period or with the
  # core clock stopped, so their trees across the die are built against
  # five core periods. Sign-off's modes hold both by case analysis.
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]

  # The partition views check rst_n at both values of test_mode. The flow
  # repairs against the functional checks, because in shift, the only mode
  # with the reset bypass on, the reset tree has the 40 ns period.
  set_case_analysis 0 [get_pins u_desp_*/test_mode]
}

# REGISTER PORT CROSSING
# reg_clk is asynchronous to clk. Requests and acknowledges cross through
# two-stage synchronizers and the data they qualify is held until the far
# side has taken it, so every path between the clocks keeps a bound of one
# core period and has no hold requirement.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# rst_n and reg_rst_n are asserted asynchronously and released through
# two-stage synchronizers in their own domains, so their paths keep a
# one-period bound and have no hold requirement.
# The input delays only give the paths a launching clock, so that the
# partitions' reset pins, which the views check against clk, count as timed.
# They start at the clock's source edge rather than at a register's arrival,
# because the bound covers the reset's own buffer tree and nothing else.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
