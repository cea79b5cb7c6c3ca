# TIE SHARING
# The floorplan's repair_tie_fanout leaves one tie cell for every tied pin,
# most of them the unused resets of scan flops. share_ties lets one tie of
# each kind serve up to max_fanout pins within max_distance um (Manhattan,
# from the tie's output pin) and removes the spare ties with their nets.
# The kit's Liberty gives every output a fanout limit of 8 and a tie output
# the default capacitance limit of 0.3 pF. Eight pins of 5 fF at most and a
# tree inside a 100 um diamond (under 400 um of wire at 0.17 fF/um) load a
# tie with about 0.1 pF, so fanout, not capacitance, sets the group size.

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tie [$inst getName] has no output pin"
}

proc tie_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc tie_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Ties, tied pins and the worst fanout and distance, checking each tie net.
proc tie_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create ties 0 pins 0 fanout 0 distance 0.0 sg13g2_tiehi 0 sg13g2_tielo 0]
  set tied [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      continue
    }
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
      error "tie [$inst getName] is a $master, expected sg13g2_tiehi or sg13g2_tielo"
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      error "tie [$inst getName] is [$inst getPlacementStatus], expected PLACED"
    }
    set output [tie_output $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
      error "tie [$inst getName] drives no net"
    }
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      error "tie net [$net getName] is special or dont_touch"
    }
    if {[llength [$net getBTerms]]} {
      error "tie net [$net getName] reaches a port"
    }
    lassign [tie_pin_location $output] tie_x tie_y
    set fanout 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {![$iterm isInputSignal]} {
        error "tie net [$net getName] has [tie_pin_name $iterm], which is not a signal input"
      }
      lassign [tie_pin_location $iterm] x y
      set distance [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu)}]
      if {$distance > [dict get $figures distance]} {
        dict set figures distance $distance
      }
      dict set tied [tie_pin_name $iterm] $master
      incr fanout
    }
    if {$fanout == 0} {
      error "tie [$inst getName] drives no pin"
    }
    dict incr figures ties
    dict incr figures $master
    dict incr figures pins $fanout
    if {$fanout > [dict get $figures fanout]} {
      dict set figures fanout $fanout
    }
  }
  dict set figures tied $tied
  return $figures
}

