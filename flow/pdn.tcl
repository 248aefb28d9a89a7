# Power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# Spines
#
# Each side's core supply pads face those on the opposite side, so a spine of each net
# runs straight across the core between them: TopMetal1 from south to north, TopMetal2
# from west to east. A spine covers the overlap of the two pads less 7.5 um at each end,
# which is the extent of the VDD pad's TopMetal2 pin. It is split into stripes of at
# most 30 um, the widest metal that the kit allows without slits.

# Extent of a pad along its side of the core, in um
proc pad_span {master_name side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    switch $side {
      south { set on_side [expr {[$box yMax] <= [$core yMin]}] }
      north { set on_side [expr {[$box yMin] >= [$core yMax]}] }
      west { set on_side [expr {[$box xMax] <= [$core xMin]}] }
      east { set on_side [expr {[$box xMin] >= [$core xMax]}] }
    }
    if {!$on_side} {
      continue
    }
    if {$side in {south north}} {
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
    return [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  utl::error FLW 30 "No $master_name on the $side side"
}

proc spine_span {master_name first_side second_side} {
  lassign [pad_span $master_name $first_side] first_low first_high
  lassign [pad_span $master_name $second_side] second_low second_high
  set low [expr {max($first_low, $second_low) + 7.5}]
  set high [expr {min($first_high, $second_high) - 7.5}]
  if {$high - $low < 20.0} {
    utl::error FLW 31 "The $master_name pads on the $first_side and $second_side sides overlap too little for a spine"
  }
  return [list $low $high]
}

set vdd_spine_x [spine_span sg13g2_IOPadVdd south north]
set vss_spine_x [spine_span sg13g2_IOPadVss south north]
set vdd_spine_y [spine_span sg13g2_IOPadVdd west east]
set vss_spine_y [spine_span sg13g2_IOPadVss west east]

# Core grid
#
# The ring fills the room between the pad row and the core. The rails stop at the core
# edge, since rails taken on to the ring carry its current in parallel with the mesh.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 30.0 -spacings 5.0 \
  -core_offsets 4.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# pdngen places a stripe by its centre line
set widest 30.0
set spine_gap 5.0
foreach {layer net span origin} [list \
    TopMetal1 VDD $vdd_spine_x $core_west TopMetal1 VSS $vss_spine_x $core_west \
    TopMetal2 VDD $vdd_spine_y $core_south TopMetal2 VSS $vss_spine_y $core_south] {
  lassign $span low high
  set count [expr {int(ceil(($high - $low + $spine_gap) / ($widest + $spine_gap)))}]
  set width [expr {($high - $low - ($count - 1) * $spine_gap) / $count}]
  add_pdn_stripe -grid core_grid -layer $layer -nets $net -width $width -spacing $spine_gap \
    -pitch [expr {$width + $spine_gap}] -offset [expr {$low + $width / 2 - $origin}] \
    -number_of_straps $count -extend_to_core_ring
}

# Keep-out border. The northeast quadrant draws its current from the north and east
# pads alone, so a wide pair runs along the keep-out's west and south edges and joins
# the stripes that end at it to the ring.
set clearance 10.0
set border_width 20.0
set border_spacing 5.0
set border_depth [expr {2 * $border_width + $border_spacing + $clearance}]
set keepout_west [expr {$core_east - 350.0}]
set keepout_south [expr {$core_north - 350.0}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $border_width -spacing $border_spacing \
  -offset [expr {$keepout_west - $border_depth + $border_width / 2 - $core_west}] \
  -pitch 1000.0 -number_of_straps 1 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $border_width -spacing $border_spacing \
  -offset [expr {$keepout_south - $border_depth + $border_width / 2 - $core_south}] \
  -pitch 1000.0 -number_of_straps 1 -extend_to_core_ring

# Mesh: VDD and VSS pairs at a fixed pitch, centred in each stretch between the spines,
# the keep-out border and the core edges. The rails meet the mesh at the TopMetal1
# stripes, so the TopMetal1 pitch sets how much current a rail carries into its via stack:
# at 75.6 um (10 um stripes) run 6's worst rail reached 74.8% of the Metal1 limit at the
# workload's power, so TopMetal1 runs at half that pitch with stripes of half the width
# (the same share of the layer). TopMetal2 keeps 10 um stripes at 75.6 um.
proc mesh_stripes {layer origin low high} {
  if {$layer eq "TopMetal1"} {
    set width 5.0
    set spacing 5.0
    set pitch 37.8
  } else {
    set width 10.0
    set spacing 10.0
    set pitch 75.6
  }
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(floor(($high - $low - $pair) / $pitch)) + 1}]
  if {$count < 1} {
    return
  }
  set start [expr {$low + ($high - $low - $pair - ($count - 1) * $pitch) / 2}]
  add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$start + $width / 2 - $origin}] -number_of_straps $count -extend_to_core_ring
}

set spines_west [expr {min([lindex $vdd_spine_x 0], [lindex $vss_spine_x 0]) - $clearance}]
set spines_east [expr {max([lindex $vdd_spine_x 1], [lindex $vss_spine_x 1]) + $clearance}]
set spines_south [expr {min([lindex $vdd_spine_y 0], [lindex $vss_spine_y 0]) - $clearance}]
set spines_north [expr {max([lindex $vdd_spine_y 1], [lindex $vss_spine_y 1]) + $clearance}]

mesh_stripes TopMetal1 $core_west [expr {$core_west + $clearance}] $spines_west
mesh_stripes TopMetal1 $core_west $spines_east [expr {$keepout_west - $border_depth - $clearance}]
mesh_stripes TopMetal1 $core_west [expr {$keepout_west - $clearance}] [expr {$core_east - $clearance}]
mesh_stripes TopMetal2 $core_south [expr {$core_south + $clearance}] $spines_south
mesh_stripes TopMetal2 $core_south $spines_north [expr {$keepout_south - $border_depth - $clearance}]
mesh_stripes TopMetal2 $core_south [expr {$keepout_south - $clearance}] [expr {$core_north - $clearance}]

# Four columns of cuts carry a rail's current many times over, and a stack as wide as
# its stripe would take that much more of Metal2 to Metal4 from the signals.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 stripes across the macros' Metal4 VDD!, VDDARRAY! and VSS! pins,
# taken up to TopMetal1. A 3 um stripe of each net every 20 um leaves 63% of the Metal5
# tracks over an SRAM to signals.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

# The first rail above the receive-context SRAM and the timeslot map runs 2.18 um from
# the macro's edge, in a row that row cutting keeps. With a 2 um macro halo pdngen put
# no via stack on that rail across the macro, so the halo stays below 1.96 um.
define_pdn_grid -macro -name sram_grid -cells $sram_masters -voltage_domains CORE -halo 1.0 \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -spacing 7.0 -pitch 20.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# The pad straps join the ring that pdngen writes, so pdngen runs here. Its definitions
# are then cleared, and the flow's own pdngen call after this script adds nothing.
pdngen
source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] pdn_topvia1.tcl]
source [file join [file dirname [info script]] pdn_notch.tcl]
fill_metal5_notches
pdngen -reset
