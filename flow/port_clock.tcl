# Output port registers onto clock leaves near the clock's mean arrival
#
# The output budgets count from the mean clock arrival at the registers, and a register that
# drives an output port must be clocked within 0.5 ns of that mean (the sign-off's bar with
# SRAMs on the die). In run 17 the tree step hung the line_tx_clk registers of lines 3 and 4
# on clknet_leaf_995, behind the repair's wire buffer wire17242 (a buf_16 on a 0.364 pF
# branch), and the routed database clocked them 0.516 ns after the mean at the slow corner;
# line 5's register, on a neighbouring leaf, was 0.50 ns after it.
#
# Each register in the fan-in of an output port whose late clock arrival at the loaded corners
# exceeds the mean late arrival of its clock's registers (SRAMs aside) by more than the limit
# is moved onto the nearest leaf of the same clock whose registers are clocked within half the
# limit of the mean: a net driven by a clock buffer that feeds register clock pins and antenna
# diodes only, and has room for one more register under the fanout limit of 8. Only the clock
# pin's connection changes; no cell moves. Registers clocked early are left alone: the line
# synchronizers are early on purpose (listed as clock offsets for the sign-off).
#
# Returns the list of nets that lost a register, whose wires must be removed with the nets
# of the moved registers. The timer must have parasitics of the routed nets loaded.

proc port_clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "port_clock: no register clocked by $clock"
  }
  return [expr {$sum / $count}]
}

proc port_clock_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaves of a clock: {net {x y registers arrival}} for each net driven by a clock buffer whose
# loads are register clock pins of that clock and antenna diodes only
proc port_clock_leaves {clock} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    set sum 0.0
    set usable 1
    foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_antenna* [$master getName]]} {
        continue
      }
      if {[$master isBlock] || [$iterm getMTerm] ne [$master findMTerm CLK]} {
        set usable 0
        break
      }
      if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
        set usable 0
        break
      }
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr registers
    }
    if {!$usable || $registers == 0} {
      continue
    }
    lassign [port_clock_center [$driver getInst]] x y
    dict set leaves [$net getName] [list $x $y $registers [expr {$sum / $registers}]]
  }
  return $leaves
}

proc move_late_port_registers {clock limit_ns radius_um} {
  set block [ord::get_db_block]
  set radius [ord::microns_to_dbu $radius_um]
  set mean [port_clock_mean $clock]
  puts [format "port_clock: %s mean late arrival %.3f ns" $clock $mean]

  # registers of the clock in the fan-in of the output ports
  set registers {}
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {![string match */CLK $name]} {
      continue
    }
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
      continue
    }
    dict set registers $name $pin
  }
  puts "port_clock: [dict size $registers] registers of $clock drive output ports"

  set leaves [port_clock_leaves $clock]
  set emptied {}
  set moved 0
  dict for {name pin} $registers {
    set arrival [get_property $pin arrival_max_rise]
    set late [expr {$arrival - $mean}]
    puts [format "port_clock: %s at %.3f ns, %+.3f ns from the mean" $name $arrival $late]
    if {$late <= $limit_ns} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set old_net [$iterm getNet]
    lassign [port_clock_center $inst] rx ry
    set best ""
    set best_distance 0
    dict for {leaf data} $leaves {
      lassign $data x y count leaf_arrival
      if {$leaf eq [$old_net getName] || $count >= 8 || abs($leaf_arrival - $mean) > $limit_ns / 2} {
        continue
      }
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$distance <= $radius && ($best eq "" || $distance < $best_distance)} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "port_clock: no leaf within $radius_um um for $name"
      continue
    }
    set net [$block findNet $best]
    $iterm disconnect
    $iterm connect $net
    lassign [dict get $leaves $best] x y count leaf_arrival
    dict set leaves $best [list $x $y [expr {$count + 1}] $leaf_arrival]
    dict set emptied [$old_net getName] $old_net
    puts [format "port_clock: %s moved from %s to %s (%.3f ns, %.0f um away)" $name \
      [$old_net getName] $best $leaf_arrival [ord::dbu_to_microns $best_distance]]
    incr moved
  }
  utl::info FLW 67 "$moved output port registers of $clock moved to leaves near the mean arrival"
  return [dict values $emptied]
}
