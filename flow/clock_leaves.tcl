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
