source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {7.407 / 2.0}] [get_ports scan_en]
set_case_analysis 1 [get_ports $::env(SCAN_ENABLE)]
proc budget {} { return 3.3 }
read_sdc constraints/mar_despreader.sdc
