source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL CONNECTIONS
# The SRAMs' array and periphery supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MACROS BY QUERY
set weights {}
set nco {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x48* { lappend weights $inst }
    RM_IHPSG13_1P_64x64* { lappend nco $inst }
  }
}

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps in VDD and VSS pairs, which
# are also the partition's supply pins. Turned, the NCO macro has its
# VDDARRAY! pins in the western 18.9 um of its width and its VDD! pins in
# the eastern 38.8 um, all running east to west on Metal4. The pairs are
# offset so that one pair lands on the VDD! band, and one more VDD strap
# runs over the array band.
set strap_width 2.2
set strap_pitch 75.6
set pair_step 16.0
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set nco_box [[lindex $nco 0] getBBox]
set nco_x0 [expr {[$nco_box xMin] / double($dbu)}]
set nco_x1 [expr {[$nco_box xMax] / double($dbu)}]
set pair_offset [expr {$nco_x1 - 38.8 + 4.0 - $core_x0}]
set array_offset [expr {$nco_x0 + 18.9 / 2.0 - $strap_width / 2.0 - $core_x0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $pair_offset -spacing [expr {$pair_step - $strap_width}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -nets VDD \
  -offset $array_offset -number_of_straps 1 -pitch $strap_pitch -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# WEIGHT MACRO GRID
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# stripes cross the whole macro and rise to the TopMetal1 pairs.
define_pdn_grid -name weights -macro -cells [[[lindex $weights 0] getMaster] getName] \
  -grid_over_pg_pins -halo {2 2 2 2}
add_pdn_stripe -grid weights -layer Metal5 -width 1.8 -pitch 7.2 -offset 1.0
add_pdn_connect -grid weights -layers {Metal4 Metal5}
add_pdn_connect -grid weights -layers {Metal5 TopMetal1}

# NCO MACRO GRID
# The TopMetal1 straps above reach its Metal4 pins through a Metal5 via
# stack.
define_pdn_grid -name nco -macro -cells [[[lindex $nco 0] getMaster] getName] \
  -grid_over_pg_pins -halo {2 2 2 2}
add_pdn_connect -grid nco -layers {Metal4 TopMetal1}

pdngen

# Cells are not placed yet, so only the grid and the macros are checked.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $::env(FLOW_OUT)
