# Metal5 notches where the SRAM grid meets a rail's via stack
#
# An SRAM grid's Metal5 stripe runs a few um past the macro's edge, and a rail of the same net
# that ends at the macro's halo has a Metal5 landing in its via stack there. The two can face
# each other closer than Metal5 allows: under the 0.21 um minimum space (M5.b), or, beside the
# 3 um stripe over a run of more than 1 um, under the 0.24 um wide-line space (M5.e). The router
# checks neither, since both shapes are supply wiring. So each gap between two supply Metal5
# shapes of one net that is narrower than the technology's spacing table asks, for the wider
# shape and the length that they face each other, is filled.

proc fill_metal5_notches {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal5]
  set filled 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          set x0 [$box xMin]
          set y0 [$box yMin]
          set x1 [$box xMax]
          set y1 [$box yMax]
          lappend boxes [list $x0 $y0 $x1 $y1 [expr {min($x1 - $x0, $y1 - $y0)}]]
        }
      }
    }
    set fills {}
    foreach first $boxes {
      lassign $first ax0 ay0 ax1 ay1 awidth
      foreach second $boxes {
        lassign $second bx0 by0 bx1 by1 bwidth
        set width [expr {max($awidth, $bwidth)}]

        # second above first, overlapping in x
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set gap [expr {$by0 - $ay1}]
        if {$x1 > $x0 && $gap > 0 && $gap < [$layer findV55Spacing $width [expr {$x1 - $x0}]]} {
          lappend fills [list $x0 $ay1 $x1 $by0]
        }

        # second to the right of first, overlapping in y
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        set gap [expr {$bx0 - $ax1}]
        if {$y1 > $y0 && $gap > 0 && $gap < [$layer findV55Spacing $width [expr {$y1 - $y0}]]} {
          lappend fills [list $ax1 $y0 $bx0 $y1]
        }
      }
    }

    # a notch filled by an earlier call
    set open {}
    foreach fill [lsort -unique $fills] {
      lassign $fill fx0 fy0 fx1 fy1
      set covered 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $fx0 && $y0 <= $fy0 && $x1 >= $fx1 && $y1 >= $fy1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend open $fill
      }
    }
    if {$open eq {}} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $open {
      odb::dbSBox_create $swire $layer {*}$box STRIPE
      utl::info FLW 95 [format "%s: Metal5 notch filled at (%.2f, %.2f) over %.2f um" [$net getName] \
        [expr {[lindex $box 0] / double([$block getDbUnitsPerMicron])}] \
        [expr {[lindex $box 1] / double([$block getDbUnitsPerMicron])}] \
        [expr {max([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1]) \
          / double([$block getDbUnitsPerMicron])}]]
      incr filled
    }
  }
  utl::info FLW 96 "$filled Metal5 notches filled"
}
