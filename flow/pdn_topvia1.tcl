# TopVia1 where the core grid meets an SRAM grid
#
# Where a core TopMetal1 stripe straddles an SRAM's edge, the SRAM grid's Metal5 stripe
# runs on under it with a TopVia1 array of its own, and a rail of the same net that ends
# at the macro's halo can lie across that array with its own TopVia1 row on another cut
# grid. The two arrays then overlap or come too close, which breaks TopVia1's width and
# space rules (run 6: TV1.a 68, TV1.b 190).
#
# Of two TopVia1 arrays of one net whose outlines touch, the larger comes out: that is the
# SRAM grid's array on the edge stripe, and the SRAM stripe keeps its arrays under every
# other TopMetal1 stripe across the macro, while the rail keeps its own stack. Taking the
# rail's row out instead cut two VSS rails off the grid in run 8's floorplan, where the
# rail's Metal5 landing did not reach the SRAM stripe.

proc topvia1_boxes {net cut_layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layers {}
      foreach via_box [$via getBoxes] {
        lappend layers [[$via_box getTechLayer] getName]
      }
      if {$cut_layer in $layers} {
        lappend found $box
      }
    }
  }
  return $found
}

proc remove_overlapping_topvia1 {} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu 20.0]
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set boxes [topvia1_boxes $net TopVia1]
    # boxes by bin of their lower left corner, so that each pair is met near its place
    array unset bins
    set index 0
    foreach box $boxes {
      set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
      lappend bins($key) $index
      set outline($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set area($index) [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      incr index
    }
    set doomed {}
    for {set i 0} {$i < $index} {incr i} {
      lassign $outline($i) x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
          if {![info exists bins($bx,$by)]} {
            continue
          }
          foreach j $bins($bx,$by) {
            if {$j <= $i} {
              continue
            }
            lassign $outline($j) u0 v0 u1 v1
            if {$u0 > $x1 || $u1 < $x0 || $v0 > $y1 || $v1 < $y0} {
              continue
            }
            dict set doomed [expr {$area($i) < $area($j) ? $j : $i}] 1
          }
        }
      }
    }
    foreach i [dict keys $doomed] {
      lassign $outline($i) x0 y0 x1 y1
      puts [format "pdn_topvia1: %s array at (%.2f %.2f) - (%.2f %.2f) removed" $net_name \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      odb::dbSBox_destroy [lindex $boxes $i]
      incr removed
    }
    array unset outline
    array unset area
  }
  puts "pdn_topvia1: $removed SRAM grid TopVia1 arrays removed where they met a rail's row"
  return $removed
}

remove_overlapping_topvia1
