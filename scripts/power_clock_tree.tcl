read_db $::env(TREE_DB)
set block [ord::get_db_block]
set table [open $::env(TREE_TSV) w]
puts $table "kind\tinstance\tmaster\tpin\tlevel\tdriver\tgate\tclock\tfanout"

# CELL KINDS
# The walk passes buffers, inverters, delay cells, clock muxes and clock
# gates, and stops at every other pin that the clock reaches.
proc cell_kind {master pin} {
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[regexp {_(slgcp|lgcp)_} $name]} {
    return [expr {$pin eq "CLK" ? "gate" : "other"}]
  }
  if {[regexp {_(buf|inv|dlygate[0-9a-z]*)_} $name]} {
    return buffer
  }
  if {[regexp {_mux2_} $name]} {
    return [expr {$pin in {A0 A1} ? "buffer" : "other"}]
  }
  if {[regexp {_s?df[a-z]*_} $name]} {
    return [expr {$pin eq "CLK" ? "flop" : "other"}]
  }
  if {[regexp {_dl[a-z]*_} $name]} {
    return [expr {$pin in {GATE GATE_N} ? "latch" : "other"}]
  }
  return other
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# WALK FROM EACH CLOCK PORT
set ports [split $::env(TREE_CLOCKS) { }]
set walked 0
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "no clock port $port"
    continue
  }
  incr walked
  set queue [list [list [$bterm getNet] 0 $port -]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level driver gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set kind [cell_kind $master $pin]
      if {$kind in {buffer gate}} {
        if {[info exists seen($name)]} {
          continue
        }
        set seen($name) 1
        set next [output_net $inst]
        set fanout [expr {$next eq "NULL" ? 0 : [net_fanout $next]}]
        puts $table [join [list $kind $name [$master getName] $pin [expr {$level + 1}] $driver $gate $port $fanout] \t]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$level + 1}] $name [expr {$kind eq "gate" ? $name : $gate}]]
        }
      } else {
        puts $table [join [list $kind $name [$master getName] $pin $level $driver $gate $port -] \t]
      }
    }
  }
}
close $table

if {!$walked} {
  error "none of the clock ports $ports is in [$block getName]"
}
puts "TREE WRITTEN"