proc share_ties {max_fanout max_distance} {
  if {![string is integer -strict $max_fanout] || $max_fanout < 1} {
    error "tie fanout limit '$max_fanout' must be a whole number of at least 1"
  }
  if {![string is double -strict $max_distance] || $max_distance <= 0} {
    error "tie distance limit '$max_distance' must be a positive length in um"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($max_distance * $dbu)}]

  set before [tie_figures]
  if {[dict get $before ties] == 0} {
    error "[$block getName] has no tie cells to share"
  }

  # A level whose ties already serve several pins each, within the fanout
  # limit, has been through here: it is reported and left as it is.
  if {[dict get $before ties] < [dict get $before pins] && [dict get $before fanout] <= $max_fanout} {
    puts [format "ties: already shared, %d ties for %d pins, worst fanout %d, worst distance %.2f um" \
      [dict get $before ties] [dict get $before pins] [dict get $before fanout] [dict get $before distance]]
    return
  }
  set moved 0

  # PINS AND TIES BY KIND
  # Both are binned on a grid of the reach, so that every candidate of a
  # point lies in its own bin or the eight around it.
  foreach master {sg13g2_tiehi sg13g2_tielo} {
    set pins {}
    set ties {}
    array unset pin_bins
    array unset tie_bins
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set output [tie_output $inst]
      lassign [tie_pin_location $output] x y
      set index [llength $ties]
      lappend ties [list $inst $x $y]
      lappend tie_bins([expr {$x / $reach}],[expr {$y / $reach}]) $index
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} {
          continue
        }
        lassign [tie_pin_location $iterm] x y
        set pin_index [llength $pins]
        lappend pins [list $iterm $x $y $index]
        lappend pin_bins([expr {$x / $reach}],[expr {$y / $reach}]) $pin_index
      }
    }
    if {![llength $ties]} {
      continue
    }

    # SWEEP ORDER
    # Columns of the reach's width, up one column and down the next.
    set order {}
    set index 0
    foreach pin $pins {
      lassign $pin iterm x y
      set column [expr {$x / $reach}]
      lappend order [list $column [expr {$column % 2 ? -$y : $y}] $index]
      incr index
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 0 $order]

    # GROUPS
    # Each pin not yet served picks its own tie if that is still free and
    # within reach, else the nearest free tie within reach. That tie then
    # takes the nearest pins still unserved, up to the fanout limit. A pin
    # with no free tie in reach joins the nearest group in reach that has
    # room. Failing both, the nearest free tie is moved to the row site
    # nearest to the pin, clear of placement blockages, because global
    # placement leaves the ties of SRAM pins up to 900 um away from them.
    array unset served
    array unset taken
    set groups {}
    foreach entry $order {
      set seed [lindex $entry 2]
      if {[info exists served($seed)]} {
        continue
      }
      lassign [lindex $pins $seed] seed_iterm seed_x seed_y own
      set column [expr {$seed_x / $reach}]
      set row [expr {$seed_y / $reach}]
      set best ""
      set best_distance [expr {$reach + 1}]
      lassign [lindex $ties $own] inst x y
      if {![info exists taken($own)] && abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        set best_distance -1
        set best $own
      }
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$column + $dx}],[expr {$row + $dy}]
          if {![info exists tie_bins($key)]} {
            continue
          }
          foreach candidate $tie_bins($key) {
            if {[info exists taken($candidate)]} {
              continue
            }
            lassign [lindex $ties $candidate] inst x y
            set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            if {$distance < $best_distance} {
              set best $candidate
              set best_distance $distance
            }
          }
        }
      }
      if {$best eq ""} {
        set room ""
        set room_distance [expr {$reach + 1}]
        set group_index 0
        foreach group $groups {
          lassign $group tie members
          lassign [tie_pin_location [tie_output $tie]] x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {[llength $members] < $max_fanout && $distance < $room_distance} {
            set room $group_index
            set room_distance $distance
          }
          incr group_index
        }
        if {$room ne ""} {
          lassign [lindex $groups $room] tie members
          lset groups $room [list $tie [concat $members [list $seed]]]
          set served($seed) 1
          continue
        }
        set best_distance ""
        set candidate 0
        foreach entry $ties {
          lassign $entry inst x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {![info exists taken($candidate)] && ($best_distance eq "" || $distance < $best_distance)} {
            set best $candidate
            set best_distance $distance
          }
          incr candidate
        }
        if {$best eq ""} {
          error "no free $master is left for [tie_pin_name $seed_iterm]"
        }
        set tie [lindex $ties $best 0]
        set width [[$tie getMaster] getWidth]
        set height [[$tie getMaster] getHeight]
        set spot ""
        set spot_distance ""
        foreach site_row [$block getRows] {
          set box [$site_row getBBox]
          set site [[$site_row getSite] getWidth]
          set x [expr {min(max($seed_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
          set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
          set y [$box yMin]
          foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {$y < [$area yMax] && $y + $height > [$area yMin] && $x < [$area xMax] && $x + $width > [$area xMin]} {
              set left [expr {[$box xMin] + ([$area xMin] - $width - [$box xMin]) / $site * $site}]
              set right [expr {[$box xMin] + ([$area xMax] - [$box xMin] + $site - 1) / $site * $site}]
              if {$left < [$box xMin] || ($right + $width <= [$box xMax] && abs($right - $x) < abs($left - $x))} {
                set x $right
              } else {
                set x $left
              }
            }
          }
          if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
          }
          set distance [expr {abs($x + $width / 2 - $seed_x) + abs($y + $height / 2 - $seed_y)}]
          if {$spot_distance eq "" || $distance < $spot_distance} {
            set spot [list $x $y]
            set spot_distance $distance
          }
        }
        if {$spot eq ""} {
          error "no row has room for a tie near [tie_pin_name $seed_iterm]"
        }
        $tie setLocation {*}$spot
        lset ties $best [concat [list $tie] [tie_pin_location [tie_output $tie]]]
        incr moved
      }
      set taken($best) 1
      lassign [lindex $ties $best] tie tie_x tie_y
      set near {}
      set column [expr {$tie_x / $reach}]
      set row [expr {$tie_y / $reach}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$column + $dx}],[expr {$row + $dy}]
          if {![info exists pin_bins($key)]} {
            continue
          }
          foreach candidate $pin_bins($key) {
            if {$candidate == $seed || [info exists served($candidate)]} {
              continue
            }
            lassign [lindex $pins $candidate] iterm x y
            set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
            if {$distance <= $reach} {
              lappend near [list $distance $candidate]
            }
          }
        }
      }
      set members [list $seed]
      foreach pair [lrange [lsort -integer -index 0 $near] 0 [expr {$max_fanout - 2}]] {
        lappend members [lindex $pair 1]
      }
      foreach member $members {
        set served($member) 1
      }
      lappend groups [list $tie $members]
    }

    # RECONNECTION
    foreach group $groups {
      lassign $group tie members
      set net [[tie_output $tie] getNet]
      foreach member $members {
        set iterm [lindex $pins $member 0]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }

    # SPARE TIES
    set index 0
    foreach entry $ties {
      set inst [lindex $entry 0]
      if {![info exists taken($index)]} {
        set net [[tie_output $inst] getNet]
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
          error "spare tie [$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      incr index
    }
  }

  # RESULT
  # Every pin must still be tied, to the same constant, within both limits.
  set after [tie_figures]
  set tied_after [dict get $after tied]
  set changed [expr {abs([dict size $tied_after] - [dict size [dict get $before tied]])}]
  dict for {pin master} [dict get $before tied] {
    if {![dict exists $tied_after $pin] || [dict get $tied_after $pin] ne $master} {
      incr changed
    }
  }
  if {$changed} {
    error "tie sharing changed the constant on $changed pins"
  }
  if {[dict get $after fanout] > $max_fanout} {
    error "a shared tie drives [dict get $after fanout] pins, limit $max_fanout"
  }
  if {[dict get $after distance] > $max_distance} {
    error [format "a shared tie lies %.2f um from a pin, limit %.2f um" [dict get $after distance] $max_distance]
  }
  puts [format "ties: %d before (tiehi %d, tielo %d), %d after (tiehi %d, tielo %d), %d tied pins" \
    [dict get $before ties] [dict get $before sg13g2_tiehi] [dict get $before sg13g2_tielo] \
    [dict get $after ties] [dict get $after sg13g2_tiehi] [dict get $after sg13g2_tielo] [dict get $after pins]]
  puts [format "ties: worst fanout %d (limit %d), worst distance %.2f um (limit %.2f um), %d moved beside a far pin, worst distance before %.2f um" \
    [dict get $after fanout] $max_fanout [dict get $after distance] $max_distance $moved [dict get $before distance]]
  return $after
}
