source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_db $::env(FLOW_IN)
read_constraints

# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace crashes once the grid exists. Chains are stitched by location
# after global placement.
set_dft_config -max_chains [llength $::env(FLOW_SCAN_IN)] -clock_mixing no_mix
scan_replace

set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, first [lrange $plain 0 4]"
}
puts "scan flops: $scan"
write_db $::env(FLOW_OUT)
