source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set kind $::env(CHECK_KIND)

# CONSTRAINTS
# The source set is read as sign-off reads it. The resolved file is read
# alone, with no mode, helper or tree flag in the session, so that it has to
# carry everything itself.
utl::teeStringBegin
if {$kind eq "source"} {
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(PROJECT_DIR)
  uplevel #0 [list source $::env(CHECK_SDC)]
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
  read_sdc $::env(CHECK_SDC)
}
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*(WARNING|ERROR|not found|matches nothing|does not match).*$} $messages]
if {[llength $warnings]} {
  error "reading $::env(CHECK_SDC) gave\n[join $warnings \n]"
}

# SESSION AS SIGN-OFF
# A set_load after the first SPEF is timed wrongly until the SPEF is read
# again, so it is read once more behind the constraints.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(CHECK_SPEF)

# ENDPOINTS
set out [open $::env(CHECK_REPORT).tmp w]
puts $out "RESOLVED CHECK $::env(RESOLVED_LEVEL) $::env(RESOLVED_MODE) $::env(FLOW_CORNERS) $kind"
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set role [$end check_role]
    if {[$end is_path_delay]} {
      set group path_delay
    } elseif {$role in {recovery removal}} {
      set group asynchronous
    } elseif {[$end is_gated_clock]} {
      set group gated_clock
    } else {
      set group [get_name [$end target_clk]]
    }
    puts $out [format "endpoint %s %s %s %.6f %s" $side $group [string map {" " _} $role] \
      [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
  }
  sta::redirect_string_begin
  report_worst_slack -$side -digits 6
  report_tns -$side -digits 6
  set timer [sta::redirect_string_end]
  foreach line [split [string trim $timer] \n] {
    puts $out "timer $line"
  }
}

# PORTS
# An input's slack is the worst of the paths that start at it, so a changed
# input delay shows here even where that path is not an endpoint's worst.
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  puts $out [format "port %s %s %s %s" $direction [get_property $port slack_max] [get_property $port slack_min] \
    [get_full_name $port]]
}
puts $out END
close $out
file rename -force $::env(CHECK_REPORT).tmp $::env(CHECK_REPORT)
puts "resolved check: $::env(CHECK_REPORT)"
