# PARTITION PORTS ON THE ABSTRACT
# The top as its sign-off times it, with the partitions by their views, one
# corner and mode a session. Each partition pin's worst slack is written for
# comparison with flat timing (scripts/flat_summary.py).
set corner $::env(ABSTRACT_CORNER)
set cell_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set sram_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
foreach macro $::env(FLAT_MACROS) {
  read_liberty $::env(FLAT_SRAM)/lib/${macro}_[dict get $sram_suffix $corner].lib
}
read_liberty $::env(ABSTRACT_VIEWS)/mar_despreader_$corner.lib
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mar_bank
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

# WORST SLACK BY PORT
set check [expr {$::env(ABSTRACT_CHECK) eq "setup" ? "max" : "min"}]
set out [open $::env(ABSTRACT_OUT) w]
puts $out "port,instance,slack_ns,pin"
set rows 0
foreach instance $::env(FLAT_INSTANCES) {
  set worst {}
  foreach pin [get_pins $instance/*] {
    set port [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
    if {$port in {clk scan_en test_mode VDD VSS}} {
      continue
    }
    set slack [get_property $pin slack_$check]
    if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e6} {
      continue
    }
    if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $slack [get_full_name $pin]]
    }
  }
  dict for {port value} $worst {
    puts $out [format "%s,%s,%.3f,%s" $port $instance {*}$value]
    incr rows
  }
}
close $out
if {!$rows} {
  error "no timed partition pin"
}
puts "abstract ports: $rows rows in $::env(ABSTRACT_OUT)"
