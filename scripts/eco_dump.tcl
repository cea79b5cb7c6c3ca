# Writes a design's connectivity as tab-separated lines for scripts/eco_patch.py:
#   I inst master x y status, T inst pin io net, P port io net, N net type
# Supply pins and nets are left out.
source $::env(PROJECT_DIR)/flow/libraries.tcl
if {[info exists ::env(ECO_NETLIST)]} {
  read_verilog $::env(ECO_NETLIST)
  link_design $::env(FLOW_DESIGN)
} else {
  read_db $::env(ECO_DB)
}
set output [open $::env(ECO_DUMP) w]
set block [ord::get_db_block]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  puts $output "N\t[$net getName]\t$type"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $output "P\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $output "I\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $output "T\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
  }
}
close $output
