# Core supply pad straps
#
# Each stripe of a spine is continued from the ring to the supply bar of the pad that it
# points at. A strap runs on the top metal that the ring leaves free on its side, so that
# it can cross the outer ring, unless another net's pin or wire on that layer is in the
# way. On the north and south sides that holds for VDD, whose TopMetal1 bar lies behind
# the VSS bar, so VDD joins its outer ring on TopMetal2. TopVia2 arrays join a strap to
# the bar or ring segment on the other layer.

proc overlap {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  set x0 [expr {max($x0, $u0)}]
  set y0 [expr {max($y0, $v0)}]
  set x1 [expr {min($x1, $u1)}]
  set y1 [expr {min($y1, $v1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc side_of {box core} {
  lassign $box x0 y0 x1 y1
  if {$y1 <= [$core yMin]} { return south }
  if {$y0 >= [$core yMax]} { return north }
  if {$x1 <= [$core xMin]} { return west }
  if {$x0 >= [$core xMax]} { return east }
  return {}
}

proc ring_segment {net side core} {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
        continue
      }
      set upright [expr {[$shape getDY] > [$shape getDX]}]
      if {[side_of [box_of $shape] $core] eq $side && $upright == ($side in {west east})} {
        return [list [$shape getTechLayer] [box_of $shape]]
      }
    }
  }
  utl::error FLW 40 "[$net getName] has no ring segment on the $side side"
}

# A TopVia2 array that fills an overlap of TopMetal1 and TopMetal2, with 0.6 um of
# enclosure, above the kit's 0.5 um
proc top_via {swire box} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cut 900
  set space 1060
  set enclosure 600
  lassign $box x0 y0 x1 y1
  set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
  if {$columns < 1 || $rows < 1} {
    utl::error FLW 41 "No room for a TopVia2 array in $box"
  }
  set name "pad_strap_via_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $setter $enclosure
    }
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 20 * 10}] [expr {($y0 + $y1) / 20 * 10}] STRIPE
}

# Whether the net already has a TopVia2 cut in a box, such as pdngen's between a spine
# and the ring
proc has_top_via {net box} {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
      lassign [$shape getViaXY] x y
      foreach cut [$via getBoxes] {
        if {[[$cut getTechLayer] getName] eq "TopVia2"
            && [overlap $box [list [expr {[$cut xMin] + $x}] [expr {[$cut yMin] + $y}] \
                                   [expr {[$cut xMax] + $x}] [expr {[$cut yMax] + $y}]]] ne ""} {
          return 1
        }
      }
    }
  }
  return 0
}

# Whether a strap comes within spacing of another supply net's wire, or of another net's
# pin on the pad. The spacing is the kit's widest: 5 um on TopMetal2 and 1.64 um on TopMetal1.
proc blocked {box layer net pad} {
  set spacing [ord::microns_to_dbu [expr {[$layer getName] eq "TopMetal2" ? 5.0 : 1.64}]]
  lassign $box x0 y0 x1 y1
  set reach [list [expr {$x0 - $spacing + 1}] [expr {$y0 - $spacing + 1}] \
                  [expr {$x1 + $spacing - 1}] [expr {$y1 + $spacing - 1}]]
  foreach other [[ord::get_db_block] getNets] {
    if {$other eq $net || [$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer && [overlap $reach [box_of $shape]] ne ""} {
          return 1
        }
      }
    }
  }
  foreach iterm [$pad getITerms] {
    if {[$iterm getNet] eq $net} {
      continue
    }
    foreach pair [$iterm getGeometries] {
      lassign $pair pin_layer rect
      if {$pin_layer eq $layer && [overlap $reach [box_of $rect]] ne ""} {
        return 1
      }
    }
  }
  return 0
}

