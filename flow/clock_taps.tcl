# Taps in the free-running core clock tree

# empty where core_clk does not arrive, as at the clock muxes' test inputs
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals core_clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk slow]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# Buffer outputs below the root, as {net x y arrival}. Only buffers are followed, never a
# clock gate, so every tap runs free.
proc free_clock_taps {root_net} {
  set taps {}
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore] || [[$iterm getMTerm] getName] ne "A"} {
          continue
        }
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
          continue
        }
        set output_net [[$inst findITerm X] getNet]
        if {$output_net eq "NULL"} {
          continue
        }
        set arrival [slow_arrival [get_pins [$inst getName]/X]]
        if {$arrival eq ""} {
          continue
        }
        set box [$inst getBBox]
        lappend taps [list $output_net [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
        lappend next $output_net
      }
    }
    set frontier $next
  }
  return $taps
}

# The tap whose arrival, with the wire's share to (x, y), comes closest to the target
proc nearest_clock_tap {taps x y target wire_delay_per_mm fanout_limit} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    if {[load_count $net] >= $fanout_limit} {
      continue
    }
    set distance_mm [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) / 1000.0}]
    set cost [expr {abs($arrival + $wire_delay_per_mm * $distance_mm - $target) + 0.05 * $distance_mm}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}
