# Clock leaf buffers beside their registers
#
# The tree builder put some leaf buffers far from the registers that they drive: in run 7 a
# leaf at the east end of the receive-context SRAM's channel drove four request registers
# 370 um to the west, and 358 register clock pins had slews up to 438 ps at the typical
# corner, against 150 ps. Each clock buffer whose loads are all register clock pins and
# whose distance to their centre exceeds the limit is moved to that centre; the next
# legalisation puts it in the nearest free site. The longer wire moves to the buffer's input,
# where no register sees it.

proc clock_leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc move_far_clock_leaves {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [clock_leaf_loads $net]
    if {$loads eq {}} {
      continue
    }
    set registers {}
    set dummies {}
    set other 0
    foreach iterm $loads {
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$iterm getMTerm] eq [$master findMTerm CLK]} {
        lappend registers $load
      } elseif {[string match clkload* [$load getName]]} {
        # the tree builder's dummy load, which goes with the buffer
        lappend dummies $load
      } else {
        set other 1
      }
    }
    if {$other || $registers eq {}} {
      continue
    }
    set sx 0
    set sy 0
    foreach load $registers {
      set box [$load getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    }
    set cx [expr {$sx / [llength $registers]}]
    set cy [expr {$sy / [llength $registers]}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance <= $limit} {
      continue
    }
    foreach cell [concat [list $inst] $dummies] {
      set cell_box [$cell getBBox]
      $cell setLocation [expr {$cx - ([$cell_box xMax] - [$cell_box xMin]) / 2}] \
        [expr {$cy - ([$cell_box yMax] - [$cell_box yMin]) / 2}]
      $cell setPlacementStatus PLACED
    }
    incr moved
    puts [format "clock_leaves: %s moved %.0f um to its %d registers" [$inst getName] \
      [ord::dbu_to_microns $distance] [llength $registers]]
  }
  utl::info FLW 65 "$moved clock leaf buffers moved beside their registers"
  return $moved
}

# Registers far from a clock buffer that also drives other buffers
#
# Some registers hang on a branch of the tree beside the next level's buffers, and the repair
# after the tree can put a wire buffer into such a branch. In run 8 one such branch ran from a
# wire buffer over 490 um of wire to two jitter-buffer read-data registers, whose clock pins
# had 218 ps of slew at the typical corner, against 150 ps. Each register clock pin farther
# than the limit from its net's driver, on a clock net that drives anything but registers, is
# given a buffer of its own at its place; registers of one net within the limit of each other
# share one. With report_only set, the registers are listed and nothing changes.
proc buffer_far_clock_registers {limit_um {report_only 0}} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set groups {}
  foreach net [$block getNets] {
    # any net into a register's clock pin: the repair's wire buffers leave their nets as
    # signal nets
    if {[$net isSpecial]} {
      continue
    }
    set driver ""
    set registers {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        if {[$iterm getMTerm] eq [[$load getMaster] findMTerm CLK]} {
          lappend registers $iterm
        } else {
          set other 1
        }
      }
    }
    if {$driver eq "" || !$other || $registers eq {}} {
      continue
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    # far registers, grouped greedily by distance to each group's first member
    set net_groups {}
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $limit} {
        continue
      }
      set placed 0
      for {set i 0} {$i < [llength $net_groups]} {incr i} {
        lassign [lindex $net_groups $i] gx gy members
        if {abs($x - $gx) + abs($y - $gy) <= $limit && [llength $members] < 8} {
          lappend members [list $iterm $x $y]
          lset net_groups $i [list $gx $gy $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend net_groups [list $x $y [list [list $iterm $x $y]]]
      }
      puts [format "clock_registers: %s/CLK %.0f um from %s (%s)" [[$iterm getInst] getName] \
        [ord::dbu_to_microns $distance] [$driver getName] [$net getName]]
    }
    foreach group $net_groups {
      lappend groups [list $net [lindex $group 2]]
    }
  }
  if {$report_only} {
    utl::info FLW 66 "[llength $groups] groups of far clock registers found"
    return [llength $groups]
  }
  set index 0
  foreach group $groups {
    lassign $group net members
    set sx 0
    set sy 0
    foreach member $members {
      lassign $member iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [ord::dbu_to_microns [expr {$sx / [llength $members]}]]
    set cy [ord::dbu_to_microns [expr {$sy / [llength $members]}]]
    while {[$block findInst clkreg_buf_$index] ne "NULL"} {
      incr index
    }
    # the timer's pins of the members, found among the net's pins
    set iterms [lmap member $members {lindex $member 0}]
    set pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[lsearch -exact $iterms [sta::sta_to_db_pin $pin]] >= 0} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != [llength $members]} {
      error "clock_registers: [llength $pins] of [llength $members] pins found on [$net getName]"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $cx $cy] -buffer_name clkreg_buf_$index -net_name clkreg_net_$index
    # the buffer and net as inserted (the command may add a number to the names)
    set new_net [[lindex $iterms 0] getNet]
    set buffer ""
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$new_net eq $net || $buffer eq "" || [[$buffer getMaster] getName] ne "sg13g2_buf_8"} {
      error "clock_registers: no buffer inserted on [$net getName]"
    }
    $new_net setSigType CLOCK
    $buffer setPlacementStatus PLACED
    puts [format "clock_registers: %s at (%.1f, %.1f) for %d registers on %s" \
      [$buffer getName] $cx $cy [llength $members] [$net getName]]
    incr index
  }
  utl::info FLW 66 "[llength $groups] clock buffers added for registers far from their drivers"
  return [llength $groups]
}
