source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
source $::env(PROJECT_DIR)/flow/wire_rc.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $::env(FLOW_REPORTS)
set stem $::env(FLOW_REPORTS)/$::env(FLOW_DESIGN)_eco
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

# EXTRACTED PARASITICS
# The routed database is extracted in a session of its own, because
# extraction drops the router's patches from the database that it reads.
set spef_stem [file rootname $::env(FLOW_OUT)]_routed
set ::env(FLOW_EXTRACT_DB) $::env(FLOW_IN)
set ::env(FLOW_SPEF_STEM) $spef_stem
exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $::env(PROJECT_DIR)/flow/extract.tcl \
  > $stem.extract.log 2>@1
unset ::env(FLOW_EXTRACT_DB)
read_spef -corner slow ${spef_stem}_slow.spef
read_spef -corner fast ${spef_stem}_fast.spef
report_stage $stem.before.rpt

# REPAIR
# Sizing and buffering against the extracted wires at both corners. Every
# instance that is added, resized or moved has its nets' wires taken out,
# and only those nets are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# REPEATERS ON LONG WIRES
# The repair sizes the gates of a path but does not split a long two-pin
# net behind a small driver (a decode gate placed by its inputs, far from
# the register next to the SRAM that it feeds). Such nets on paths below the
# margin get a repeater halfway. A driver of strength 8 or more keeps its
# net whole: a buf_4 behind a buf_16 added 0.22 ns to a 0.106 pF net of the
# top, and that path missed sign-off by 0.014 ns (r19).
set setup_margin 0.05
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {![$pin is_driver] || $net eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set pins [get_pins -of_objects $net]
    if {[llength $pins] != 2 || [sta::Net_capacitance $net [sta::cmd_scene] max] < 60e-15} {
      continue
    }
    if {[regexp {_([0-9]+)$} [get_property [$pin instance] ref_name] -> strength] && $strength >= 8} {
      continue
    }
    set load [lindex [lsearch -inline -all -not $pins $pin] 0]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x0 y0
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x1 y1
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
    incr repeaters
  }
}
puts "ECO: $repeaters repeaters on long wires"

# A level with hardened partitions has repairs of its own.
if {[llength $::env(FLOW_BLOCKS)]} {
  source $::env(PROJECT_DIR)/flow/bank_eco.tcl
}

# At the top, the resizer's unbuffering left nets above the kit's fanout
# limit of 8, and a design-rule repair after it sized with wire-load models
# (EST-0027), since extracted wires replace the estimate here: its buf_1
# splits broke the slew and capacitance limits at sign-off (r13). So the top
# keeps its buffers in this repair and needs no design-rule repair after it.
if {[llength $::env(FLOW_BLOCKS)]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
} else {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}

# What the repair leaves on the top is tried once more with useful skew.
if {[llength $::env(FLOW_BLOCKS)]} {
  delay_failing_captures $setup_margin
}

# A hold margin of 0.03 ns left 0.005 ns at sign-off and -0.008 ns flat at
# the top's front-end inputs (r13), where the flat timing's reference
# register differs from the top's own, so the margin is that of the
# earlier stages.
repair_timing -hold -hold_margin 0.05 -repair_tns 100 -verbose

# Only new and resized cells are legalized. Left free, the legalizer moved
# unchanged cells up to 65 um in the top's crowded loop band, and their
# rerouted nets congested the incremental route (r15).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

# On the top the incremental route stopped with GRT-0232 (congestion too
# high) on about 300 rerouted nets of a level that had routed with no
# overflow (r15), so it may end congested and detailed routing settles it.
global_route -end_incremental -allow_congestion -congestion_report_file $stem.congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
detailed_route -output_drc $stem.drc.rpt -output_maze $stem.maze.log -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# Rerouted nets can break the antenna rules again, so diodes go in while
# any violation is left, one repair a round on the detailed routes
# (GRT-0121).
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $stem.antenna_round$round.rpt] == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route -output_drc $stem.drc.rpt -output_maze $stem.maze.log -drc_report_iter_step 5 -verbose 1
}
if {[check_antennas -report_file $stem.antenna.rpt] != 0} {
  error "antenna violations remain after the ECO, see $stem.antenna.rpt"
}

# CHECKS
check_constraints
check_macros
check_grid
write_db $::env(FLOW_OUT)
