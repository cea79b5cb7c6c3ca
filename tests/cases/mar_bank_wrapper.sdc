# MODE
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "mar_bank_wrapper.sdc: unknown mode $mode"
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
set_propagated_clock [get_clocks {clk reg_clk}]

# OCV
# The view's clock-to-output arcs are nominal and take these derates, while
# its checks already hold the bank's own derates and take none.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROL
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# PORT ELECTRICALS
set core_inputs [get_ports {fe_* sym_ready}]
set core_outputs [get_ports {sym_data* sym_valid}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk reg_clk rst_n reg_rst_n scan_in* scan_en test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $core_inputs $register_inputs]
set_load 0.020 [concat $core_outputs $register_outputs [get_ports scan_out*]]

# REFERENCE ARRIVALS
# The bank's budgets count from one register of each clock, and the view
# counts from the bank's clock pins. Each budget is therefore set against
# the clock pin of the macro with that register's arrival after the pin
# added, the late arrival to a maximum delay and the early one to a minimum,
# as the bank's own sign-off applies its reference pin.
set ::bank_arrivals [dict create]
set file [open $::env(BANK_CLOCKS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] clock pin early late
  dict set ::bank_arrivals $clock [list $early $late]
}
close $file
foreach clock {clk reg_clk} {
  if {![dict exists $::bank_arrivals $clock]} {
    error "$::env(BANK_CLOCKS) gives no reference arrival for $clock"
  }
}

proc bank_budget {clock direction max min ports} {
  lassign [dict get $::bank_arrivals $clock] early late
  set pin [get_pins u_bank/$clock]
  if {$direction eq "in"} {
    set_input_delay -clock $clock -reference_pin $pin -max [expr {$max + $late}] $ports
    set_input_delay -clock $clock -reference_pin $pin -min [expr {$min + $early}] $ports
  } else {
    set_output_delay -clock $clock -reference_pin $pin -max [expr {$max - $late}] $ports
    set_output_delay -clock $clock -reference_pin $pin -min [expr {$min - $early}] $ports
  }
}

# FRONT END AND DECODER
set front_end_budget 2.8
set decoder_budget 3.0
if {$mode eq "shift"} {
  set front_end_budget 20.0
  set decoder_budget 20.0
}
bank_budget clk in $front_end_budget 0.0 [get_ports fe_*]
bank_budget clk in $decoder_budget 0.0 [get_ports sym_ready]
bank_budget clk out $decoder_budget 0.0 $core_outputs

# REGISTER PORT
bank_budget reg_clk in 20.0 0.0 $register_inputs
bank_budget reg_clk out 20.0 0.0 $register_outputs

# SCAN
set scan_budget [expr {$core_period / 2.0}]
bank_budget clk in $scan_budget 0.0 $core_scan_inputs
bank_budget clk out $scan_budget 0.0 $core_scan_outputs
bank_budget reg_clk in 20.0 0.0 [get_ports {scan_in[4]}]
bank_budget reg_clk out 20.0 0.0 [get_ports {scan_out[4]}]

# REGISTER PORT CROSSING
# The bank's own bound between the asynchronous clocks, kept for any port
# path that it reaches.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# As in the bank's constraints, from the clock's source edge with one core
# period and no hold check. The view's reset checks leave the clock latency
# out to match this bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
