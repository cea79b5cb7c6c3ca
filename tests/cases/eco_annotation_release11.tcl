source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
source $::env(PROJECT_DIR)/flow/lock_eco_annotation.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
read_spef -corner slow [file rootname $::env(ECO_START)]_slow.spef
read_spef -corner fast [file rootname $::env(ECO_START)]_fast.spef
check_annotation $::env(ECO_REPORT)
