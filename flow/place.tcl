source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_db $::env(FLOW_IN)
read_constraints
source $::env(PROJECT_DIR)/flow/wire_rc.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
file mkdir $::env(FLOW_REPORTS)
set reports $::env(FLOW_REPORTS)

# GLOBAL PLACEMENT
# Routability-driven, then timing-driven once the chains are in.
global_placement -density 0.62 -routability_driven -skip_io

# SCAN CHAINS
source $::env(PROJECT_DIR)/flow/stitch.tcl
global_placement -density 0.62 -routability_driven -timing_driven -incremental

# ELECTRICAL REPAIR
# Every switching port gets its own buffer, then slew, capacitance and the
# kit's fanout limit of 8 are repaired.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# Sizing and buffering against ideal clocks, so that the trial timing shows
# the logic rather than unsized fanout trees. repair_timing can string
# dozens of buf_1 cells into a critical path, so every rebuffer that drives
# or is driven by another one is removed and the paths are sized again.
repair_timing -setup -skip_last_gasp -repair_tns 100
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName] [[$driver getInst] getName]
  }
}
set chained [lsort -unique $chained]
puts "rebuffers in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp -skip_buffering -repair_tns 100
}

# TIE SHARING
source $::env(PROJECT_DIR)/flow/ties.tcl
share_ties 8 50.0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# GLOBAL CONNECTIONS
global_connect

# TRIAL TIMING
# Ideal clocks at the slow corner, parasitics estimated from placement.
estimate_parasitics -placement
report_design_area
report_worst_slack -max > $reports/$::env(FLOW_DESIGN)_placed_wns.rpt
report_tns -max >> $reports/$::env(FLOW_DESIGN)_placed_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end > $reports/$::env(FLOW_DESIGN)_placed_worst.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 > $reports/$::env(FLOW_DESIGN)_placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/$::env(FLOW_DESIGN)_placed_electrical.rpt

# CHECKS
check_constraints
check_macros
check_grid
write_db $::env(FLOW_OUT)
