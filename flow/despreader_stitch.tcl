# PARTITION CHAINS
# Four chains of the one core clock, each from its scan input to its scan
# output in the pin zone on the east edge.
set east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
if {[dict size $flops] != 1 || ![dict exists $flops clk]} {
  error "partition scan flops are clocked from [dict keys $flops], expected clk alone"
}
set chain 0
foreach order [chains_of [dict get $flops clk] [llength $::env(FLOW_SCAN_IN)] $east] {
  connect_chain [port_net [lindex $::env(FLOW_SCAN_IN) $chain]] $order $enable_net \
    [lindex $::env(FLOW_SCAN_OUT) $chain]
  incr chain
}
