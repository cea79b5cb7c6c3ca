set corner $::env(BANK_CORNER)
set cell_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib

# TOP AS SIGN-OFF TIMES IT
# The partitions by their views, in sta. The SPEF is read ahead of the SDC,
# whose reference registers follow the clock arrivals, and again after it,
# because those arrivals leave each net with a reduced model that a later
# set_load does not reach.
if {$::env(BANK_CHECK_DESIGN) eq "mar_bank"} {
  foreach macro $::env(BANK_SRAMS) {
    read_liberty $::env(BANK_SRAM_DIR)/lib/${macro}_[dict get $sram_suffix $corner].lib
  }
  read_liberty $::env(BANK_PARTITION_VIEWS)/mar_despreader_$corner.lib
  read_verilog $::env(BANK_TOP_NETLIST)
  link_design mar_bank
  read_spef $::env(BANK_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(BANK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(BANK_TOP_SPEF)
  puts "reference registers: [lsort [array names ::clock_arrival::chosen]]"

# WRAPPER
# The bank as one macro, its abstract and one view, in openroad.
} else {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(BANK_LEF)
  read_liberty $::env(BANK_LIBERTY)
  read_verilog $::env(PROJECT_DIR)/tests/cases/mar_bank_wrapper.v
  link_design mar_bank_wrapper
  read_sdc $::env(PROJECT_DIR)/tests/cases/mar_bank_wrapper.sdc
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# WORST SLACK BY PORT
# A clock, a port held by case analysis and a port that no check reaches get
# no row.
set out [open $::env(BANK_CHECK_CSV) w]
puts $out "port,check,slack_ns"
set rows 0
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port in {clk reg_clk} || [sta::pin_sim_logic_value [sta::find_pin $port]] in {0 1}} {
    continue
  }
  foreach check {setup hold} side {max min} {
    set slack [get_property [get_ports $port] slack_$side]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    puts $out [format "%s,%s,%.4f" $port $check $slack]
    incr rows
  }
}
close $out
if {!$rows} {
  error "no timed port in $::env(BANK_CHECK_DESIGN)"
}
puts "bank wrapper check: $::env(BANK_CHECK_DESIGN) $corner $::env(SIGNOFF_MODE), $rows port slacks in $::env(BANK_CHECK_CSV)"
