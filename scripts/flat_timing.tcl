set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set checks $::env(FLAT_CHECKS)
set instances $::env(FLAT_INSTANCES)
set report $::env(FLAT_REPORT)
set paths $::env(FLAT_PATHS)
file delete $report $paths

proc stamp {step} {
  puts "flat_timing: [clock format [clock seconds] -format %H:%M:%S] $step"
}

source [file join [file dirname [info script]] flat_load.tcl]

# SECTIONS
proc section_begin {name} {
  set handle [open $::report a]
  puts $handle "\nFLAT SECTION $name"
  close $handle
}

proc section_end {name} {
  set handle [open $::report a]
  puts $handle "FLAT END $name"
  close $handle
}

proc section_lines {name lines} {
  section_begin $name
  set handle [open $::report a]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  section_end $name
}

# The leaf pins and top ports on a flat net
proc net_pins {net} {
  set found {}
  if {$net eq "" || $net eq "NULL"} {
    return $found
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

# The net of a pin, or of a top port by its name
proc find_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [$pin net]
  }
  return [get_nets -quiet $name]
}

proc count_pins {pins method} {
  set count 0
  foreach pin $pins {
    if {[$pin $method]} {
      incr count
    }
  }
  return $count
}

# SESSION
set lines [list "corner $corner" "mode $mode" "checks $checks" "instances $instances" \
  "top_netlist $::env(FLAT_TOP_NETLIST)" "partition_netlist $::env(FLAT_PARTITION_NETLIST)" \
  "top_spef [expr {$top_spef eq "" ? "none" : $top_spef}]" \
  "partition_spef $::env(FLAT_PARTITION_SPEF)" \
  "overlay [expr {$::env(FLAT_SDC_OVERLAY) eq "" ? "none" : $::env(FLAT_SDC_OVERLAY)}]"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend lines "mean_arrival $name [format %.3f [mean_clock_arrival $name]]"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lappend lines "reference [string map {, " "} $key]"
}
section_lines session $lines

# ANNOTATION
# A driver without a leaf load, such as a dummy clock load, needs no
# parasitics, so only loaded drivers are listed.
set annotation [regsub {\.rpt(\.part)?$} $report .annotation]
report_parasitic_annotation -report_unannotated > $annotation
set lines {}
set handle [open $annotation]
set part ""
while {[gets $handle line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count part]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend lines "partial_load $driver $name"
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "unexpected line in $annotation: $line"
  }
  set driver $name
  if {$part eq "unannotated"} {
    set loads [count_pins [net_pins [find_net $name]] is_load]
    if {$loads != 0} {
      lappend lines "unannotated $name loads $loads"
    }
  } else {
    lappend lines "partial $name"
  }
}
close $handle
section_lines annotation $lines

# CONNECTIVITY
# Every net that crosses a partition edge or reaches a chip port has exactly
# one driver. A net named like a port bit in a written netlist shorts itself
# to that port, and shows here as a second driver.
set lines {}
set edges [concat [get_pins [lmap instance $instances {string cat $instance /*}]] [get_ports *]]
foreach name [lmap object $edges {get_full_name $object}] {
  set drivers [count_pins [net_pins [find_net $name]] is_driver]
  if {$drivers != 1} {
    lappend lines "drivers $name $drivers"
  }
}
section_lines connectivity $lines

# UNCONSTRAINED
section_begin check_setup
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks >> $report
section_end check_setup
stamp "checks written"

# PATH GROUPS
# The worst three endpoints of each clock group go to the report, and the
# worst full path of each group to the paths file.
proc report_group {name check arguments {full 1}} {
  set delay [dict get {setup max hold min} $check]
  # OpenSTA's warning handler cannot parse a command line that holds {*},
  # so each command is built as a list and evaluated.
  set command [concat [list report_checks -path_delay $delay] $arguments]
  section_begin "$name $check"
  eval [concat $command {-group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 >> $::report}]
  section_end "$name $check"
  if {!$full} {
    return
  }
  set handle [open $::paths a]
  puts $handle "\n#### $name $check"
  close $handle
  eval [concat $command {-group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded} \
    {-fields {slew cap fanout} -digits 3 >> $::paths}]
}

# TOP
# The top's own edge is the chip's ports. Paths between the top and a
# partition are reported at the partition.
set top_cells [get_cells -filter "is_hierarchical == 0" *]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach check $checks {
  report_group "top inside" $check [list -from $top_cells -to $top_cells]
  report_group "top in" $check [list -from $inputs -to $top_cells]
  report_group "top out" $check [list -from $top_cells -to $outputs]
}
stamp "top reported"

# PARTITIONS
foreach instance $instances {
  set cells [get_cells $instance/*]
  set entries [get_pins -filter "direction == input" $instance/*]
  set entries [lsearch -all -inline -not -exact $entries [get_pins $instance/clk]]
  set exits [get_pins -filter "direction == output" $instance/*]
  foreach check $checks {
    report_group "$instance inside" $check [list -from $cells -to $cells]
    report_group "$instance in" $check [list -through $entries -to $cells]
    report_group "$instance out" $check [list -from $cells -through $exits]
  }
  stamp "$instance reported"
}

# PORTS
# The worst path through each port of each partition copy, a bus as one
foreach instance $instances {
  set ports {}
  foreach pin [get_pins $instance/*] {
    set port [regsub {\[\d+\]$} [$pin port_name] ""]
    if {$port ne "clk"} {
      dict lappend ports $port $pin
    }
  }
  dict for {port pins} $ports {
    foreach check $checks {
      report_group "$instance port $port" $check [list -through $pins] 0
    }
  }
  stamp "$instance ports reported"
}

section_lines complete {}
