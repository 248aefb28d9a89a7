# SRAM placement
#
# The SRAMs' pins are all on their bottom edge. They are stacked at the west and east
# core edges in pairs: the lower one mirrored (MX) and the upper one upright (R0), so
# that both pin edges face a shared channel, where the capture flops sit. Pairs meet back
# to back across a 20 um gap. Each stack leaves a band at the core's south and north
# edges free for the pad signals that run to the centre column.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set edge_band [expr {round(250.0 * $dbu)}]
set channel [expr {round(90.0 * $dbu)}]
set back_gap [expr {round(20.0 * $dbu)}]

# Each stack stands 40 um in from its core edge. No signal crosses an SRAM north to south,
# so nets between the channels of one stack otherwise detoured outside the core, across
# the ring's via stacks (run 3b's global route: 291 tracks of overflow).
set corridor [expr {round(40.0 * $dbu)}]

# Each SRAM is found by its cell and by the name of its wrapper (jb[3], rxctx), in
# names that the netlist may write with escaped brackets
proc find_sram {wrapper} {
  set pattern "[string map {\[ {\\?\[} \] {\\?\]}} $wrapper]\[./\].*u_mem\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 20 "Expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

# Places a stack bottom up from y and returns the top of the stack
proc place_stack {srams x_edge y} {
  global back_gap channel row_height site_width core corridor
  set index 0
  foreach inst $srams {
    set master [$inst getMaster]
    if {$x_edge eq "west"} {
      set x [expr {[$core xMin] + [snap $corridor $site_width]}]
    } else {
      set x [expr {[$core xMax] - $corridor - [$master getWidth]}]
      set x [expr {[$core xMin] + ([snap [expr {$x - [$core xMin]}] $site_width] - $site_width)}]
    }
    set y [expr {[$core yMin] + [snap [expr {$y - [$core yMin]}] $row_height]}]
    if {$index % 2 == 0} {
      $inst setOrient MX
      set gap $channel
    } else {
      $inst setOrient R0
      set gap $back_gap
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set y [expr {$y + [$master getHeight] + $gap}]
    incr index
  }
  return $y
}

set west_stack {}
foreach wrapper {jb[0] jb[1] jb[2] jb[3] rxctx ab[0] ab[1]} {
  lappend west_stack [find_sram $wrapper]
}
set east_stack {}
foreach wrapper {jb[4] jb[5] jb[6] jb[7]} {
  lappend east_stack [find_sram $wrapper]
}

set west_top [place_stack $west_stack west [expr {[$core yMin] + $edge_band}]]
set east_top [place_stack $east_stack east [expr {[$core yMin] + $edge_band}]]

set keepout_bottom [expr {[$core yMax] - round(350.0 * $dbu)}]
if {$west_top > [$core yMax] - $edge_band || $east_top > $keepout_bottom} {
  utl::error FLW 21 "SRAM stacks do not fit: west top [expr {$west_top / $dbu}], east top [expr {$east_top / $dbu}] um"
}

# Timeslot map at the south centre, pins facing north into the logic
set tsmap [find_sram tsmap]
set tsmap_master [$tsmap getMaster]
set tsmap_x [expr {([$core xMin] + [$core xMax] - [$tsmap_master getWidth]) / 2}]
set tsmap_x [expr {[$core xMin] + [snap [expr {$tsmap_x - [$core xMin]}] $site_width]}]
set tsmap_y [expr {[$core yMin] + [snap [expr {round(40.0 * $dbu)}] $row_height]}]
$tsmap setOrient MX
$tsmap setLocation $tsmap_x $tsmap_y
$tsmap setPlacementStatus FIRM

# No cells in the gaps between backs, and a thin halo along each SRAM's sides
set halo [expr {round(2.0 * $dbu)}]
foreach inst [concat $west_stack $east_stack [list $tsmap]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
}
foreach stack [list $west_stack $east_stack] {
  for {set index 1} {$index < [llength $stack] - 1} {incr index 2} {
    set lower [[lindex $stack $index] getBBox]
    set upper [[lindex $stack [expr {$index + 1}]] getBBox]
    odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]
  }
}

# The corridors beside the stacks are kept for routing
foreach stack [list $west_stack $east_stack] {
  set bottom [[lindex $stack 0] getBBox]
  set top [[lindex $stack end] getBBox]
  if {[$bottom xMin] - [$core xMin] < [$core xMax] - [$bottom xMax]} {
    odb::dbBlockage_create $block [$core xMin] [$bottom yMin] [$bottom xMin] [$top yMax]
  } else {
    odb::dbBlockage_create $block [$bottom xMax] [$bottom yMin] [$core xMax] [$top yMax]
  }
}

# An SRAM's NWell reaches its edge, and a row whose NWell half faces that edge leaves less
# than NW.b1's 1.8 um of PWell between the two (run 6: the rows above the receive-context
# SRAM and the timeslot map, filled with cells, decap and fill along the whole SRAM). Such
# a row is cut along the SRAM and its halo, so that nothing is placed there. Rows are
# upright (R0) with their NWell in the upper half, or mirrored (MX) with it in the lower.
set nwell_reach [expr {round(2.5 * $dbu)}]
array set row_cuts {}
foreach inst [concat $west_stack $east_stack [list $tsmap]] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] - $halo || [$row_box xMin] >= [$box xMax] + $halo} {
      continue
    }
    set above [expr {[$row_box yMin] >= [$box yMax] && [$row_box yMin] - [$box yMax] < $nwell_reach}]
    set below [expr {[$row_box yMax] <= [$box yMin] && [$box yMin] - [$row_box yMax] < $nwell_reach}]
    set orient [$row getOrient]
    if {($above && $orient in {MX FS}) || ($below && $orient in {R0 N})} {
      lappend row_cuts([$row getName]) [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
      puts "macros: row [$row getName] cut along [$inst getName] ([expr {$above ? "above" : "below"}])"
    }
  }
}
set nwell_rows 0
foreach row [$block getRows] {
  set name [$row getName]
  if {![info exists row_cuts($name)]} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] x0 y0
  set orient [$row getOrient]
  set x_end [expr {$x0 + [$row getSiteCount] * $width}]
  set segments {}
  set x $x0
  foreach cut [lsort -integer -index 0 $row_cuts($name)] {
    lassign $cut cut_low cut_high
    # the last whole site before the cut, and the first whole site after it
    set stop [expr {$x0 + (($cut_low - $x0) / $width) * $width}]
    if {$stop > $x} {
      lappend segments [list $x [expr {($stop - $x) / $width}]]
    }
    set x [expr {max($x, $x0 + (($cut_high - $x0 + $width - 1) / $width) * $width)}]
  }
  if {$x < $x_end} {
    lappend segments [list $x [expr {($x_end - $x) / $width}]]
  }
  odb::dbRow_destroy $row
  set part 0
  foreach segment $segments {
    lassign $segment start count
    odb::dbRow_create $block ${name}_nw[incr part] $site $start $y0 $orient HORIZONTAL \
      $count $width
  }
  incr nwell_rows
}
array unset row_cuts
puts "macros: $nwell_rows rows cut along SRAM edges for NW.b1"
