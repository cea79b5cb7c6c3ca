source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $::env(RESOLVED_DB)
read_spef $::env(RESOLVED_SPEF)

# CALL LOG
# Every constraint command that the set runs is counted with its options, so
# that each kind can be looked for in what the timer writes back.
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_driving_cell
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout set_sense set_logic_zero set_logic_one set_clock_gating_check set_ideal_network
}
set source_calls {}
set logging 0
proc log_call {command_line operation} {
  if {!$::logging} {
    return
  }
  set command [namespace tail [lindex $command_line 0]]
  set words [lrange $command_line 1 end]
  set options [lsort -unique [lsearch -all -inline -regexp $words {^-[a-z_]+$}]]
  # write_sdc drops a derate of exactly 1 on a cell, instance or net, where
  # it would replace the design's factor, so such a call is counted as a
  # kind of its own that no written line can carry.
  set values [lsearch -all -inline -not -regexp $words {^-[a-z_]+$}]
  if {$command eq "set_timing_derate" && [llength $values] == 2 && [lindex $values 0] == 1} {
    lappend options -objects_at_one
  }
  dict incr ::source_calls [list $command {*}$options]
}
foreach command $constraint_commands {
  if {[info commands ::$command] ne ""} {
    trace add execution ::$command enter log_call
  }
}

# CONSTRAINTS AS SIGN-OFF READS THEM
# Sourced from the project root with the mode in the environment and the
# tree taken as built, then every real clock propagated.
set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_DIR)
set logging 1
foreach constraints $::env(RESOLVED_CONSTRAINTS) {
  uplevel #0 [list source $constraints]
}
set logging 0
cd $here
if {![dict size $source_calls]} {
  error "no constraint command ran while $::env(RESOLVED_CONSTRAINTS) was read"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# WRITE BACK
set out $::env(RESOLVED_OUT)
write_sdc -no_timestamp -digits 6 $out.written
set file [open $out.written]
set written [read $file]
close $file
file delete $out.written

# OPTIONS IN THE WRITTEN FILE
proc command_kinds {text} {
  set kinds {}
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {![regexp {^\s*([a-z_]+)\s} $line -> command]} {
      continue
    }
    set options [lsort -unique [lmap word [regexp -all -inline {\s-[a-z_]+(?=\s)} "$line "] { string trim $word }]]
    dict incr kinds [list $command {*}$options]
  }
  return $kinds
}
set written_kinds [command_kinds $written]

# KINDS LEFT OUT
# The timer merges the cell and net derates into one line when their factors
# agree, so those two options are not looked for.
set merged {set_timing_derate {-cell_delay -net_delay}}
set lost {}
set table {}
dict for {kind count} $source_calls {
  set command [lindex $kind 0]
  set wanted [lrange $kind 1 end]
  if {[dict exists $merged $command]} {
    set wanted [lmap option $wanted { if {$option in [dict get $merged $command]} continue; set option }]
  }
  set found 0
  dict for {other lines} $written_kinds {
    if {[lindex $other 0] ne $command} {
      continue
    }
    set covered 1
    foreach option $wanted {
      if {$option ni [lrange $other 1 end]} {
        set covered 0
      }
    }
    if {$covered} {
      incr found $lines
    }
  }
  lappend table [format "%-58s %6d %6d" $kind $count $found]
  if {!$found} {
    lappend lost $kind
  }
}
if {[llength $lost]} {
  error "write_sdc left out [join $lost {, }]"
}

# UNITS
# write_sdc gives every value in the session's units but never says which.
# A set_units line makes a reader in other units warn instead of taking a
# 0.02 pF load as 0.02 fF.
set units [format "set_units -time %ss -capacitance %sF -resistance %sohm" \
  [sta::unit_scale_abbreviation time] [sta::unit_scale_abbreviation capacitance] \
  [sta::unit_scale_abbreviation resistance]]

set file [open $out.tmp w]
puts $file "# $::env(RESOLVED_LEVEL) in mode $::env(SIGNOFF_MODE) at the $::env(FLOW_CORNERS) corner"
puts $file "# database sha256 $::env(RESOLVED_DB_SHA256)"
puts $file "# parasitics sha256 $::env(RESOLVED_SPEF_SHA256)"
puts $file $units
puts -nonewline $file $written
close $file
file rename -force $out.tmp $out

set file [open $::env(RESOLVED_KINDS) w]
puts $file [format "%-58s %6s %6s" "command and options" calls lines]
puts $file [join $table \n]
close $file
puts "resolved_sdc: $out, [llength [dict keys $source_calls]] kinds of constraint, none left out"
