# Decap cells in the free sites, before detailed routing
#
# Plain filler carries little Activ, Metal1 or GatPoly, and the rows are half empty, so
# the density rules need more than the GDS fill can add outside the rows. The keep-out
# stays empty for the process monitor, which makes the windows beside it the tightest.
# We fill every free span of the rows with decap cells, which the router then sees as
# fixed Metal1. Decap placed after routing breaks rule M1.b next to routed Metal1.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# decap masters, widest first
set masters {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "decap: no master $name"
  }
  lappend masters $master
}

# rows by their lower edge; a row cut by a macro has several segments
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [[[lindex $rows 0] getBBox] yMin]
array unset busy
foreach row $rows {
  set busy([[$row getBBox] yMin]) {}
}

# occupied spans, from placed instances and placement blockages
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach box $boxes {
  set first [expr {$row_base + (([$box yMin] - $row_base) / $row_height) * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    if {[info exists busy($y)]} {
      lappend busy($y) [list [$box xMin] [$box xMax]]
    }
  }
}

# fill each free span from the left, on the row's sites
set added 0
set added_area 0
foreach row $rows {
  set box [$row getBBox]
  set row_y [$box yMin]
  set row_end [$box xMax]
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set spans [lsort -integer -index 0 $busy($row_y)]
  lappend spans [list $row_end $row_end]
  set x [$box xMin]
  foreach span $spans {
    lassign $span busy_start busy_end
    set free_end [expr {min($busy_start, $row_end)}]
    foreach master $masters {
      set width [$master getWidth]
      while {$x + $width <= $free_end} {
        set inst [odb::dbInst_create $block $master "decap_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        incr added
        set added_area [expr {$added_area + $width * $row_height}]
        set x [expr {$x + $width}]
      }
    }
    if {$busy_start >= $row_end} {
      break
    }
    if {$busy_end > $x} {
      set x [expr {$origin + (($busy_end - $origin + $site_width - 1) / $site_width) * $site_width}]
    }
  }
}
array unset busy

global_connect
puts "decap: $added decap cells, [format %.0f [expr {$added_area / double($dbu) / $dbu}]] um2"
check_placement -verbose
