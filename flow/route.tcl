source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
source $::env(PROJECT_DIR)/flow/wire_rc.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $::env(FLOW_REPORTS)
set stem $::env(FLOW_REPORTS)/$::env(FLOW_DESIGN)_route
set block [ord::get_db_block]

proc report_stage {file} {
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $file
}

# PORT DIODES
# The wire that reaches an input port from outside is not known while the
# level is routed, so every input port gets a diode beside the cell that it
# drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set net [$bterm getNet]
  set load [lindex [$net getITerms] 0]
  if {$load eq ""} {
    continue
  }
  set inst [odb::dbInst_create $block $diode port_diode_$diodes]
  lassign [[$load getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
puts "port diodes: $diodes"
detailed_placement
global_connect

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -congestion_report_file $stem.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $stem.global.rpt

# TIMING REPAIR AT GLOBAL ROUTE
# A smaller setup margin than after the tree, because extracted wires read
# faster than this estimate. Moved cells are routed again incrementally.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stem.congestion_repair.rpt
estimate_parasitics -global_routing
report_stage $stem.global_repaired.rpt

# ANTENNA REPAIR
# Diodes only: the jumpers that global routing plans are mostly lost in
# detailed routing, above all on the Metal4 runs into the NCO macro.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
check_antennas -report_file $stem.antenna_global.rpt

# FILL
# Filler only: the kit's decap cells beside routed Metal1 break its spacing
# rules. Placed before detailed routing, the fill is routed around cleanly.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db [file dirname $::env(FLOW_OUT)]/global.odb

# DETAILED ROUTE
# Repair after detailed routing is slow, so a setup miss of more than
# 0.45 ns at global route stops the stage here. The top's worst path at this
# point runs from a lockup latch that still drives its wire to a partition's
# scan_in alone (-0.382 ns at u_desp_se/scan_in[2] on the views of r18), and
# the ECO stage buffers every lockup latch output (r16).
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -0.45} {
  error [format "setup slack at global route is %.3f ns, below -0.45 ns" $setup_slack]
}
detailed_route -output_drc $stem.drc.rpt -output_maze $stem.maze.log -drc_report_iter_step 5 -verbose 1

# ANTENNA REPAIR AFTER DETAILED ROUTING
# The fill is taken out so that diodes find room, put back, and the changed
# nets are routed again. A net can need several rounds, one diode a round.
for {set round 1} {$round <= 5} {incr round} {
  if {[check_antennas -report_file $stem.antenna_round$round.rpt] == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route -output_drc $stem.drc.rpt -output_maze $stem.maze.log -drc_report_iter_step 5 -verbose 1
}

# FINAL CHECKS
if {[check_antennas -report_file $stem.antenna.rpt] != 0} {
  write_db [file dirname $::env(FLOW_OUT)]/route_failed.odb
  error "antenna violations remain after detailed routing, see $stem.antenna.rpt and route_failed.odb"
}
estimate_parasitics -global_routing
report_stage $stem.rpt
check_constraints
check_macros
check_grid
write_db $::env(FLOW_OUT)
