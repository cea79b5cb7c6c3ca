source $::env(PROJECT_DIR)/flow/libraries.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
read_db $::env(FLOW_IN)
read_constraints
source $::env(PROJECT_DIR)/flow/wire_rc.tcl
source $::env(PROJECT_DIR)/flow/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $::env(FLOW_REPORTS)
set stem $::env(FLOW_REPORTS)/$::env(FLOW_DESIGN)_cts
set block [ord::get_db_block]

# PARTITION CLOCK PINS
# A level with hardened partitions feeds their clock pins from a trunk of
# its own, built after the tree (flow/clock_trunk.tcl).
set partition_pins {}
set trunk_report {}
if {[llength $::env(FLOW_BLOCKS)]} {
  source $::env(PROJECT_DIR)/flow/clock_trunk.tcl
  set partition_pins [detach_partition_clocks]
}

# CLOCK TREE
# Built for power. Leaf clusters take at most eight sinks, the kit's fanout
# limit, within 60 um. The partition drives each cluster with a buf_2 and
# its branches with buf_8 at a wire unit of 40 um; without a wire unit or a
# buffer distance the tree builder hung sixteen leaves on one net. On the
# placed partition of r21 with the workload's activity, its clock took
# 9.25 mW with buf_8 cells every 100 um and 5.16 mW with buf_2 leaves and
# buf_4 branches. On the 1.3 RTL, buf_4 branches left registers hung on
# branch nets at 0.22 ns of slew at the slow corner, near the sign-off limit
# of 150 ps at the typical one, and buf_8 branches gave 0.17 ns. The
# top's leaves lie along a spine 2.8 mm long, where buf_2 leaves broke the
# clock slew limit on 27 nets and spread its registers over 1.4 ns, so its
# tree keeps a buffer every 100 um. Dummy loads are left out, as they only
# even out the leaves' loads. The clock gates and SRAMs form their own tree,
# clustered within 150 um. No non-default rule, because repair_timing on a
# tree that has one stops with ODB-0445.
set tree_options [dict get {
  mar_despreader {-root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_2 -wire_unit 40}
  mar_bank {-root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
    -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 100}
} $::env(FLOW_DESIGN)]
clock_tree_synthesis {*}$tree_options \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 150 \
  -apply_ndr none -dont_use_dummy_load -repair_clock_nets
# WIDE CLOCK NETS
# Behind a clock gate whose registers lie close together, the tree builder
# can hang all leaf buffers on the gate's root net, sixteen on the writer's
# operand and the dump scaler's gates of release 1.3, twice the kit's fanout
# limit. Such a net's loads are split by position into groups of at most
# eight, each behind a buf_4 at the group's centre.
set split 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [get_full_name [get_pins [$iterm getName]]] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 \
      -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
      -buffer_name clock_split -net_name clock_split_net]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    incr split
  }
  puts "wide clock net [$net getName]: [llength $loads] loads in $groups groups"
}
puts "wide clock nets: $split buffers added"

report_cts -out_file $stem.tree.rpt
detailed_placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

if {[llength $partition_pins]} {
  set trunk_report [build_partition_trunk $partition_pins]
  detailed_placement
}

# PORT BUDGETS AFTER THE TREE
# The SDC measures the mean clock arrival once the tree exists, so it is
# read again before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# CLOCK REPORT
# Late arrivals and slews are the worst over the loaded corners, which is the
# slow one.
set arrivals {}
set report [open $stem.clock.rpt w]
foreach line $trunk_report {
  puts $report $line
}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    puts $report [format "macro clock %-60s %-8s %.3f ns" [get_full_name $pin] $clock $arrival]
  } else {
    dict lappend arrivals $clock $arrival
  }
}
dict for {clock times} $arrivals {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%s registers %d, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    $clock [llength $times] [lindex $times 0] [lindex $times end] $mean \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}

set sink_slew 0
set tree_slew 0
set fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match {sg13g2_buf_*} [$master getName]] && ![string match {sg13g2_inv_*} [$master getName]]} {
      set sink_slew [expr {max($sink_slew, $slew)}]
    } else {
      set tree_slew [expr {max($tree_slew, $slew)}]
    }
  }
  set fanout [expr {max($fanout, $loads)}]
}
puts $report [format "clock slew, slow corner: sink pins %.3f ns, tree buffers %.3f ns" $sink_slew $tree_slew]
puts $report "largest clock fanout $fanout"
close $report
report_clock_skew -scenes slow > $stem.skew.rpt
report_clock_skew -scenes fast >> $stem.skew.rpt
report_clock_latency -clocks clk -scenes slow >> $stem.skew.rpt
report_worst_slack -max > $stem.pre_repair.rpt
report_tns -max >> $stem.pre_repair.rpt
report_worst_slack -min >> $stem.pre_repair.rpt
report_tns -min >> $stem.pre_repair.rpt

# SETUP REPAIR
# Setup reads worse at global route than after the tree, so the repair
# aims above zero.
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -repair_tns 100 -verbose

# BUFFER CHAINS
# The repair can string dozens of buffers in series on one path and still
# miss on it. Every repair buffer that drives a single other one, and that
# one, is taken out, and the paths are repaired again without new buffers.
# remove_buffers with an empty list would strip every buffer, the clock
# tree's too, so it runs only with names.
proc is_repair_buffer {inst} {
  return [expr {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
set chained {}
foreach inst [$block getInsts] {
  if {![is_repair_buffer $inst] || [[$inst findITerm X] getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [is_repair_buffer [lindex $loads 0]]} {
    dict set chained [$inst getName] 1
    dict set chained [[lindex $loads 0] getName] 1
  }
}
puts "buffer chains: [dict size $chained] repair buffers removed"
if {[dict size $chained]} {
  remove_buffers {*}[lmap name [dict keys $chained] {sta::find_instance $name}]
  repair_timing -setup -setup_margin 0.2 -skip_last_gasp -repair_tns 100 \
    -sequence unbuffer,sizeup,swap,clone -verbose
}

# HOLD REPAIR
# Both corners are loaded, so hold is repaired where it binds: at the fast
# corner for the logic, at the slow one for the SRAM inputs.
repair_timing -hold -hold_margin 0.05 -repair_tns 100 -verbose

# SRAM INPUT HOLD
# The macros hold their inputs for up to 1.08 ns at the slow corner, and
# extracted wires made these paths up to 0.15 ns faster than the placement
# estimate. Every input with less than 0.2 ns of hold slack gets a delay cell
# of its own, which its 5 ns of setup slack easily absorbs.
set sram_hold_margin 0.2
set delayed 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    if {[get_property $pin slack_min] < $sram_hold_margin} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_full_name $pin]] \
        -buffer_name sram_hold_$delayed -net_name sram_hold_net_$delayed
      incr delayed
    }
  }
}
puts "SRAM input hold: $delayed delay cells added"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# POST-TREE TIMING
estimate_parasitics -placement
report_worst_slack -max > $stem.rpt
report_tns -max >> $stem.rpt
report_worst_slack -min >> $stem.rpt
report_tns -min >> $stem.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $stem.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $stem.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $stem.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > ${stem}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.rpt
report_design_area

# CHECKS
check_constraints
check_macros
check_grid
write_db $::env(FLOW_OUT)
