source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
source $::env(PROJECT_DIR)/flow/ties.tcl
read_db $::env(FLOW_IN)
read_constraints
source $::env(PROJECT_DIR)/flow/wire_rc.tcl
set tie_fanout 8
set tie_distance 50.0
if {[info exists ::env(TIES_CASE)]} {
  source $::env(TIES_CASE)
}

# TIMING BEFORE
estimate_parasitics -placement
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
report_worst_slack -max
report_worst_slack -min

# SHARING AND LEGALIZATION
# Every other cell is locked while the ties are legalized, because
# detailed_placement would also undo the flow's optimize_mirroring and so
# move pins of paths that the sharing never touched.
share_ties $tie_fanout $tie_distance
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set legal [tie_figures]
puts [format "ties after legalization: %d, worst fanout %d, worst distance %.2f um" \
  [dict get $legal ties] [dict get $legal fanout] [dict get $legal distance]]

# TIMING AFTER
# Tie nets carry constants, so no path may change.
estimate_parasitics -placement
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
report_worst_slack -max
report_worst_slack -min
puts [format "setup %.4f -> %.4f ns, hold %.4f -> %.4f ns" [sta::time_sta_ui $setup_before] \
  [sta::time_sta_ui $setup_after] [sta::time_sta_ui $hold_before] [sta::time_sta_ui $hold_after]]
if {abs($setup_after - $setup_before) > 1e-13 || abs($hold_after - $hold_before) > 1e-13} {
  error "worst slack changed with the tie sharing"
}
