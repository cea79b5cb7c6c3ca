source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_db $::env(FLOW_IN)
read_constraints
source $::env(PROJECT_DIR)/flow/wire_rc.tcl
file mkdir $::env(FLOW_REPORTS)
set stem $::env(FLOW_REPORTS)/$::env(FLOW_DESIGN)_$::env(SIGNOFF_MODE)

# TRIAL TIMING
# Ideal clocks, parasitics estimated from placement, one corner loaded.
estimate_parasitics -placement
report_worst_slack -max > $stem.rpt
report_tns -max >> $stem.rpt
report_worst_slack -min >> $stem.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $stem.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > ${stem}_paths.rpt
check_constraints
