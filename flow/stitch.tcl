# SCAN STITCHING
# Chains are stitched by location after global placement. The flops of one
# clock are cut into bands along the spine-side edge, one band a chain. A
# chain runs away from the spine in the southern half of its band and back
# in the northern half, so that both of its ends lie near the spine. A
# synchronizer's first stage is always followed by its own second stage, so
# that it feeds no other flop and never ends a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name does not exist"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The port that clocks a flop, through buffers and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set input [$cell findITerm $pin]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops in chain order for one band.
proc band_order {band east} {
  set column_width 40.0
  set half [expr {[llength $band] / 2}]
  set keyed {}
  set index 0
  foreach entry $band {
    lassign $entry inst x y
    set column [expr {int(abs($east - $x) / $column_width)}]
    set upward [expr {$column % 2 == 0}]
    if {$index < $half} {
      set key [expr {$column * 1e5 + ($upward ? $y : -$y)}]
    } else {
      set key [expr {1e9 - $column * 1e5 + ($upward ? -$y : $y)}]
    }
    lappend keyed [list $key $inst]
    incr index
  }
  set order {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend order [lindex $pair 1]
  }
  return $order
}

# Cut flops into chain_count bands by y and order each band.
proc chains_of {flops chain_count east} {
  set by_y [lsort -real -index 2 $flops]
  set per_chain [expr {int(ceil([llength $by_y] / double($chain_count)))}]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $by_y [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [follow_synchronizers [band_order $band $east]]
  }
  return $chains
}

# Second stages move right behind their first stages.
proc follow_synchronizers {order} {
  set follower [dict create]
  foreach inst $order {
    if {![regexp {^(.*)stage1(\$.*)?$} [$inst getName] -> path]} {
      continue
    }
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      set next [$load getInst]
      if {[string match "${path}stage2*" [$next getName]] && [[$load getMTerm] getName] eq "D"} {
        dict set follower [$inst getName] $next
      }
    }
  }
  set moved [dict values $follower]
  set placed {}
  foreach inst $order {
    if {$inst in $moved} {
      continue
    }
    lappend placed $inst
    if {[dict exists $follower [$inst getName]]} {
      lappend placed [dict get $follower [$inst getName]]
    }
  }
  return $placed
}

# Chain the flops from start_net and hand the last output to the port.
proc connect_chain {start_net order enable_net output} {
  set block [ord::get_db_block]
  set previous $start_net
  foreach inst $order {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set bterm [$block findBTerm $output]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    $bterm disconnect
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $previous
  puts "chain to $output: [llength $order] flops"
}

# scan flops, their positions and clocks
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops [clock_root $inst] [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
foreach root [dict keys $flops] {
  puts "scan flops on $root: [llength [dict get $flops $root]]"
}
set enable_net [port_net $::env(FLOW_SCAN_ENABLE)]
source $::env(FLOW_STITCH)
