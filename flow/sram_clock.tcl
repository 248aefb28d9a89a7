# SRAM clocks, about 1 ns ahead of the registers
#
# flow/cts_pre.tcl took the SRAM clock pins off the core clock before the tree was built.
# Each SRAM now gets a leaf buffer at its clock pins, fed from the net of the register tree
# whose arrival at the slow corner, plus an allowance for the wire to the SRAM, comes
# closest to the registers' mean less the lead. Only buffers are followed from the root,
# never a clock gate, since the SRAMs' clock runs free. Near the stacks the tree is already
# within 0.5 ns of its leaves, so most taps lie a few hundred um away, and repair_clock_nets
# buffers the long ones. A separate tree from the root spread the SRAMs over 1 ns.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root_net [$block findNet $::sram_clock_root]
set lead 1.0
set leaf_delay 0.15
# From tap to SRAM clock pin, leaf buffer apart, run 7's tree took 0.34 to 0.96 ns/mm at the
# slow corner with the matched wire estimates (0.6 on average over the 12 SRAMs)
set wire_delay_per_mm 0.6
set fanout_limit 8

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk slow]
set target [expr {$register_mean - $lead - $leaf_delay}]

source $::env(PROJECT_DIR)/flow/clock_taps.tcl
set taps [free_clock_taps $root_net]
utl::info FLW 47 "[llength $taps] buffer outputs in the free-running core clock tree, target [format %.3f $target] ns"

# one leaf buffer for each SRAM
set leaf_index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin
  if {$pin ne "A_CLK"} {
    continue
  }
  set sram [$block findInst $inst_name]
  set box [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best [nearest_clock_tap $taps $pin_x $pin_y $target $wire_delay_per_mm $fanout_limit]
  if {$best eq ""} {
    utl::error FLW 48 "No tap for $inst_name"
  }

  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clk_leaf_$leaf_index]
  set leaf_net [odb::dbNet_create $block sram_clk_leaf_${leaf_index}_clk]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect [lindex $best 0]
  [$leaf findITerm X] connect $leaf_net
  [$sram findITerm A_CLK] connect $leaf_net
  [$sram findITerm A_BIST_CLK] connect $leaf_net

  # just outside the SRAM's pin edge, in its channel
  set outline [$sram getBBox]
  set leaf_height [[$leaf getMaster] getHeight]
  set clearance [expr {round(3.0 * $dbu)}]
  if {$pin_y > ([$outline yMin] + [$outline yMax]) / 2} {
    set leaf_y [expr {[$outline yMax] + $clearance}]
  } else {
    set leaf_y [expr {[$outline yMin] - $clearance - $leaf_height}]
  }
  $leaf setLocation $pin_x $leaf_y
  $leaf setPlacementStatus PLACED
  utl::info FLW 49 [format "%s: tap %s at %.3f ns, %.0f um away" $inst_name [[lindex $best 0] getName] \
    [lindex $best 3] [expr {(abs([lindex $best 1] - $pin_x) + abs([lindex $best 2] - $pin_y)) / double($dbu)}]]
  incr leaf_index
}

detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
global_connect
