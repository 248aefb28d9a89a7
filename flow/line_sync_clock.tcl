# Line synchronizer clocks, about 2 ns ahead of the register tree
#
# The line inputs must reach their first synchronizer stage within the 8.5734 ns bound at the
# slow corner, and in scan capture they must arrive after that stage's clock at the fast
# corner, with the tester changing them at the clock edge. At the end of the register tree
# those flops were clocked 5.9 ns (slow) and 3.4 ns (fast) after the pad, and the delay cells
# that fast-corner hold needs took the slow path 1.9 ns past the bound (run 8's tree step on
# the placement of CI, RSZ-0064 at -0.77 ns). Both stages of every line synchronizer, one
# leaf buffer for each synchronizer, are fed from a tap of the free-running tree about 2 ns
# ahead of the earliest synchronizer's arrival, and the paths out of the second stage take the
# hold repair instead. Run 9 hung each line's six flops on one leaf, whose wire to flops 100 um apart gave
# 420 ps of clock slew.

source $::env(PROJECT_DIR)/flow/clock_taps.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lead 2.0
set wire_delay_per_mm 0.6
set fanout_limit 8

# both stages (stage1_q and q) of each line's three synchronizers
array unset line_flops
foreach inst [$block getInsts] {
  if {[regexp {u_lines\.g_line\\?\[(\d+)\\?\]\.u_port\.(u_sync_\w+)\.(stage1_)?q\$} [$inst getName] -> line sync]} {
    lappend line_flops($line.$sync) $inst
  }
}
if {[array size line_flops] != 24} {
  utl::error FLW 80 "Expected 24 line synchronizers, found [array size line_flops]"
}

# arrivals need timing brought up to date
set_propagated_clock [all_clocks]
estimate_parasitics -placement
worst_slack -max

# the tree's root net, from the first flop's clock pin up through buffers
set first [lindex $line_flops([lindex [array names line_flops] 0]) 0]
set root_net [[$first findITerm CLK] getNet]
while {1} {
  set driver [$root_net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set root_net [[[$driver getInst] findITerm A] getNet]
}
set taps {}
foreach tap [free_clock_taps $root_net] {
  if {![string match sram_clk_leaf_* [[[[lindex $tap 0] getFirstOutput] getInst] getName]]} {
    lappend taps $tap
  }
}
utl::info FLW 81 "[llength $taps] taps in the free-running tree below [$root_net getName]"

# One target for every synchronizer, the earliest arrival less the lead. The hold window of
# a line input is set by its clock arrival alone: delay cells are three times slower at the
# slow corner than at the fast one, so a first stage clocked after about 3.9 ns (slow) cannot
# meet both the 8.5734 ns bound and fast-corner hold. Run 10's tree step aimed each
# synchronizer 2 ns ahead of its own arrival, and line 5's clock synchronizer, the latest,
# ended at 4.30 ns and missed hold by 0.19 ns.
set earliest 1e9
foreach sync [array names line_flops] {
  set sum_arrival 0.0
  foreach flop $line_flops($sync) {
    set sum_arrival [expr {$sum_arrival + [slow_arrival [get_pins [$flop getName]/CLK]]}]
  }
  set earliest [expr {min($earliest, $sum_arrival / max(1, [llength $line_flops($sync)]))}]
}
set target [expr {$earliest - $lead}]
utl::info FLW 87 [format "one target for every synchronizer: %.3f ns slow" $target]

set moved_nets {}
set leaf_index 0
foreach sync [lsort [array names line_flops]] {
  set flops $line_flops($sync)
  if {[llength $flops] != 2} {
    utl::error FLW 82 "Synchronizer $sync has [llength $flops] flops, expected 2"
  }

  # centre and mean arrival of the synchronizer's flops
  set sum_x 0
  set sum_y 0
  set sum_arrival 0.0
  foreach flop $flops {
    set box [$flop getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_arrival [expr {$sum_arrival + [slow_arrival [get_pins [$flop getName]/CLK]]}]
  }
  set count [llength $flops]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set arrival [expr {$sum_arrival / $count}]

  set best [nearest_clock_tap $taps $centre_x $centre_y $target $wire_delay_per_mm $fanout_limit]
  if {$best eq ""} {
    utl::error FLW 83 "No tap for synchronizer $sync"
  }

  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] line_sync_clk_leaf_$leaf_index]
  set leaf_net [odb::dbNet_create $block line_sync_clk_leaf_${leaf_index}_clk]
  $leaf_net setSigType CLOCK

  # A branch of up to 1.7 mm hung on a net of the tree slows every register below that net.
  # In run 13 the taps were near the root, the registers' mean arrival went from 5.02 to 5.35
  # ns (slow) and the hold repair added 40,000 um2 of delay cells. A buffer beside the tap's
  # driver keeps the branch off the tree.
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] line_sync_clk_branch_$leaf_index]
  set branch_net [odb::dbNet_create $block line_sync_clk_branch_${leaf_index}_clk]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect [lindex $best 0]
  [$branch findITerm X] connect $branch_net
  [$leaf findITerm A] connect $branch_net
  $branch setLocation [lindex $best 1] [lindex $best 2]
  $branch setPlacementStatus PLACED
  incr leaf_index
  [$leaf findITerm X] connect $leaf_net
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    dict set moved_nets [[$clock_pin getNet] getName] 1
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  $leaf setLocation $centre_x $centre_y
  $leaf setPlacementStatus PLACED
  utl::info FLW 84 [format "%s: %d flops at %.3f ns slow, tap %s at %.3f ns, %.0f um away" \
    $sync $count $arrival [[lindex $best 0] getName] [lindex $best 3] \
    [expr {(abs([lindex $best 1] - $centre_x) + abs([lindex $best 2] - $centre_y)) / double($dbu)}]]
}

# leaf buffers that lost every load go
foreach name [dict keys $moved_nets] {
  set net [$block findNet $name]
  if {[load_count $net] == 0} {
    set driver [[$net getFirstOutput] getInst]
    utl::info FLW 85 "[$driver getName] drives nothing now and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
global_connect
