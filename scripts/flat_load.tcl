# LIBRARIES
# Cell and SRAM views only: each partition copy is timed from the
# partition's own netlist, never from its abstract.
set cell_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
foreach macro $::env(FLAT_MACROS) {
  read_liberty $::env(FLAT_SRAM)/lib/${macro}_[dict get $sram_suffix $corner].lib
}

# NETLISTS
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mar_bank
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "mar_despreader"} {
    error "$instance is not a mar_despreader in $::env(FLAT_TOP_NETLIST)"
  }
}
stamp linked

# PARASITICS
# Each SPEF is read once, ahead of the SDC, so that the mean clock arrival
# behind the port budgets is measured on extracted wires. The partitions
# follow the top, because reading the top drops their side of every net that
# crosses an edge. A partition SPEF is never read a second time: read_spef
# -path adds to the wires that a net already holds, so unless the design was
# timed in between, the second read doubles the partition's wire capacitance.
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
stamp "parasitics read"

# CONSTRAINTS
# A set_load on a net that has been timed takes the net's wire capacitance out
# of its delay without a message, so a load given after the constraints have
# timed the design stops the run. The source sets give their loads ahead of
# their first at_mean_arrival, and a set written by write_sdc times nothing.
set ::clock_tree_built 1
set constraints_timed 0
set timing_trace {apply {args {set ::constraints_timed 1}}}
set load_trace {apply {args {
  if {$::constraints_timed} {
    error "set_load after the constraints have timed the design"
  }
}}}
trace add execution sta::worst_slack_cmd enter $timing_trace
trace add execution set_load enter $load_trace
read_sdc $::env(FLAT_SDC)
foreach overlay $::env(FLAT_SDC_OVERLAY) {
  read_sdc $overlay
}
trace remove execution sta::worst_slack_cmd enter $timing_trace
trace remove execution set_load enter $load_trace
set_propagated_clock [all_clocks]
stamp "constraints read"