# Across-extents of the net's top-metal stripes that run from the core past its edge on
# this side and lie within the pad, which are the spine's
proc spine_spans {net side pad_box core} {
  lassign $pad_box pad_x0 pad_y0 pad_x1 pad_y1
  set spans {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"
          || [[$shape getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
        continue
      }
      lassign [box_of $shape] x0 y0 x1 y1
      switch $side {
        south { set found [expr {$y0 < [$core yMin] && $y1 > [$core yMin] && $x0 >= $pad_x0 && $x1 <= $pad_x1}] }
        north { set found [expr {$y1 > [$core yMax] && $y0 < [$core yMax] && $x0 >= $pad_x0 && $x1 <= $pad_x1}] }
        west { set found [expr {$x0 < [$core xMin] && $x1 > [$core xMin] && $y0 >= $pad_y0 && $y1 <= $pad_y1}] }
        east { set found [expr {$x1 > [$core xMax] && $x0 < [$core xMax] && $y0 >= $pad_y0 && $y1 <= $pad_y1}] }
      }
      if {$found} {
        lappend spans [expr {$side in {south north} ? [list $x0 $x1] : [list $y0 $y1]}]
      }
    }
  }
  return [lsort -unique $spans]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

foreach pad [$block getInsts] {
  switch [[$pad getMaster] getName] {
    sg13g2_IOPadVdd { set pin_name vdd }
    sg13g2_IOPadVss { set pin_name vss }
    default { continue }
  }
  set iterm [$pad findITerm $pin_name]
  set net [$iterm getNet]
  lassign [box_of [$pad getBBox]] pad_x0 pad_y0 pad_x1 pad_y1
  set side [side_of [list $pad_x0 $pad_y0 $pad_x1 $pad_y1] $core]
  lassign [ring_segment $net $side $core] ring_layer ring_box
  lassign $ring_box ring_x0 ring_y0 ring_x1 ring_y1

  # supply bars along the core edge of the pad, not the bond pad's landing at its outer edge
  set bar($top_metal1) {}
  set bar($top_metal2) {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    set depth [expr {$side in {west east} ? [$rect dx] : [$rect dy]}]
    if {$layer in [list $top_metal1 $top_metal2] && $depth >= [ord::microns_to_dbu 10.0]} {
      set bar($layer) [box_of $rect]
    }
  }

  set spans [spine_spans $net $side [list $pad_x0 $pad_y0 $pad_x1 $pad_y1] $core]
  if {$spans eq ""} {
    utl::error FLW 44 "No [$net getName] spine points at [$pad getName]"
  }

  foreach span $spans {
    lassign $span low high
    set strap {}
    set free_layer [expr {$ring_layer eq $top_metal1 ? $top_metal2 : $top_metal1}]
    foreach layer [list $free_layer $ring_layer] {
      set other_layer [expr {$layer eq $top_metal1 ? $top_metal2 : $top_metal1}]
      set pin [expr {$bar($layer) ne "" ? $bar($layer) : $bar($other_layer)}]
      if {$pin eq ""} {
        continue
      }
      lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
      switch $side {
        west { set box [list $pin_x0 $low $ring_x1 $high] }
        east { set box [list $ring_x0 $low $pin_x1 $high] }
        south { set box [list $low $pin_y0 $high $ring_y1] }
        north { set box [list $low $ring_y0 $high $pin_y1] }
      }
      if {[overlap $box $pin] ne "" && ![blocked $box $layer $net $pad]} {
        set strap [list $layer $box $pin]
        break
      }
    }
    if {$strap eq ""} {
      utl::error FLW 42 "No clear layer for a strap from [$pad getName] to the [$net getName] ring"
    }

    lassign $strap layer box pin
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer {*}$box STRIPE
    if {$bar($layer) eq ""} {
      top_via $swire [overlap $box $pin]
    }
    if {$ring_layer ne $layer && ![has_top_via $net [overlap $box $ring_box]]} {
      top_via $swire [overlap $box $ring_box]
    }
    utl::info FLW 43 "[$pad getName]: [$net getName] strap on [$layer getName],\
      [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] x [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}] um"
  }
}
