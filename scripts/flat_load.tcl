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
# Read ahead of the SDC, so that the mean clock arrival behind the port
# budgets is measured on extracted wires, and again after it, because a
# set_load given after the SPEF is timed wrongly until the SPEF is read
# again. The partitions follow the top each time: reading the top again
# drops their side of every net that crosses an edge.
set top_spef $::env(FLAT_TOP_SPEF)
proc read_parasitics {} {
  if {$::top_spef ne ""} {
    read_spef $::top_spef
  }
  foreach instance $::instances {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
}
read_parasitics
stamp "parasitics read"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach overlay $::env(FLAT_SDC_OVERLAY) {
  read_sdc $overlay
}
set_propagated_clock [all_clocks]
read_parasitics
stamp "constraints read"
