set corner $::env(ABSTRACT_CORNER)
set mode $::env(SIGNOFF_MODE)
set checks $::env(ABSTRACT_CHECKS)
set output $::env(ABSTRACT_CSV)
set instances $::env(FLAT_INSTANCES)
file delete $output

proc stamp {step} {
  puts "abstract_ports: [clock format [clock seconds] -format %H:%M:%S] $step"
}

# LIBRARIES
# The partitions are timed by their views, as the top's sign-off reads them.
set cell_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
foreach macro $::env(FLAT_MACROS) {
  read_liberty $::env(FLAT_SRAM)/lib/${macro}_[dict get $sram_suffix $corner].lib
}
read_liberty $::env(ABSTRACT_VIEWS)/mar_despreader_$corner.lib

# NETLIST
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mar_bank
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "mar_despreader" || [get_property $cell is_hierarchical]} {
    error "$instance is not a mar_despreader view in $::env(FLAT_TOP_NETLIST)"
  }
}
stamp linked

# PARASITICS AND CONSTRAINTS
# The top's SPEF is read again after the SDC, because a set_load given after
# it is timed wrongly until then. The analysis switches are those that the
# sign-off command sets after its SDC.
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(FLAT_TOP_SPEF)
stamp "constraints read"

# RESOLVED CONSTRAINTS
# The set as this session resolved it, with numbers, object names and the
# reference pin that at_mean_arrival chose among the top's own registers.
# The flat side of the comparison reads it instead of the source set, so
# that both sides count the port budgets from the same register.
if {[info exists ::env(ABSTRACT_RESOLVED_SDC)]} {
  set resolved $::env(ABSTRACT_RESOLVED_SDC)
  write_sdc -no_timestamp -digits 6 $resolved.part
  file rename -force $resolved.part $resolved
  stamp "resolved constraints written to $resolved"
}

# SLACK BY BIT
# The worst slack of any path through the pin. A bit that no path reaches is
# written as untimed, so that the comparison sees it.
sta::find_requireds
set rows {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set bit [get_property $pin lib_pin_name]
    if {$bit in {clk scan_en test_mode}} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      error "$instance/$bit has direction $direction"
    }
    foreach check $checks {
      set side [dict get {setup max hold min} $check]
      set worst [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
      if {$worst eq "NULL" || abs([$worst slack]) > 1e-3} {
        set slack untimed
      } else {
        set slack [format %.4f [expr {[$worst slack] * 1e9}]]
      }
      lappend rows [list $instance $bit $direction $check $slack]
    }
  }
  stamp "$instance measured"
}
if {![llength $rows]} {
  error "no partition pin found"
}

# OUTPUT
set handle [open $output.part w]
puts $handle "mode,corner,check,instance,bit,direction,slack_ns"
foreach row $rows {
  lassign $row instance bit direction check slack
  puts $handle "$mode,$corner,$check,$instance,$bit,$direction,$slack"
}
close $handle
file rename -force $output.part $output
puts "abstract ports: [llength $rows] rows in $output"
